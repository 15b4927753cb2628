// Antenna slice partition: chip buffer, delay line, code generator, correlator array,
// dump and profile, and slice control. The profile macro is u_dump.u_profile.
module mps_slice
  import mps_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_sample,
  input  logic        rst_core_n,
  input  logic        rst_sample_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,

  input  logic        ctl_start,
  input  logic        ctl_track,
  input  logic        ctl_last,
  input  logic        ctl_half,
  input  logic [3:0]  ctl_pass,
  input  logic [13:0] ctl_chip,
  input  logic        ctl_odd,
  input  logic [24:0] ctl_xstate,
  input  logic [24:0] ctl_ystate,
  input  logic        ctl_readout,
  input  logic        ctl_readout_half,

  output logic        res_bin_valid,
  output logic [31:0] res_bin,
  output logic        res_tap_valid,
  output logic [35:0] res_tap,
  output logic        sts_ready,
  output logic [1:0]  sts_window,
  output logic [3:0]  sts_epoch
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [4:0] scan_unused;
  assign scan_unused = {scan_en, scan_in};
  // verilator lint_on UNUSEDSIGNAL

  // Reset release
  logic core_rst_n;
  logic sample_rst_n;

  mps_reset_sync #(.STAGES(1)) u_rst_core_release (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  mps_reset_sync #(.STAGES(1)) u_rst_sample_release (
    .clk       (clk_sample),
    .rst_in_n  (rst_sample_n),
    .test_mode (test_mode),
    .rst_out_n (sample_rst_n)
  );

  // Control
  logic [15:0] wr_count_gray;
  logic        wr_running;
  logic        main_en;
  logic [9:0]  main_addr;
  logic        pre_en;
  logic [9:0]  pre_addr;
  logic        line_load;
  logic        line_run;
  logic        code_seed;
  logic [24:0] seed_x;
  logic [24:0] seed_y;
  logic        first;
  logic        run_slot;
  logic        run_search;
  logic        dump_load;
  logic        dump_second;
  logic        dump_track;
  logic        dump_odd;
  logic        dump_last;
  logic        dump_half;
  logic [8:0]  dump_base;
  logic        last_accept;
  logic        last_accept_half;
  logic        readout_request;
  logic        readout_half;

  mps_slice_ctrl u_ctrl (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .ctl_start        (ctl_start),
    .ctl_track        (ctl_track),
    .ctl_last         (ctl_last),
    .ctl_half         (ctl_half),
    .ctl_pass         (ctl_pass),
    .ctl_chip         (ctl_chip),
    .ctl_odd          (ctl_odd),
    .ctl_xstate       (ctl_xstate),
    .ctl_ystate       (ctl_ystate),
    .ctl_readout      (ctl_readout),
    .ctl_readout_half (ctl_readout_half),
    .sts_ready        (sts_ready),
    .sts_window       (sts_window),
    .sts_epoch        (sts_epoch),
    .wr_count_gray    (wr_count_gray),
    .wr_running       (wr_running),
    .main_en          (main_en),
    .main_addr        (main_addr),
    .pre_en           (pre_en),
    .pre_addr         (pre_addr),
    .line_load        (line_load),
    .line_run         (line_run),
    .code_seed        (code_seed),
    .seed_x           (seed_x),
    .seed_y           (seed_y),
    .first            (first),
    .run_slot         (run_slot),
    .run_search       (run_search),
    .dump_load        (dump_load),
    .dump_second      (dump_second),
    .dump_track       (dump_track),
    .dump_odd         (dump_odd),
    .dump_last        (dump_last),
    .dump_half        (dump_half),
    .dump_base        (dump_base),
    .last_accept      (last_accept),
    .last_accept_half (last_accept_half),
    .readout_request  (readout_request),
    .readout_half     (readout_half)
  );

  // Chip buffer
  logic [31:0] main_head;
  logic [31:0] pre_word;
  logic        pre_word_valid;

  mps_chipbuf u_chipbuf (
    .clk_sample      (clk_sample),
    .rst_sample_n    (sample_rst_n),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .wr_count_gray   (wr_count_gray),
    .wr_running      (wr_running),
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .test_mode       (test_mode),
    .main_en         (main_en),
    .main_addr       (main_addr),
    .main_head       (main_head),
    // The line shifts in every cycle of a slot. A word past the end of a tracking
    // slot's reads never reaches a running correlator.
    /* verilator lint_off PINCONNECTEMPTY */
    .main_head_valid (),
    /* verilator lint_on PINCONNECTEMPTY */
    .pre_en          (pre_en),
    .pre_addr        (pre_addr),
    .pre_word        (pre_word),
    .pre_word_valid  (pre_word_valid)
  );

  // Delay line
  logic [HYP_PER_PASS*18-1:0] taps;

  mps_delay_line u_delay_line (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .main_head      (main_head),
    .pre_word       (pre_word),
    .pre_word_valid (pre_word_valid),
    .line_load      (line_load),
    .line_run       (line_run),
    .taps           (taps)
  );

  // Code generator
  logic code_a;
  logic code_b;

  mps_code_gen u_code_gen (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .seed   (code_seed),
    .seed_x (seed_x),
    .seed_y (seed_y),
    .code_a (code_a),
    .code_b (code_b)
  );

  // Correlators
  logic [HYP_PER_PASS*36-1:0] acc;

  mps_corr_array u_corr_array (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .taps       (taps),
    .code_a     (code_a),
    .code_b     (code_b),
    .first      (first),
    .run_slot   (run_slot),
    .run_search (run_search),
    .acc        (acc)
  );

  // Dumps and profile
  mps_dump u_dump (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .acc              (acc),
    .dump_load        (dump_load),
    .dump_second      (dump_second),
    .dump_track       (dump_track),
    .dump_odd         (dump_odd),
    .dump_last        (dump_last),
    .dump_half        (dump_half),
    .dump_base        (dump_base),
    .last_accept      (last_accept),
    .last_accept_half (last_accept_half),
    .readout_request  (readout_request),
    .readout_half     (readout_half),
    .res_bin_valid    (res_bin_valid),
    .res_bin          (res_bin),
    .res_tap_valid    (res_tap_valid),
    .res_tap          (res_tap)
  );

endmodule
