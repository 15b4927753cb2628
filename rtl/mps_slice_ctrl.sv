// Slice control: slot acceptance, prefetch and main read streams, slot timing and status.
// An accepted slot is held as pending while its first words are prefetched into the
// shadow line, then its main stream starts, either right behind the running slot or
// as soon as the prefetch has been issued. Every later event of the slot (code seed,
// line load, accumulator clears, dumps) runs at a fixed cycle from the main stream start.
// The window check compares the slot now on ctl_* with the synchronized chip count.
module mps_slice_ctrl
  import mps_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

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

  output logic        sts_ready,
  output logic [1:0]  sts_window,
  output logic [3:0]  sts_epoch,

  // from the sample domain
  input  logic [15:0] wr_count_gray,
  input  logic        wr_running,

  // read streams
  output logic        main_en,
  output logic [9:0]  main_addr,
  output logic        pre_en,
  output logic [9:0]  pre_addr,

  // delay line and code
  output logic        line_load,
  output logic        line_run,
  output logic        code_seed,
  output logic [24:0] seed_x,
  output logic [24:0] seed_y,

  // correlator array
  output logic        first,
  output logic        run_slot,
  output logic        run_search,

  // dump and profile
  output logic        dump_load,
  output logic        dump_second,
  output logic        dump_track,
  output logic        dump_odd,
  output logic        dump_last,
  output logic        dump_half,
  output logic [8:0]  dump_base,
  output logic        last_accept,
  output logic        last_accept_half,
  output logic        readout_request,
  output logic        readout_half
);

  localparam int WORDS = WORDS_PER_PASS;
  localparam logic [8:0] PASS_LAST_CHIP = 9'(PASS_CHIPS - 1);
  localparam logic [8:0] TRACK_LAST_CHIP = 9'(TRACK_CHIPS - 1);
  // Last main-stream read of a slot, counted from its first. A tracking slot stops at
  // its 258th chip, because the words behind it never reach tap 4.
  localparam logic [8:0] PASS_LAST_READ = 9'(PASS_SPAN - WORDS - 1);
  localparam logic [8:0] TRACK_LAST_READ = 9'(TRACK_SPAN - WORDS - 1);

  // Input registers. The parameters that only a started slot needs are held while a slot
  // is pending, and the others follow the ports for the window check.
  logic        start_in;
  logic        track_in;
  logic [13:0] chip_in;
  logic        last_in;
  logic        half_in;
  logic [3:0]  pass_in;
  logic        odd_in;
  logic [24:0] xstate_in;
  logic [24:0] ystate_in;
  logic        pending;
  logic        hold_slot;

  assign hold_slot = pending | start_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_in <= 1'b0;
      track_in <= 1'b0;
      chip_in <= '0;
      readout_request <= 1'b0;
      readout_half <= 1'b0;
    end else begin
      start_in <= ctl_start;
      track_in <= ctl_track;
      chip_in <= ctl_chip;
      readout_request <= ctl_readout;
      readout_half <= ctl_readout_half;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_in <= 1'b0;
      half_in <= 1'b0;
      pass_in <= '0;
      odd_in <= 1'b0;
      xstate_in <= '0;
      ystate_in <= '0;
    end else if (!hold_slot) begin
      last_in <= ctl_last;
      half_in <= ctl_half;
      pass_in <= ctl_pass;
      odd_in <= ctl_odd;
      xstate_in <= ctl_xstate;
      ystate_in <= ctl_ystate;
    end
  end

  assign seed_x = xstate_in;
  assign seed_y = ystate_in;

  // Acceptance. A start is taken when sts_ready was high in its cycle at the port.
  logic ready_seen;
  logic accept;
  logic pending_next;
  logic pending_started;
  logic pending_track;
  logic [9:0] pending_main_addr;

  assign accept = start_in & ready_seen & ~pending;
  assign pending_next = accept | (pending & ~line_load);
  assign last_accept = accept & last_in & ~track_in;
  assign last_accept_half = half_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_ready <= 1'b0;
      ready_seen <= 1'b0;
      pending <= 1'b0;
    end else begin
      sts_ready <= ~pending_next;
      ready_seen <= sts_ready;
      pending <= pending_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_track <= 1'b0;
      pending_main_addr <= '0;
    end else if (accept) begin
      pending_track <= track_in;
      pending_main_addr <= chip_in[9:0] + 10'(WORDS);
    end
  end

  // Main stream. The address counter runs on while idle so that its parity is always known.
  logic       main_active;
  logic [8:0] main_index;
  logic       main_track;
  logic       main_last;
  logic       main_start;
  logic       prefetch_done;

  assign main_last = main_index == (main_track ? TRACK_LAST_CHIP : PASS_LAST_CHIP);
  assign main_start = pending & ~pending_started & prefetch_done & (~main_active | main_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_active <= 1'b0;
      main_index <= '0;
      main_track <= 1'b0;
      main_addr <= '0;
      main_en <= 1'b0;
      pending_started <= 1'b0;
    end else if (main_start) begin
      main_active <= 1'b1;
      main_index <= '0;
      main_track <= pending_track;
      main_addr <= pending_main_addr;
      main_en <= 1'b1;
      pending_started <= 1'b1;
    end else begin
      main_addr <= main_addr + 10'd1;
      main_en <= main_active & (main_index < (main_track ? TRACK_LAST_READ : PASS_LAST_READ));
      if (main_active) begin
        main_index <= main_index + 9'd1;
        if (main_last)
          main_active <= 1'b0;
      end
      if (accept)
        pending_started <= 1'b0;
    end
  end

  // Prefetch stream. It starts on the parity opposite to the running main stream and
  // keeps it, because both streams then advance one chip per cycle.
  logic       prefetch_waiting;
  logic [4:0] prefetch_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_waiting <= 1'b0;
      prefetch_done <= 1'b0;
      prefetch_count <= '0;
      pre_en <= 1'b0;
      pre_addr <= '0;
    end else if (accept) begin
      prefetch_waiting <= 1'b1;
      prefetch_done <= 1'b0;
      prefetch_count <= '0;
      pre_addr <= chip_in[9:0];
    end else if (prefetch_waiting) begin
      if (!main_active || pre_addr[0] == main_addr[0]) begin
        prefetch_waiting <= 1'b0;
        pre_en <= 1'b1;
      end
    end else if (pre_en) begin
      pre_addr <= pre_addr + 10'd1;
      prefetch_count <= prefetch_count + 5'd1;
      if (prefetch_count == 5'(WORDS - 1)) begin
        pre_en <= 1'b0;
        prefetch_done <= 1'b1;
      end
    end
  end

  // Code seed and line load, two cycles and one cycle before the first chip is in the line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_seed <= 1'b0;
      line_load <= 1'b0;
    end else begin
      code_seed <= main_active & (main_index == 9'd2);
      line_load <= main_active & (main_index == 9'd3);
    end
  end

  // Line stage: chip index of the slot whose chips are in the delay line
  logic [8:0] line_index;
  logic       line_track;
  logic       line_last;
  logic       line_half;
  logic       line_odd;
  logic [3:0] line_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_run <= 1'b0;
      line_index <= '0;
      line_track <= 1'b0;
      line_last <= 1'b0;
      line_half <= 1'b0;
      line_odd <= 1'b0;
      line_pass <= '0;
    end else if (line_load) begin
      line_run <= 1'b1;
      line_index <= '0;
      line_track <= pending_track;
      line_last <= last_in;
      line_half <= half_in;
      line_odd <= odd_in;
      line_pass <= pass_in;
    end else if (line_run) begin
      line_index <= line_index + 9'd1;
      if (line_index == (line_track ? TRACK_LAST_CHIP : PASS_LAST_CHIP))
        line_run <= 1'b0;
    end
  end

  // Correlator clocks: the product stage runs one cycle behind the line, the
  // accumulators two
  logic product_run;
  logic product_track;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_run <= 1'b0;
      product_track <= 1'b0;
      run_slot <= 1'b0;
      run_search <= 1'b0;
      first <= 1'b0;
    end else begin
      product_run <= line_run;
      product_track <= line_track;
      run_slot <= line_run | product_run;
      run_search <= (line_run & ~line_track) | (product_run & ~product_track);
      first <= line_run & (line_index[7:0] == 8'd0);
    end
  end

  // Dumps: the accumulators hold chips 0 to 255 three cycles after chip 255 is in the line
  logic       dump_event;
  logic [2:0] dump_pipe;

  assign dump_event = line_run & (line_index[7:0] == 8'd255);
  assign dump_load = dump_pipe[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dump_pipe <= '0;
    else
      dump_pipe <= {dump_pipe[1:0], dump_event};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_second <= 1'b0;
      dump_track <= 1'b0;
      dump_odd <= 1'b0;
      dump_last <= 1'b0;
      dump_half <= 1'b0;
      dump_base <= '0;
    end else if (dump_event) begin
      dump_second <= line_index[8];
      dump_track <= line_track;
      dump_odd <= line_odd;
      dump_last <= line_last;
      dump_half <= line_half;
      dump_base <= 9'(line_pass) * 9'(HYP_PER_PASS);
    end
  end

  // Window check
  logic [15:0] count_gray;
  logic        running;
  logic [13:0] count;
  logic [13:0] distance;
  logic [13:0] span;
  logic        reach;
  logic        lost;

  mps_sync #(.WIDTH(16)) u_sync_count (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (wr_count_gray),
    .sync_out (count_gray)
  );

  mps_sync #(.WIDTH(1)) u_sync_running (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (wr_running),
    .sync_out (running)
  );

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int b = 14; b >= 0; b--)
      binary[b] = binary[b+1] ^ gray[b];
    return binary;
  endfunction

  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] count_binary;
  // verilator lint_on UNUSEDSIGNAL

  assign count_binary = gray_to_binary(count_gray);

  // The count takes one register more than the running flag. A sample reset clears both
  // at once, and their synchronizers may resolve a cycle apart, so the flag always shows
  // the reset before a torn count reaches the window check.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count_binary[13:0];
  end

  assign distance = count - chip_in;
  assign span = track_in ? 14'(TRACK_SPAN) : 14'(PASS_SPAN);
  assign reach = $signed(distance) >= $signed(span);
  assign lost = $signed(distance) >= $signed(14'(LOST_DISTANCE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sts_window <= 2'd0;
    else if (!running)
      sts_window <= 2'd0;
    else if (lost)
      sts_window <= 2'd2;
    else if (reach)
      sts_window <= 2'd1;
    else
      sts_window <= 2'd0;
  end

  // Sample epoch: sample resets seen through the running flag
  logic running_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_seen <= 1'b0;
      sts_epoch <= '0;
    end else begin
      running_seen <= running;
      if (running_seen & ~running)
        sts_epoch <= sts_epoch + 4'd1;
    end
  end

endmodule
