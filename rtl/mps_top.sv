// REMBANG-MPS top level: four antenna slices, command decoder, scheduler, result path and report queue
module mps_top (
  input  logic        clk_core,
  input  logic        clk_sample,
  input  logic        rst_core_n,
  input  logic        rst_sample_n,

  input  logic [3:0]  smp_valid,
  input  logic [31:0] smp_i,
  input  logic [31:0] smp_q,

  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,

  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,

  input  logic        test_mode,
  input  logic        scan_en,
  // Chains 16 to 19 are the top's own and are stitched by the flow, so their inputs stay unused here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // reset synchronizers
  logic rst_n;
  logic rst_sample_sync_n;

  mps_reset_sync #(
    .STAGES (2)
  ) u_rst_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  mps_reset_sync #(
    .STAGES (2)
  ) u_rst_sample_sync (
    .clk       (clk_sample),
    .rst_in_n  (rst_sample_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sample_sync_n)
  );

  // The sample input registers leave reset one edge after the synchronizer, together with the
  // slices' release registers. Released with the synchronizer, they would pass the sample of
  // the third edge after the release, which the slices would write as half 0 of chip 0.
  logic rst_sample_input_n;

  mps_reset_sync #(
    .STAGES (1)
  ) u_rst_sample_input_release (
    .clk       (clk_sample),
    .rst_in_n  (rst_sample_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sample_input_n)
  );

  // sample input registers
  logic [3:0]  sample_valid;
  logic [31:0] sample_i;
  logic [31:0] sample_q;

  always_ff @(posedge clk_sample or negedge rst_sample_input_n) begin
    if (!rst_sample_input_n) begin
      sample_valid <= '0;
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_valid <= smp_valid;
      sample_i <= smp_i;
      sample_q <= smp_q;
    end
  end

  // slice control, from the scheduler's registers
  logic        ctl_start;
  logic        ctl_track;
  logic        ctl_last;
  logic        ctl_half;
  logic [3:0]  ctl_pass;
  logic [13:0] ctl_chip;
  logic        ctl_odd;
  logic [24:0] ctl_xstate;
  logic [24:0] ctl_ystate;
  logic        ctl_readout;
  logic        ctl_readout_half;

  // slice outputs, slice a in the a-th field
  logic [3:0]   slice_bin_valid;
  logic [127:0] slice_bin;
  logic [3:0]   slice_tap_valid;
  logic [143:0] slice_tap;
  logic [3:0]   sts_ready;
  logic [7:0]   sts_window;
  // Every slice counts sample epochs, but only slice 0's count is read: it is the block's
  // epoch (mps_scheduler). The others stay on this net for the reset checks.
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0]  sts_epoch;
  // verilator lint_on UNUSEDSIGNAL

  mps_slice u_slice0 (
    .clk_core         (clk_core),
    .clk_sample       (clk_sample),
    .rst_core_n       (rst_n),
    .rst_sample_n     (rst_sample_sync_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .smp_valid        (sample_valid[0]),
    .smp_i            (sample_i[7:0]),
    .smp_q            (sample_q[7:0]),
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
    .res_bin_valid    (slice_bin_valid[0]),
    .res_bin          (slice_bin[31:0]),
    .res_tap_valid    (slice_tap_valid[0]),
    .res_tap          (slice_tap[35:0]),
    .sts_ready        (sts_ready[0]),
    .sts_window       (sts_window[1:0]),
    .sts_epoch        (sts_epoch[3:0])
  );

  mps_slice u_slice1 (
    .clk_core         (clk_core),
    .clk_sample       (clk_sample),
    .rst_core_n       (rst_n),
    .rst_sample_n     (rst_sample_sync_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .smp_valid        (sample_valid[1]),
    .smp_i            (sample_i[15:8]),
    .smp_q            (sample_q[15:8]),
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
    .res_bin_valid    (slice_bin_valid[1]),
    .res_bin          (slice_bin[63:32]),
    .res_tap_valid    (slice_tap_valid[1]),
    .res_tap          (slice_tap[71:36]),
    .sts_ready        (sts_ready[1]),
    .sts_window       (sts_window[3:2]),
    .sts_epoch        (sts_epoch[7:4])
  );

  mps_slice u_slice2 (
    .clk_core         (clk_core),
    .clk_sample       (clk_sample),
    .rst_core_n       (rst_n),
    .rst_sample_n     (rst_sample_sync_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .smp_valid        (sample_valid[2]),
    .smp_i            (sample_i[23:16]),
    .smp_q            (sample_q[23:16]),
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
    .res_bin_valid    (slice_bin_valid[2]),
    .res_bin          (slice_bin[95:64]),
    .res_tap_valid    (slice_tap_valid[2]),
    .res_tap          (slice_tap[107:72]),
    .sts_ready        (sts_ready[2]),
    .sts_window       (sts_window[5:4]),
    .sts_epoch        (sts_epoch[11:8])
  );

  mps_slice u_slice3 (
    .clk_core         (clk_core),
    .clk_sample       (clk_sample),
    .rst_core_n       (rst_n),
    .rst_sample_n     (rst_sample_sync_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .smp_valid        (sample_valid[3]),
    .smp_i            (sample_i[31:24]),
    .smp_q            (sample_q[31:24]),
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
    .res_bin_valid    (slice_bin_valid[3]),
    .res_bin          (slice_bin[127:96]),
    .res_tap_valid    (slice_tap_valid[3]),
    .res_tap          (slice_tap[143:108]),
    .sts_ready        (sts_ready[3]),
    .sts_window       (sts_window[7:6]),
    .sts_epoch        (sts_epoch[15:12])
  );

  // top chains, tied low until stitched
  assign scan_out[19:16] = '0;

  // result stream input registers
  logic [3:0]   res_bin_valid;
  logic [127:0] res_bin;
  logic [3:0]   res_tap_valid;
  logic [143:0] res_tap;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      res_bin_valid <= '0;
      res_bin <= '0;
      res_tap_valid <= '0;
      res_tap <= '0;
    end else begin
      res_bin_valid <= slice_bin_valid;
      res_bin <= slice_bin;
      res_tap_valid <= slice_tap_valid;
      res_tap <= slice_tap;
    end
  end

  // control path to result path
  logic        rd_start;
  logic [5:0]  rd_user;
  logic [15:0] rd_number;
  logic [3:0]  rd_passes;
  logic        rd_free;
  logic        rd_done;
  logic        rd_begun;
  logic        rd_lost;
  logic        fq_req;
  logic [7:0]  fq_entry;
  logic        fq_ack;
  logic        fq_valid;
  logic [9:0]  fq_pos;
  logic        trk_start;
  logic [7:0]  trk_entry;
  logic [9:0]  trk_pos;
  logic        trk_free;
  logic        asg_valid;
  logic [5:0]  asg_user;
  logic        epoch_change;
  logic [3:0]  epoch;

  // configuration
  logic [30:0] cfg_det_threshold;
  logic [3:0]  cfg_dll_threshold;
  logic [19:0] cfg_wait_timeout;

  // decoder to scheduler
  logic        ctx_req;
  logic [5:0]  ctx_user;
  logic        ctx_ack;
  logic [63:0] ctx_data;
  logic        ctxw_valid;
  logic [5:0]  ctxw_user;
  logic        sq_valid;
  logic [5:0]  sq_user;
  logic [63:0] sq_context;
  logic [15:0] sq_number;
  logic [3:0]  sq_epoch;
  logic        sq_pop;

  // report sources
  logic        srch_rpt_valid;
  logic [63:0] srch_rpt_data;
  logic        srch_rpt_ready;
  logic        trk_rpt_valid;
  logic [63:0] trk_rpt_data;
  logic        trk_rpt_ready;
  logic        sch_rpt_valid;
  logic [63:0] sch_rpt_data;
  logic        sch_rpt_ready;
  logic        dec_rpt_valid;
  logic [63:0] dec_rpt_data;
  logic        dec_rpt_ready;
  logic [3:0]  rpt_room;

  mps_cmd_decoder u_decoder (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_ready         (cmd_ready),
    .cfg_det_threshold (cfg_det_threshold),
    .cfg_dll_threshold (cfg_dll_threshold),
    .cfg_wait_timeout  (cfg_wait_timeout),
    .ctxw_valid        (ctxw_valid),
    .ctxw_user         (ctxw_user),
    .ctx_req           (ctx_req),
    .ctx_user          (ctx_user),
    .ctx_ack           (ctx_ack),
    .ctx_data          (ctx_data),
    .sq_valid          (sq_valid),
    .sq_user           (sq_user),
    .sq_context        (sq_context),
    .sq_number         (sq_number),
    .sq_epoch          (sq_epoch),
    .sq_pop            (sq_pop),
    .epoch             (epoch),
    .epoch_change      (epoch_change),
    .dec_rpt_valid     (dec_rpt_valid),
    .dec_rpt_data      (dec_rpt_data),
    .dec_rpt_ready     (dec_rpt_ready)
  );

  mps_scheduler u_scheduler (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .sts_ready        (sts_ready),
    .sts_window       (sts_window),
    .sts_epoch        (sts_epoch[3:0]),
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
    .sq_valid         (sq_valid),
    .sq_user          (sq_user),
    .sq_context       (sq_context),
    .sq_number        (sq_number),
    .sq_epoch         (sq_epoch),
    .sq_pop           (sq_pop),
    .ctx_req          (ctx_req),
    .ctx_user         (ctx_user),
    .ctx_ack          (ctx_ack),
    .ctx_data         (ctx_data),
    .ctxw_valid       (ctxw_valid),
    .ctxw_user        (ctxw_user),
    .cfg_wait_timeout (cfg_wait_timeout),
    .epoch            (epoch),
    .epoch_change     (epoch_change),
    .rd_start         (rd_start),
    .rd_user          (rd_user),
    .rd_number        (rd_number),
    .rd_passes        (rd_passes),
    .rd_free          (rd_free),
    .rd_done          (rd_done),
    .rd_begun         (rd_begun),
    .rd_lost          (rd_lost),
    .fq_req           (fq_req),
    .fq_entry         (fq_entry),
    .fq_ack           (fq_ack),
    .fq_valid         (fq_valid),
    .fq_pos           (fq_pos),
    .trk_start        (trk_start),
    .trk_entry        (trk_entry),
    .trk_pos          (trk_pos),
    .trk_free         (trk_free),
    .asg_valid        (asg_valid),
    .asg_user         (asg_user),
    .sch_rpt_valid    (sch_rpt_valid),
    .sch_rpt_data     (sch_rpt_data),
    .sch_rpt_ready    (sch_rpt_ready),
    .rpt_room         (rpt_room)
  );

  // result path internals
  logic        prof_valid;
  logic        prof_take;
  logic        prof_half;
  logic [5:0]  prof_user;
  logic [15:0] prof_number;
  logic [3:0]  prof_passes;
  logic        prof_error;
  logic        prof_lost;
  logic        prof_release;
  logic        cp_req;
  logic        cp_wr;
  logic [8:0]  cp_addr;
  logic        cp_grant;
  logic        cp_rd_valid;
  logic [31:0] cp_rd_data;
  logic        peak_rpt_valid;
  logic [63:0] peak_rpt_data;
  logic        peak_rpt_ready;
  logic        result_valid;
  logic        result_ready;
  logic [5:0]  result_user;
  logic [15:0] result_number;
  logic [3:0]  result_passes;
  logic [3:0]  result_status;
  logic [4:0]  result_peaks;
  logic        loop_start;
  logic [7:0]  loop_entry;
  logic [9:0]  loop_pos;
  logic        loop_acc_valid;
  logic [4:0]  loop_acc;
  logic        loop_wr_req;
  logic [9:0]  loop_wr_pos;
  logic [4:0]  loop_wr_acc;
  logic        loop_wr_ack;
  logic        loop_dropped;

  mps_profile_sum u_profile_sum (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .res_bin_valid (res_bin_valid),
    .res_bin       (res_bin),
    .rd_start      (rd_start),
    .rd_user       (rd_user),
    .rd_number     (rd_number),
    .rd_passes     (rd_passes),
    .rd_free       (rd_free),
    .rd_done       (rd_done),
    .rd_begun      (rd_begun),
    .rd_lost       (rd_lost),
    .prof_valid    (prof_valid),
    .prof_take     (prof_take),
    .prof_half     (prof_half),
    .prof_user     (prof_user),
    .prof_number   (prof_number),
    .prof_passes   (prof_passes),
    .prof_error    (prof_error),
    .prof_lost     (prof_lost),
    .prof_release  (prof_release),
    .cp_req        (cp_req),
    .cp_wr         (cp_wr),
    .cp_addr       (cp_addr),
    .cp_grant      (cp_grant),
    .cp_rd_valid   (cp_rd_valid),
    .cp_rd_data    (cp_rd_data)
  );

  mps_peak_select u_peak_select (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .cfg_det_threshold (cfg_det_threshold),
    .prof_valid        (prof_valid),
    .prof_take         (prof_take),
    .prof_half         (prof_half),
    .prof_user         (prof_user),
    .prof_number       (prof_number),
    .prof_passes       (prof_passes),
    .prof_error        (prof_error),
    .prof_lost         (prof_lost),
    .prof_release      (prof_release),
    .cp_req            (cp_req),
    .cp_wr             (cp_wr),
    .cp_addr           (cp_addr),
    .cp_grant          (cp_grant),
    .cp_rd_valid       (cp_rd_valid),
    .cp_rd_data        (cp_rd_data),
    .peak_rpt_valid    (peak_rpt_valid),
    .peak_rpt_data     (peak_rpt_data),
    .peak_rpt_ready    (peak_rpt_ready),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_user       (result_user),
    .result_number     (result_number),
    .result_passes     (result_passes),
    .result_status     (result_status),
    .result_peaks      (result_peaks)
  );

  mps_finger_mgr u_finger_mgr (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .fq_req         (fq_req),
    .fq_entry       (fq_entry),
    .fq_ack         (fq_ack),
    .fq_valid       (fq_valid),
    .fq_pos         (fq_pos),
    .peak_rpt_valid (peak_rpt_valid),
    .peak_rpt_data  (peak_rpt_data),
    .peak_rpt_ready (peak_rpt_ready),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_user    (result_user),
    .result_number  (result_number),
    .result_passes  (result_passes),
    .result_status  (result_status),
    .result_peaks   (result_peaks),
    .asg_valid      (asg_valid),
    .asg_user       (asg_user),
    .srch_rpt_valid (srch_rpt_valid),
    .srch_rpt_data  (srch_rpt_data),
    .srch_rpt_ready (srch_rpt_ready),
    .loop_start     (loop_start),
    .loop_entry     (loop_entry),
    .loop_pos       (loop_pos),
    .loop_acc_valid (loop_acc_valid),
    .loop_acc       (loop_acc),
    .loop_wr_req    (loop_wr_req),
    .loop_wr_pos    (loop_wr_pos),
    .loop_wr_acc    (loop_wr_acc),
    .loop_wr_ack    (loop_wr_ack),
    .loop_dropped   (loop_dropped)
  );

  mps_dll u_dll (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .res_tap_valid     (res_tap_valid),
    .res_tap           (res_tap),
    .trk_start         (trk_start),
    .trk_entry         (trk_entry),
    .trk_pos           (trk_pos),
    .trk_free          (trk_free),
    .epoch_change      (epoch_change),
    .cfg_dll_threshold (cfg_dll_threshold),
    .trk_rpt_valid     (trk_rpt_valid),
    .trk_rpt_data      (trk_rpt_data),
    .trk_rpt_ready     (trk_rpt_ready),
    .loop_start        (loop_start),
    .loop_entry        (loop_entry),
    .loop_pos          (loop_pos),
    .loop_acc_valid    (loop_acc_valid),
    .loop_acc          (loop_acc),
    .loop_wr_req       (loop_wr_req),
    .loop_wr_pos       (loop_wr_pos),
    .loop_wr_acc       (loop_wr_acc),
    .loop_wr_ack       (loop_wr_ack),
    .loop_dropped      (loop_dropped)
  );

  mps_report u_report (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .srch_rpt_valid (srch_rpt_valid),
    .srch_rpt_data  (srch_rpt_data),
    .srch_rpt_ready (srch_rpt_ready),
    .trk_rpt_valid  (trk_rpt_valid),
    .trk_rpt_data   (trk_rpt_data),
    .trk_rpt_ready  (trk_rpt_ready),
    .sch_rpt_valid  (sch_rpt_valid),
    .sch_rpt_data   (sch_rpt_data),
    .sch_rpt_ready  (sch_rpt_ready),
    .dec_rpt_valid  (dec_rpt_valid),
    .dec_rpt_data   (dec_rpt_data),
    .dec_rpt_ready  (dec_rpt_ready),
    .rpt_room       (rpt_room),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_ready      (rpt_ready)
  );

endmodule
