// Four-state reset check of mps_top or mps_slice from an unknown start
`timescale 1ns/1ps

module mps_reset_x_tb;

  parameter bit SLICE = 1'b0;
  parameter int RUN_CYCLES = 600;

  localparam real CORE_PERIOD = 8.68;
  localparam real SAMPLE_PERIOD = 32.552;

  // Edges of its own clock until a released reset reaches every register of the level
  localparam int CORE_STAGES = SLICE ? 1 : 3;
  localparam int SAMPLE_STAGES = SLICE ? 1 : 3;

  // Both resets are asserted here, away from either clock's edges
  localparam real RESET_AT = 100.0;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_sample = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #1.7;
    forever #(SAMPLE_PERIOD / 2.0) clk_sample = ~clk_sample;
  end

  // Resets
  logic rst_core_n = 1'b1;
  logic rst_sample_n = 1'b1;
  bit   core_released;
  bit   sample_released;

  // At the top both resets are asynchronous and are released after exactly their minimum
  // length. A slice gets them from the top's synchronizers, so here they are released just
  // after an edge of their own clock, as those registers would release them.
  initial begin
    #(RESET_AT);
    rst_core_n = 1'b0;
    rst_sample_n = 1'b0;
    fork
      begin
        if (SLICE)
          repeat (2) @(posedge clk_core);
        else
          #(2.0 * CORE_PERIOD);
        rst_core_n <= 1'b1;
        core_released <= 1'b1;
      end
      begin
        if (SLICE)
          repeat (2) @(posedge clk_sample);
        else
          #(2.0 * SAMPLE_PERIOD);
        rst_sample_n <= 1'b1;
        sample_released <= 1'b1;
      end
    join
  end

  // Release latency
  int core_cycle;
  int sample_edges;
  bit checking;

  always @(posedge clk_core)
    if (core_released)
      core_cycle <= core_cycle + 1;

  always @(posedge clk_sample)
    if (sample_released && sample_edges < SAMPLE_STAGES)
      sample_edges <= sample_edges + 1;

  assign checking = core_cycle >= CORE_STAGES && sample_edges >= SAMPLE_STAGES;

  // Verdict
  int start_outputs;
  int start_unknown;
  string start_known;
  int checked_cycles;
  bit failed;
  bit finished;

  // The last core cycle before the assertion shows that the run starts unknown
  function automatic bit starting();
    return $realtime > RESET_AT - CORE_PERIOD && $realtime < RESET_AT;
  endfunction

  task automatic probe(input string name, input bit unknown, input string value);
    if (starting()) begin
      start_outputs = start_outputs + 1;
      start_unknown = start_unknown + unknown;
      if (!unknown)
        start_known = {start_known, " ", name, "=", value};
    end else if (unknown) begin
      failed = 1'b1;
      $display("RESET X FAIL: %s is %s at core cycle %0d after the core reset release (%0.3f ns)",
               name, value, core_cycle, $realtime);
    end
  endtask

  task automatic finish_cycle();
    if (starting()) begin
      $display("RESET X START: %0d of %0d control outputs unknown before reset, known:%s", start_unknown,
               start_outputs, start_known);
    end else if (failed) begin
      finished = 1'b1;
      $finish;
    end else begin
      checked_cycles = checked_cycles + 1;
      if (checked_cycles == RUN_CYCLES) begin
        finished = 1'b1;
        $display("RESET X PASS: %0d core cycles checked from core cycle %0d", checked_cycles,
                 core_cycle - RUN_CYCLES + 1);
        $finish;
      end
    end
  endtask

  // Registered outputs are sampled in the middle of the cycle
  if (SLICE) begin : g_slice
    logic        res_bin_valid;
    logic [31:0] res_bin;
    logic        res_tap_valid;
    logic [35:0] res_tap;
    logic        sts_ready;
    logic [1:0]  sts_window;
    logic [3:0]  sts_epoch;
    logic [3:0]  scan_out;

    mps_slice dut (
      .clk_core         (clk_core),
      .clk_sample       (clk_sample),
      .rst_core_n       (rst_core_n),
      .rst_sample_n     (rst_sample_n),
      .test_mode        (1'b0),
      .scan_en          (1'b0),
      .scan_in          (4'd0),
      .scan_out         (scan_out),
      .smp_valid        (1'b0),
      .smp_i            (8'd0),
      .smp_q            (8'd0),
      .ctl_start        (1'b0),
      .ctl_track        (1'b0),
      .ctl_last         (1'b0),
      .ctl_half         (1'b0),
      .ctl_pass         (4'd0),
      .ctl_chip         (14'd0),
      .ctl_odd          (1'b0),
      .ctl_xstate       (25'd0),
      .ctl_ystate       (25'd0),
      .ctl_readout      (1'b0),
      .ctl_readout_half (1'b0),
      .res_bin_valid    (res_bin_valid),
      .res_bin          (res_bin),
      .res_tap_valid    (res_tap_valid),
      .res_tap          (res_tap),
      .sts_ready        (sts_ready),
      .sts_window       (sts_window),
      .sts_epoch        (sts_epoch)
    );

    always @(negedge clk_core) begin
      if ((starting() || checking) && !finished) begin
        probe("sts_ready", $isunknown(sts_ready), $sformatf("%b", sts_ready));
        probe("sts_window", $isunknown(sts_window), $sformatf("%b", sts_window));
        probe("sts_epoch", $isunknown(sts_epoch), $sformatf("%b", sts_epoch));
        probe("res_bin_valid", $isunknown(res_bin_valid), $sformatf("%b", res_bin_valid));
        probe("res_tap_valid", $isunknown(res_tap_valid), $sformatf("%b", res_tap_valid));
        finish_cycle();
      end
    end
  end else begin : g_top
    logic        cmd_ready;
    logic        rpt_valid;
    logic [63:0] rpt_data;
    logic [19:0] scan_out;

    mps_top dut (
      .clk_core     (clk_core),
      .clk_sample   (clk_sample),
      .rst_core_n   (rst_core_n),
      .rst_sample_n (rst_sample_n),
      .smp_valid    (4'd0),
      .smp_i        (32'd0),
      .smp_q        (32'd0),
      .cmd_valid    (1'b0),
      .cmd_data     (32'd0),
      .cmd_ready    (cmd_ready),
      .rpt_valid    (rpt_valid),
      .rpt_data     (rpt_data),
      .rpt_ready    (1'b1),
      .test_mode    (1'b0),
      .scan_en      (1'b0),
      .scan_in      (20'd0),
      .scan_out     (scan_out)
    );

    // The slice ports inside the top are checked as well, slice a in bit field a
    always @(negedge clk_core) begin
      if ((starting() || checking) && !finished) begin
        probe("cmd_ready", $isunknown(cmd_ready), $sformatf("%b", cmd_ready));
        probe("rpt_valid", $isunknown(rpt_valid), $sformatf("%b", rpt_valid));
        probe("ctl_start", $isunknown(dut.ctl_start), $sformatf("%b", dut.ctl_start));
        probe("ctl_readout", $isunknown(dut.ctl_readout), $sformatf("%b", dut.ctl_readout));
        probe("sts_ready", $isunknown(dut.sts_ready), $sformatf("%b", dut.sts_ready));
        probe("sts_window", $isunknown(dut.sts_window), $sformatf("%b", dut.sts_window));
        probe("sts_epoch", $isunknown(dut.sts_epoch), $sformatf("%b", dut.sts_epoch));
        probe("res_bin_valid", $isunknown(dut.slice_bin_valid), $sformatf("%b", dut.slice_bin_valid));
        probe("res_tap_valid", $isunknown(dut.slice_tap_valid), $sformatf("%b", dut.slice_tap_valid));
        finish_cycle();
      end
    end
  end

endmodule
