{
  "top": "mps_top",
  "files": [
    "build/eco/src/rtl/mps_pkg.sv",
    "build/eco/src/rtl/mps_sram_2p512x32.sv",
    "build/eco/src/rtl/mps_sram_1p512x32.sv",
    "build/eco/src/rtl/mps_clock_gate.sv",
    "build/eco/src/rtl/mps_sync.sv",
    "build/eco/src/rtl/mps_reset_sync.sv",
    "build/eco/src/rtl/mps_chipbuf.sv",
    "build/eco/src/rtl/mps_delay_line.sv",
    "build/eco/src/rtl/mps_code_gen.sv",
    "build/eco/src/rtl/mps_correlator.sv",
    "build/eco/src/rtl/mps_corr_array.sv",
    "build/eco/src/rtl/mps_dump.sv",
    "build/eco/src/rtl/mps_slice_ctrl.sv",
    "build/eco/src/rtl/mps_slice.sv",
    "build/eco/src/rtl/mps_cmd_decoder.sv",
    "build/eco/src/rtl/mps_scheduler.sv",
    "build/eco/src/rtl/mps_profile_sum.sv",
    "build/eco/src/rtl/mps_peak_select.sv",
    "build/eco/src/rtl/mps_finger_mgr.sv",
    "build/eco/src/rtl/mps_dll.sv",
    "build/eco/src/rtl/mps_report.sv",
    "build/eco/src/rtl/mps_sram_1p64x64.sv",
    "build/eco/src/rtl/mps_sram_1p256x48.sv",
    "build/eco/src/rtl/mps_top.sv"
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
      "build/eco/src/tb/mps_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=track",
      "+test=cases",
      "+test=backpressure +seed=1",
      "+test=core_reset",
      "+test=sample_reset",
      "+test=both_resets +seed=3",
      "+test=windows",
      "+test=collision",
      "+test=track_epoch",
      "+test=blocked +cases=build/eco/src/tests/cases/"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/mps_model.py",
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
