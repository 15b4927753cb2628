{
  "top": "mps_top",
  "files": [
    "rtl/mps_pkg.sv",
    "rtl/mps_sram_2p512x32.sv",
    "rtl/mps_sram_1p512x32.sv",
    "rtl/mps_clock_gate.sv",
    "rtl/mps_sync.sv",
    "rtl/mps_reset_sync.sv",
    "rtl/mps_chipbuf.sv",
    "rtl/mps_delay_line.sv",
    "rtl/mps_code_gen.sv",
    "rtl/mps_correlator.sv",
    "rtl/mps_corr_array.sv",
    "rtl/mps_dump.sv",
    "rtl/mps_slice_ctrl.sv",
    "rtl/mps_slice.sv",
    "rtl/mps_cmd_decoder.sv",
    "rtl/mps_scheduler.sv",
    "rtl/mps_profile_sum.sv",
    "rtl/mps_peak_select.sv",
    "rtl/mps_finger_mgr.sv",
    "rtl/mps_dll.sv",
    "rtl/mps_report.sv",
    "rtl/mps_sram_1p64x64.sv",
    "rtl/mps_sram_1p256x48.sv",
    "rtl/mps_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_sample",
      "period_ns": 32.55,
      "target_ns": 32.55
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sample_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mps_tb",
    "files": [
      "tb/mps_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=track",
      "+test=blocked",
      "+test=cases",
      "+test=backpressure +seed=1",
      "+test=core_reset",
      "+test=sample_reset",
      "+test=both_resets +seed=3",
      "+test=windows",
      "+test=collision",
      "+test=track_epoch",
      "+test=epoch_last_pass"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mps_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "mps_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mps_top/config.mk",
    "sdc": [
      "constraints/mps_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
