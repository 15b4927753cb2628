// Self-checking testbench of mps_top
`timescale 1ns/1ps

module mps_tb;

  import mps_pkg::*;

  localparam int SAMPLE_LINES = 16384;
  localparam int COMMAND_RECORDS = 4096;
  localparam int REPORT_LINES = 2048;
  localparam logic [63:0] REPORT_END = 64'hFFFF_FFFF_FFFF_FFFF;

  // Waiting on the design for this long with no word moving on either stream is a hang
  localparam int STALL_LIMIT = 100000;
  localparam int DRAIN_CYCLES = 2000;

  // No register sits at this address, so a write there must change nothing
  localparam logic [7:0] UNUSED_ADDRESS = 8'h80;

  // WAIT_TIMEOUT during the epoch trials, and the span of reset placements in core cycles
  localparam int EPOCH_TIMEOUT = 400;
  localparam int EPOCH_OFFSETS = 64;

  // Core cycles of the long sample reset, WAIT_TIMEOUT during it, and the window start of its
  // search. A chip count of 0 puts that window start 7,384 chips behind, beyond the lost distance.
  localparam int HELD_RESET_CYCLES = 3000;
  localparam int HELD_RESET_TIMEOUT = 10000;
  localparam int HELD_RESET_WINDOW = 9000;

  // Chip count and window start of the last-pass trials, and the cycles from the SEARCH word to
  // the first cycle of the first pass. The window's reads run through buffer address 0, where
  // the writer of the next epoch starts.
  localparam int LAST_PASS_COUNT = 2648;
  localparam int LAST_PASS_WINDOW = 1705;
  localparam int FIRST_PASS_DELAY = 41;

  // Sample reset skew between the slices of the split trials
  localparam real SPLIT_SKEW = 0.3;

  // WAIT_TIMEOUT at the window edges, and the core cycles for a stopped stream to settle
  localparam int EDGE_TIMEOUT = 200;
  localparam int STOP_SETTLE = 60;

  // rpt_ready low time of the repeated searches. It is given twice, half a pass apart, so that
  // one of the held read-outs meets a read-modify-write whatever the phase of the passes.
  localparam int REPEAT_STALL = 8000;

  // rpt_ready low time of the held last pass. The read-out of the third held search waits in
  // the scheduler from its last pass on, and this keeps it there until the fourth search has
  // been ready for its own last pass for over a pass.
  localparam int LAST_PASS_STALL = (3 * PASSES + 2) * PASS_CHIPS;

  localparam int SAMPLES_UNLIMITED = 32'h7fff_ffff;

  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_LOW = 2;
  localparam int READY_RANDOM = 3;

  // Clocks
  real core_period;
  real sample_period;
  logic clk_core;
  logic clk_sample;

  initial begin
    core_period = 8.680;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.680;
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    sample_period = 32.552;
    clk_sample = 1'b0;
    #1.7;
    forever #(sample_period / 2.0) clk_sample = ~clk_sample;
  end

  // Design
  logic        rst_core_n;
  logic        rst_sample_n;
  logic [3:0]  smp_valid;
  logic [31:0] smp_i;
  logic [31:0] smp_q;
  logic        cmd_valid;
  logic [31:0] cmd_data;
  logic        cmd_ready;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready;
  logic [19:0] scan_out;

  mps_top dut (
    .clk_core     (clk_core),
    .clk_sample   (clk_sample),
    .rst_core_n   (rst_core_n),
    .rst_sample_n (rst_sample_n),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .cmd_valid    (cmd_valid),
    .cmd_data     (cmd_data),
    .cmd_ready    (cmd_ready),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rpt_ready    (rpt_ready),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // Verdict
  bit finished;

  longint unsigned cycle;
  longint unsigned watchdog_limit;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
      $finish;
    end
  endtask

  task automatic pass();
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Case files
  string       case_folder;
  logic [63:0] stream [SAMPLE_LINES];
  logic [39:0] commands [COMMAND_RECORDS];
  logic [63:0] expected [REPORT_LINES];
  bit          case_user [64];

  logic [63:0] expect_search [$];
  logic [63:0] expect_track [$];
  logic [63:0] expect_event [$];

  bit case_active;
  int case_reports;
  int search_offset;
  int event_allowance;

  // Sample stream
  int         stream_lines;
  bit         stream_free;
  int         samples_sent;
  int         sample_pace;
  int         sample_limit;
  int         pace_count;
  int         release_edges;
  logic [3:0] antenna_on;
  event       chip_driven;

  // Command and report streams
  bit command_gaps;
  bit abort_words;
  int words_accepted;
  int offer_mark;
  int waiting_on_design;
  int ready_mode;

  // Port monitor state
  int              core_release_edges;
  int              reset_edges;
  bit              reset_acted;
  bit              holding;
  logic [63:0]     held_data;
  int              stall_cycles;
  bit              reset_fresh;
  int              fresh_events;
  longint unsigned last_report_cycle;

  // Packets and searches seen at cmd_*
  bit              packet_open;
  logic [3:0]      packet_opcode;
  int              payload_count;
  int              searches_decoded;
  logic [5:0]      search_user [$];
  longint unsigned search_cycle [$];
  bit              done_seen [int];
  int              done_count;

  // Reports seen at rpt_*
  logic [63:0]     log_data [$];
  longint unsigned log_cycle [$];
  int              epoch_count;
  int              peak_count;
  logic [5:0]      peak_user;
  logic [7:0]      peak_bin [16];
  logic [31:0]     peak_value [16];

  // Sample reset skew, driven by tb/mps_reset_skew.sv when run_bench.sh builds it in
  logic [3:0]  early_slices;
  wire         skew_present;
  wire [15:0]  slice_epochs;

  // Sequence state
  bit traffic_on;
  bit traffic_idle;
  bit config_stale;
  bit stretch_done;

  // Report fields
  function automatic logic [3:0] report_type(input logic [63:0] data);
    return data[63:60];
  endfunction

  function automatic logic [5:0] report_user(input logic [63:0] data);
    return data[59:54];
  endfunction

  function automatic logic [3:0] done_status(input logic [63:0] data);
    return data[53:50];
  endfunction

  function automatic int done_peaks(input logic [63:0] data);
    return int'(data[49:45]);
  endfunction

  function automatic int done_passes(input logic [63:0] data);
    return int'(data[44:41]);
  endfunction

  function automatic int done_number(input logic [63:0] data);
    return int'(data[15:0]);
  endfunction

  function automatic logic [1:0] track_finger(input logic [63:0] data);
    return data[53:52];
  endfunction

  function automatic logic [3:0] track_status(input logic [63:0] data);
    return data[51:48];
  endfunction

  function automatic int track_position(input logic [63:0] data);
    return int'(data[47:38]);
  endfunction

  function automatic int track_accumulator(input logic [63:0] data);
    return int'($signed(data[37:33]));
  endfunction

  function automatic logic [1:0] track_move(input logic [63:0] data);
    return data[32:31];
  endfunction

  // Command words
  function automatic logic [31:0] header(input logic [3:0] opcode, input logic [7:0] field);
    return {1'b1, opcode, 19'd0, field};
  endfunction

  function automatic logic [31:0] payload(input logic [30:0] value);
    return {1'b0, value};
  endfunction

  function automatic int chips();
    return samples_sent / 2;
  endfunction

  // Window start this many chips behind the chips sent, kept even
  function automatic logic [13:0] window_behind(input int distance);
    logic [13:0] window;
    window = 14'(chips() - distance);
    window[0] = 1'b0;
    return window;
  endfunction

  // Sample driver

  // Samples offered during the sample reset and for three edges after it must be dropped
  always @(posedge clk_sample) begin
    logic [63:0] line;
    if (!rst_sample_n) begin
      release_edges <= 0;
      samples_sent <= 0;
      pace_count <= 0;
      smp_valid <= 4'hf;
      smp_i <= $urandom;
      smp_q <= $urandom;
    end else if (release_edges < 2) begin
      release_edges <= release_edges + 1;
      smp_valid <= 4'hf;
      smp_i <= $urandom;
      smp_q <= $urandom;
    end else begin
      if (pace_count == 0 && samples_sent < sample_limit && (samples_sent < stream_lines || stream_free)) begin
        if (samples_sent < stream_lines)
          line = stream[samples_sent];
        else
          line = {$urandom, $urandom};
        smp_valid <= antenna_on;
        for (int antenna = 0; antenna < 4; antenna++) begin
          smp_i[8*antenna +: 8] <= line[16*antenna +: 8];
          smp_q[8*antenna +: 8] <= line[16*antenna+8 +: 8];
        end
        samples_sent <= samples_sent + 1;
        if (samples_sent % 2 == 1)
          -> chip_driven;
      end else begin
        smp_valid <= 4'h0;
        smp_i <= $urandom;
        smp_q <= $urandom;
      end
      pace_count <= (pace_count + 1 >= sample_pace) ? 0 : pace_count + 1;
    end
  end

  // Report ready

  always @(posedge clk_core) begin
    case (ready_mode)
      READY_TOGGLE: rpt_ready <= !rpt_ready;
      READY_LOW:    rpt_ready <= 1'b0;
      READY_RANDOM: rpt_ready <= ($urandom_range(0, 3) != 0);
      default:      rpt_ready <= 1'b1;
    endcase
  end

  // Port monitor

  task automatic core_reset_seen();
    packet_open = 1'b0;
    searches_decoded = 0;
    search_user.delete();
    search_cycle.delete();
    done_seen.delete();
    done_count = 0;
    epoch_count = 0;
    peak_count = 0;
    holding = 1'b0;
    reset_fresh = 1'b1;
    fresh_events = 0;
    config_stale = 1'b1;
  endtask

  task automatic command_accepted(input logic [31:0] word);
    if (word[31]) begin
      reset_fresh = 1'b0;
      packet_opcode = word[30:27];
      payload_count = 0;
      packet_open = (packet_opcode == OP_CONFIG || packet_opcode == OP_CONTEXT);
      if (packet_opcode == OP_SEARCH) begin
        search_user.push_back(word[5:0]);
        search_cycle.push_back(cycle);
        searches_decoded++;
      end
    end else if (packet_open) begin
      payload_count++;
      if (packet_opcode == OP_CONFIG && payload_count == 1)
        packet_open = 1'b0;
      if (packet_opcode == OP_CONTEXT && payload_count == 3)
        packet_open = 1'b0;
    end
  endtask

  // Checks that hold for every report, whatever the run
  task automatic check_report(input logic [63:0] data);
    logic [3:0] kind;
    int number;
    kind = report_type(data);

    // Nothing may be left over from before a core reset
    if (reset_fresh) begin
      if (kind != RPT_EVENT || data[59:56] != 4'd1 || fresh_events > 0)
        fail($sformatf("report %016h after a core reset and before any command", data));
      fresh_events++;
    end

    case (kind)
      RPT_PEAK: begin
        if (data[49:48] != 0 || data[39:32] != 0)
          fail($sformatf("PEAK %016h has unused bits set", data));
        if (int'(data[53:50]) != peak_count)
          fail($sformatf("PEAK %016h has index %0d, expected %0d", data, data[53:50], peak_count));
        if (peak_count > 0 && report_user(data) != peak_user)
          fail($sformatf("PEAK %016h for another user within one search", data));
        for (int k = 0; k < peak_count; k++) begin
          if ((data[47:40] > peak_bin[k] ? data[47:40] - peak_bin[k] : peak_bin[k] - data[47:40]) < 3)
            fail($sformatf("PEAK %016h lies within two bins of peak %0d", data, k));
        end
        if (peak_count > 0) begin
          if (data[31:0] > peak_value[peak_count-1] ||
              (data[31:0] == peak_value[peak_count-1] && data[47:40] < peak_bin[peak_count-1]))
            fail($sformatf("PEAK %016h out of selection order", data));
        end
        peak_user = report_user(data);
        peak_bin[peak_count] = data[47:40];
        peak_value[peak_count] = data[31:0];
        peak_count++;
      end

      RPT_DONE: begin
        number = done_number(data);
        if (data[40:16] != 0)
          fail($sformatf("DONE %016h has unused bits set", data));
        if (done_status(data) > ST_LOCKSTEP)
          fail($sformatf("DONE %016h has an unknown status", data));
        if (number >= searches_decoded)
          fail($sformatf("DONE %016h for search %0d, but only %0d SEARCH packets were sent", data, number, searches_decoded));
        if (done_seen.exists(number))
          fail($sformatf("DONE %016h repeats search %0d", data, number));
        if (report_user(data) != search_user[number])
          fail($sformatf("DONE %016h names user %0d, search %0d was for user %0d", data, report_user(data), number, search_user[number]));
        if (done_status(data) == ST_DONE) begin
          if (done_peaks(data) != peak_count)
            fail($sformatf("DONE %016h counts %0d peaks, %0d PEAK reports came", data, done_peaks(data), peak_count));
          if (peak_count > 0 && peak_user != report_user(data))
            fail($sformatf("DONE %016h follows PEAK reports of user %0d", data, peak_user));
          if (done_passes(data) != PASSES)
            fail($sformatf("DONE %016h ran %0d passes, a search has %0d", data, done_passes(data), PASSES));
          peak_count = 0;
        end else begin
          if (done_peaks(data) != 0)
            fail($sformatf("DONE %016h with a non-zero status counts peaks", data));
          // An epoch change retires a search whose last pass has started but whose read-out has not
          if (done_status(data) != ST_LOCKSTEP && done_passes(data) >= PASSES &&
              !(done_status(data) == ST_EPOCH && done_passes(data) == PASSES))
            fail($sformatf("DONE %016h with a non-zero status ran every pass", data));
          if (done_status(data) == ST_NO_CONTEXT && done_passes(data) != 0)
            fail($sformatf("DONE %016h without a context ran passes", data));
        end
        done_seen[number] = 1'b1;
        done_count++;
      end

      RPT_TRACK: begin
        if (data[30:0] != 0)
          fail($sformatf("TRACK %016h has unused bits set", data));
        if (track_status(data) == ST_NO_CONTEXT || track_status(data) > ST_LOCKSTEP)
          fail($sformatf("TRACK %016h has a status that a tracking slot cannot have", data));
        if (track_status(data) == ST_DONE) begin
          if (track_move(data) == 2'd2) begin
            if (track_accumulator(data) != 0)
              fail($sformatf("TRACK %016h was blocked without clearing its accumulator", data));
            if (track_position(data) != 0 && track_position(data) != 1023)
              fail($sformatf("TRACK %016h was blocked at position %0d, inside the range", data, track_position(data)));
          end else if (track_move(data) != 2'd0 && track_accumulator(data) != 0) begin
            fail($sformatf("TRACK %016h moved without clearing its accumulator", data));
          end
        end else if (track_move(data) == 2'd2) begin
          fail($sformatf("TRACK %016h was blocked with status %0d", data, track_status(data)));
        end
      end

      RPT_EVENT: begin
        if (data[51:0] != 0)
          fail($sformatf("EVENT %016h has unused bits set", data));
        if (data[59:56] == 4'd1) begin
          if (int'(data[55:52]) != (epoch_count + 1) % 16)
            fail($sformatf("EVENT %016h gives epoch %0d, expected %0d", data, data[55:52], (epoch_count + 1) % 16));
          epoch_count++;
        end else if (data[59:56] != 4'd2) begin
          fail($sformatf("EVENT %016h has an unknown cause", data));
        end
      end

      default:
        fail($sformatf("report %016h has an unknown type", data));
    endcase
  endtask

  // Reports of the running case, each kind in the order of its file
  task automatic compare_report(input logic [63:0] data);
    logic [63:0] wanted;
    case (report_type(data))
      RPT_PEAK, RPT_DONE: begin
        if (expect_search.size() == 0)
          fail($sformatf("unexpected report %016h, no PEAK or DONE left in the case", data));
        wanted = expect_search.pop_front();
        if (report_type(wanted) == RPT_DONE)
          wanted[15:0] = wanted[15:0] + 16'(search_offset);
        if (data !== wanted)
          fail($sformatf("report %016h mismatch, expected %016h", data, wanted));
      end
      RPT_TRACK: begin
        if (expect_track.size() == 0)
          fail($sformatf("unexpected report %016h, no TRACK left in the case", data));
        wanted = expect_track.pop_front();
        if (data !== wanted)
          fail($sformatf("report %016h mismatch, expected %016h", data, wanted));
      end
      default: begin
        if (event_allowance > 0 && data[59:56] == 4'd1 &&
            (expect_event.size() == 0 || expect_event[0] !== data)) begin
          event_allowance--;
          return;
        end
        if (expect_event.size() == 0)
          fail($sformatf("unexpected report %016h, no EVENT left in the case", data));
        wanted = expect_event.pop_front();
        if (data !== wanted)
          fail($sformatf("report %016h mismatch, expected %016h", data, wanted));
      end
    endcase
    case_reports++;
  endtask

  task automatic report_received(input logic [63:0] data);
    check_report(data);
    log_data.push_back(data);
    log_cycle.push_back(cycle);
    last_report_cycle = cycle;
    if (case_active)
      compare_report(data);
  endtask

  // Values read here are those of the cycle that ends at this edge
  always @(posedge clk_core) begin
    bit progress;
    progress = 1'b0;

    if (!rst_core_n) begin
      core_release_edges = 0;
      if (reset_edges < 4)
        reset_edges++;
      else
        reset_acted = 1'b1;
      core_reset_seen();
    end else if (core_release_edges < 1000) begin
      core_release_edges++;
    end

    if (reset_acted) begin
      if ($isunknown(cmd_ready) || $isunknown(rpt_valid))
        fail("cmd_ready or rpt_valid is unknown");
      if (rpt_valid === 1'b1 && $isunknown(rpt_data))
        fail("rpt_data is unknown while rpt_valid is high");
      if (!rst_core_n || core_release_edges <= 3) begin
        if (cmd_ready !== 1'b0)
          fail("cmd_ready is high during the core reset or within three edges of its release");
        if (rpt_valid !== 1'b0)
          fail("rpt_valid is high during the core reset or within three edges of its release");
      end
    end

    if (rst_core_n && reset_acted) begin
      if (holding && (rpt_valid !== 1'b1 || rpt_data !== held_data))
        fail($sformatf("report %016h withdrawn or changed while rpt_ready was low", held_data));
      if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
        words_accepted++;
        command_accepted(cmd_data);
        progress = 1'b1;
      end
      if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
        report_received(rpt_data);
        progress = 1'b1;
      end
      holding = (rpt_valid === 1'b1 && rpt_ready !== 1'b1);
      held_data = rpt_data;
    end

    if (waiting_on_design > 0 && !progress)
      stall_cycles++;
    else
      stall_cycles = 0;
    if (stall_cycles > STALL_LIMIT)
      fail($sformatf("no command word or report moved for %0d cycles", STALL_LIMIT));
    if (cycle > watchdog_limit)
      fail($sformatf("watchdog: the run took over %0d cycles", watchdog_limit));
  end

  // Outputs clear as soon as the core reset is asserted
  always @(negedge rst_core_n) begin
    #0.5;
    if (reset_acted && (cmd_ready !== 1'b0 || rpt_valid !== 1'b0))
      fail("cmd_ready or rpt_valid still high after the core reset was asserted");
  end

  // Commands

  // The sender works on falling edges and learns of a transfer from the monitor, because a
  // process resumed by a rising edge may already see the design's new register values.
  // A caller resumed by a rising edge waits for the falling edge first, because a word placed
  // at the rising edge races the monitor against the design for that edge.
  task automatic place_word(input logic [31:0] word);
    if (clk_core === 1'b1)
      @(negedge clk_core);
    offer_mark = words_accepted;
    cmd_valid <= 1'b1;
    cmd_data <= word;
  endtask

  // Waits until the placed word is taken, or withdrawn by abort_words
  task automatic offer_word();
    waiting_on_design++;
    do
      @(negedge clk_core);
    while (words_accepted == offer_mark && !abort_words);
    waiting_on_design--;
    cmd_valid <= 1'b0;
    cmd_data <= $urandom;
  endtask

  task automatic send_word(input logic [31:0] word);
    if (abort_words)
      return;
    if (command_gaps && $urandom_range(0, 2) == 0) begin
      cmd_valid <= 1'b0;
      repeat ($urandom_range(1, 5)) @(negedge clk_core);
    end
    place_word(word);
    offer_word();
  endtask

  task automatic send_config(input logic [7:0] address, input logic [30:0] value);
    send_word(header(OP_CONFIG, address));
    send_word(payload(value));
  endtask

  task automatic send_context(input logic [5:0] user, input logic [24:0] x, input logic [24:0] y,
                              input logic [13:0] window);
    send_word(header(OP_CONTEXT, {2'b00, user}));
    send_word(payload({6'd0, x}));
    send_word(payload({6'd0, y}));
    send_word(payload({17'd0, window}));
  endtask

  task automatic send_search(input logic [5:0] user);
    send_word(header(OP_SEARCH, {2'b00, user}));
  endtask

  function automatic logic [24:0] random_state();
    return 25'($urandom) | 25'd1;
  endfunction

  // Waits

  task automatic wait_samples(input int count);
    while (samples_sent < count)
      @(posedge clk_core);
  endtask

  task automatic wait_chips(input int count);
    wait_samples(2 * count);
  endtask

  // Holds the stream at a chip count until resume_stream. The wait afterwards covers the
  // sample input register, the write pipeline and the count synchronizer with room to spare.
  task automatic stop_stream(input int count);
    sample_limit = 2 * count;
    wait_samples(2 * count);
    repeat (STOP_SETTLE) @(posedge clk_core);
  endtask

  task automatic resume_stream();
    sample_limit = SAMPLES_UNLIMITED;
  endtask

  task automatic wait_case_reports(input int count);
    waiting_on_design++;
    while (case_reports < count)
      @(posedge clk_core);
    waiting_on_design--;
  endtask

  // Returns the log index of the DONE report of a search
  task automatic wait_done(input int number, input int limit, output int index);
    longint unsigned start;
    start = cycle;
    while (!done_seen.exists(number)) begin
      @(posedge clk_core);
      if (cycle - start > longint'(limit))
        fail($sformatf("no DONE report for search %0d within %0d cycles", number, limit));
    end
    index = -1;
    for (int i = log_data.size() - 1; i >= 0 && index < 0; i--) begin
      if (report_type(log_data[i]) == RPT_DONE && done_number(log_data[i]) == number)
        index = i;
    end
  endtask

  // Waits until no report has come for a number of cycles
  task automatic wait_quiet(input int quiet);
    longint unsigned start;
    start = cycle;
    do
      @(negedge clk_core);
    while (cycle - (last_report_cycle > start ? last_report_cycle : start) < longint'(quiet) || rpt_valid === 1'b1);
  endtask

  task automatic check_searches_retired();
    if (done_count != searches_decoded)
      fail($sformatf("%0d SEARCH packets but %0d DONE reports", searches_decoded, done_count));
  endtask

  // Cases

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"cannot read ", path});
    else
      $fclose(handle);
  endtask

  task automatic read_commands(input string name);
    string path;
    path = {case_folder, name, ".cmd"};
    require_file(path);
    for (int i = 0; i < COMMAND_RECORDS; i++)
      commands[i] = '0;
    $readmemh(path, commands);
    if (commands[0][39:32] != 8'h06 || commands[0][31:0] > SAMPLE_LINES)
      fail({path, " does not begin with the number of sample lines"});
  endtask

  // Only while the sample domain is in reset, so the driver restarts at line 0
  task automatic load_stream(input string name);
    string path;
    read_commands(name);
    path = {case_folder, name, ".smp"};
    require_file(path);
    for (int i = 0; i < SAMPLE_LINES; i++)
      stream[i] = '0;
    $readmemh(path, stream);
    stream_lines = int'(commands[0][31:0]);
    stream_free = 1'b0;
  endtask

  task automatic load_records(input string name);
    string path;
    int line;
    logic [31:0] word;
    read_commands(name);
    path = {case_folder, name, ".rpt"};
    require_file(path);
    for (int i = 0; i < REPORT_LINES; i++)
      expected[i] = REPORT_END;
    $readmemh(path, expected);

    expect_search.delete();
    expect_track.delete();
    expect_event.delete();
    line = 0;
    while (line < REPORT_LINES && expected[line] !== REPORT_END) begin
      case (report_type(expected[line]))
        RPT_PEAK, RPT_DONE: expect_search.push_back(expected[line]);
        RPT_TRACK:          expect_track.push_back(expected[line]);
        RPT_EVENT:          expect_event.push_back(expected[line]);
        default:            fail($sformatf("%s line %0d holds no report", path, line + 1));
      endcase
      line++;
    end
    if (line == REPORT_LINES)
      fail({path, " has no end line"});

    for (int user = 0; user < 64; user++)
      case_user[user] = 1'b0;
    for (int i = 1; i < COMMAND_RECORDS && commands[i][39:32] != 8'h00; i++) begin
      word = commands[i][31:0];
      if (commands[i][39:32] == 8'h01 && word[31] && (word[30:27] == OP_CONTEXT || word[30:27] == OP_SEARCH))
        case_user[word[5:0]] = 1'b1;
    end
  endtask

  // The n-th highest user that the loaded case leaves alone
  function automatic logic [5:0] free_user(input int n);
    int found;
    found = 0;
    for (int user = 63; user >= 0; user--) begin
      if (!case_user[user]) begin
        if (found == n)
          return 6'(user);
        found++;
      end
    end
    return 6'(63 - n);
  endfunction

  // The n-th lowest user of the loaded case, or n if it has fewer
  function automatic logic [5:0] used_user(input int n);
    int found;
    found = 0;
    for (int user = 0; user < 64; user++) begin
      if (case_user[user]) begin
        if (found == n)
          return 6'(user);
        found++;
      end
    end
    return 6'(n);
  endfunction

  task automatic start_case(input int offset, input int allowance);
    search_offset = offset;
    event_allowance = allowance;
    case_reports = 0;
    case_active = 1'b1;
  endtask

  task automatic play_records();
    logic [7:0]  opcode;
    logic [31:0] argument;
    bit          done;
    done = 1'b0;
    for (int index = 1; index < COMMAND_RECORDS && !done; index++) begin
      opcode = commands[index][39:32];
      argument = commands[index][31:0];
      case (opcode)
        8'h00: done = 1'b1;
        8'h01: send_word(argument);
        8'h02: begin
          if (int'(argument) > stream_lines)
            fail($sformatf("record %0d waits for more samples than the case holds", index + 1));
          wait_samples(int'(argument));
        end
        8'h03: wait_case_reports(int'(argument));
        8'h04: repeat (argument) @(posedge clk_core);
        8'h05: begin
          if (argument == 0)
            fail($sformatf("record %0d sets a zero sample pace", index + 1));
          sample_pace = int'(argument);
        end
        default: fail($sformatf("record %0d has unknown opcode %02h", index + 1, opcode));
      endcase
    end
  endtask

  task automatic finish_case();
    waiting_on_design++;
    while (expect_search.size() + expect_track.size() + expect_event.size() > 0)
      @(posedge clk_core);
    waiting_on_design--;
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    check_searches_retired();
    case_active = 1'b0;
  endtask

  // Resets

  // Both resets, sample domain released first so that the core never sees it in reset
  task automatic power_on(input string name);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_sample_n = 1'b0;
    cmd_valid <= 1'b0;
    if (name != "") begin
      load_stream(name);
      load_records(name);
    end else begin
      stream_lines = 0;
      stream_free = 1'b1;
    end
    repeat (4) @(posedge clk_sample);
    @(negedge clk_sample);
    rst_sample_n = 1'b1;
    repeat (6) @(posedge clk_sample);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // Both resets at their minimum length, placed a number of sample cycles after a chip word
  // enters the design and at a fraction of a core cycle, so that successive calls land in
  // each cycle of the chip-count transfer and at each core phase.
  task automatic placed_resets(input int place, input string next_case, input bit access);
    @(chip_driven);
    @(posedge clk_sample);
    repeat (place) @(posedge clk_sample);

    // Clock edges fall on even picoseconds, so an odd offset keeps the resets off every edge
    #(0.601 + place * 1.084);
    rst_core_n = 1'b0;
    rst_sample_n = 1'b0;
    if (next_case != "") begin
      load_stream(next_case);
      load_records(next_case);
      start_case(0, 1);
    end
    fork
      begin
        #(2.0 * core_period);
        rst_core_n = 1'b1;
        if (access) begin
          place_word(header(OP_CONFIG, UNUSED_ADDRESS));
          offer_word();
        end
      end
      begin
        #(2.0 * sample_period);
        rst_sample_n = 1'b1;
      end
    join
  endtask

  // Random traffic

  function automatic logic [13:0] random_window();
    if ($urandom_range(0, 3) == 0)
      return 14'($urandom);
    return window_behind(PASS_SPAN + 20 + $urandom_range(0, 350));
  endfunction

  task automatic command_error();
    case ($urandom_range(0, 2))
      0: send_word(payload(31'($urandom)));
      1: send_word(header(4'($urandom_range(4, 15)), 8'($urandom)));
      default: begin
        send_word(header(OP_CONTEXT, 8'($urandom_range(0, 7))));
        send_word(payload(31'($urandom)));
      end
    endcase
  endtask

  task automatic random_traffic();
    int choice;
    traffic_idle = 1'b0;
    while (traffic_on) begin
      if (config_stale) begin
        config_stale = 1'b0;
        send_config(8'h02, 31'($urandom_range(300, 3000)));
      end
      choice = $urandom_range(0, 99);
      if (choice < 8)
        case ($urandom_range(0, 3))
          0: send_config(8'h00, 31'($urandom_range(0, 1 << 20)));
          1: send_config(8'h01, 31'($urandom_range(0, 15)));
          2: send_config(8'h02, 31'($urandom_range(300, 3000)));
          default: send_config(UNUSED_ADDRESS, 31'($urandom));
        endcase
      else if (choice < 35)
        send_context(6'($urandom_range(0, 7)), random_state(), random_state(), random_window());
      else if (choice < 65)
        send_search(6'($urandom_range(0, 7)));
      else if (choice < 72)
        command_error();
      else if (choice < 80)
        sample_pace = $urandom_range(1, 4);
      else
        repeat ($urandom_range(20, 400)) @(posedge clk_core);
    end
    cmd_valid <= 1'b0;
    traffic_idle = 1'b1;
  endtask

  // Runs

  task automatic run_case(input string name);
    power_on(name);
    start_case(0, 0);
    play_records();
    finish_case();
  endtask

  // Search time from the sustained part of the run: successive DONE reports of searches that
  // were queued before the previous one finished, with no tracking slot in between.
  task automatic report_search_time();
    longint unsigned total;
    longint unsigned interval;
    int intervals;
    int passes;
    int number;
    int previous_number;
    longint unsigned previous_cycle;
    bit previous_clean;
    bit tracked;
    total = 0;
    intervals = 0;
    passes = 0;
    previous_clean = 1'b0;
    previous_number = -1;
    previous_cycle = 0;
    tracked = 1'b0;
    for (int i = 0; i < log_data.size(); i++) begin
      if (report_type(log_data[i]) == RPT_TRACK)
        tracked = 1'b1;
      if (report_type(log_data[i]) == RPT_DONE) begin
        number = done_number(log_data[i]);
        if (done_status(log_data[i]) == ST_DONE) begin
          passes = done_passes(log_data[i]);
          if (previous_clean && !tracked && number == previous_number + 1 &&
              search_cycle[number] < previous_cycle) begin
            interval = log_cycle[i] - previous_cycle;
            if (interval < longint'(passes * PASS_CHIPS))
              fail($sformatf("searches %0d and %0d finished %0d cycles apart, under %0d passes of %0d cycles",
                             previous_number, number, interval, passes, PASS_CHIPS));
            total += interval;
            intervals++;
          end
        end
        previous_clean = (done_status(log_data[i]) == ST_DONE);
        previous_number = number;
        previous_cycle = log_cycle[i];
        tracked = 1'b0;
      end
    end
    if (finished)
      return;
    if (intervals < 2)
      fail($sformatf("the workload gave %0d back-to-back search intervals, at least 2 are needed", intervals));
    if (total % intervals == 0)
      $display("FIGURE search_cycles %0d", total / intervals);
    else
      $display("FIGURE search_cycles %0d.%02d", total / intervals, (total % intervals) * 100 / intervals);
    $display("FIGURE search_passes %0d", passes);
    $display("search time measured over %0d intervals", intervals);
  endtask

  task automatic run_workload();
    watchdog_limit = 1500000;
    run_case("workload");
    report_search_time();
  endtask

  task automatic run_track();
    int later;
    int earlier;
    watchdog_limit = 1500000;
    run_case("track");
    later = 0;
    earlier = 0;
    foreach (log_data[i]) begin
      if (report_type(log_data[i]) == RPT_TRACK && track_status(log_data[i]) == ST_DONE) begin
        if (track_move(log_data[i]) == 2'd1)
          later++;
        if (track_move(log_data[i]) == 2'd3)
          earlier++;
      end
    end
    $display("fingers moved %0d times later and %0d times earlier", later, earlier);
    if (later == 0 || earlier == 0)
      fail("the track case did not move fingers in both directions");
  endtask

  // A blocked report keeps the position of its finger's previous result, and at least one
  // finger must also have stepped onto the end of the range with an ordinary move.
  task automatic run_blocked();
    int last_position [int];
    int entry;
    int position;
    int blocked_high;
    int blocked_low;
    int onto_high;
    int onto_low;
    watchdog_limit = 1000000;
    run_case("blocked");
    blocked_high = 0;
    blocked_low = 0;
    onto_high = 0;
    onto_low = 0;
    foreach (log_data[i]) begin
      if (report_type(log_data[i]) == RPT_TRACK && track_status(log_data[i]) == ST_DONE) begin
        entry = 4 * int'(report_user(log_data[i])) + int'(track_finger(log_data[i]));
        position = track_position(log_data[i]);
        if (track_move(log_data[i]) == 2'd2) begin
          if (!last_position.exists(entry))
            fail($sformatf("TRACK %016h was blocked before any result of its finger", log_data[i]));
          else if (last_position[entry] != position)
            fail($sformatf("TRACK %016h was blocked but moved from position %0d", log_data[i], last_position[entry]));
          else if (track_accumulator(log_data[i]) != 0)
            fail($sformatf("TRACK %016h was blocked without clearing its accumulator", log_data[i]));
          if (position == 1023)
            blocked_high++;
          if (position == 0)
            blocked_low++;
        end
        if (last_position.exists(entry)) begin
          if (track_move(log_data[i]) == 2'd1 && last_position[entry] == 1022 && position == 1023)
            onto_high++;
          if (track_move(log_data[i]) == 2'd3 && last_position[entry] == 1 && position == 0)
            onto_low++;
        end
        last_position[entry] = position;
      end
    end
    $display("%0d blocked results at 1023 and %0d at 0, %0d steps from 1022 to 1023 and %0d from 1 to 0",
             blocked_high, blocked_low, onto_high, onto_low);
    if (blocked_high == 0)
      fail("no finger was blocked at position 1023");
    if (blocked_low == 0)
      fail("no finger was blocked at position 0");
    if (onto_high == 0 && onto_low == 0)
      fail("no finger moved from 1022 to 1023 or from 1 to 0");
  endtask

  // The threshold is taken when a selection starts, so raising it once the last search of a
  // case has sent its first PEAK report must leave that search's peaks as they are.
  task automatic late_threshold(input int searches);
    int mark;
    bit found;
    wait (searches_decoded == searches);
    mark = log_data.size();
    found = 1'b0;
    while (!found) begin
      @(posedge clk_core);
      for (int i = mark; i < log_data.size(); i++)
        found |= report_type(log_data[i]) == RPT_PEAK;
    end
    send_config(8'h00, 31'h7fff_ffff);
  endtask

  // After the second reset a stray payload word comes first, which must be dropped unreported
  task automatic run_cases();
    watchdog_limit = 2500000;
    run_case("order");
    power_on("peaks");
    send_word(payload(31'h1234_5678));
    start_case(0, 0);
    fork
      late_threshold(3);
    join_none
    play_records();
    finish_case();
    run_case("fullscale");
    run_case("spread");
  endtask

  task automatic long_stretch(input int low_cycles);
    do
      @(negedge clk_core);
    while (rpt_valid !== 1'b1 || report_type(rpt_data) != RPT_PEAK);
    ready_mode = READY_LOW;
    repeat (low_cycles) @(posedge clk_core);
    ready_mode = READY_TOGGLE;
    repeat (400) @(posedge clk_core);
    ready_mode = READY_HIGH;
    stretch_done = 1'b1;
  endtask

  task automatic stalled_case(input string name, input int low_cycles);
    power_on(name);
    stretch_done = 1'b0;
    ready_mode = READY_TOGGLE;
    fork
      long_stretch(low_cycles);
    join_none
    start_case(0, 0);
    play_records();
    finish_case();
    if (!stretch_done)
      fail({"the ", name, " case ended before rpt_ready was held low"});
  endtask

  // Searches of one window over a stopped stream must all report alike, the first one with
  // rpt_ready high and the others through a stall. The stall makes the slice read-outs of
  // later searches wait until passes of the searches behind them are running, and a read-out
  // must then give way to each pass's read-modify-write (REMBANG-MPS interface, "Where
  // requests meet"). The later searches take turns over the given number of users, all with
  // the first search's context, so every report must carry its own search's user and number.
  task automatic repeated_searches(input int searches, input int users, input int low_cycles);
    logic [5:0] user;
    logic [24:0] x;
    logic [24:0] y;
    logic [13:0] window;
    logic [63:0] reference [$];
    logic [63:0] found [$];
    logic [63:0] wanted;
    int first;
    int index;
    int number;
    int compared;
    user = 6'd9;
    power_on("");
    sample_pace = 1;
    // Every pass of a window 700 chips behind the stopped count is present
    stop_stream(800);
    x = random_state();
    y = random_state();
    window = window_behind(700);
    for (int u = 0; u < users; u++)
      send_context(user + 6'(u), x, y, window);
    first = log_data.size();
    number = searches_decoded;
    send_search(user);
    wait_done(number, 2 * PASSES * PASS_CHIPS, index);
    if (done_status(log_data[index]) != ST_DONE)
      fail($sformatf("DONE %016h: the first search over the stopped stream failed", log_data[index]));
    for (int i = first; i <= index; i++) begin
      if (report_type(log_data[i]) == RPT_PEAK || report_type(log_data[i]) == RPT_DONE)
        reference.push_back(log_data[i]);
    end

    first = log_data.size();
    fork
      for (int k = 0; k < searches; k++)
        send_search(user + 6'(k % users));
    join_none
    do
      @(negedge clk_core);
    while (rpt_valid !== 1'b1 || report_type(rpt_data) != RPT_PEAK);
    ready_mode = READY_LOW;
    repeat (low_cycles) @(posedge clk_core);
    ready_mode = READY_HIGH;
    wait_done(number + searches, 4 * searches * PASSES * PASS_CHIPS, index);

    compared = 0;
    for (int i = first; i <= index; i++) begin
      if (report_type(log_data[i]) == RPT_PEAK) begin
        found.push_back(log_data[i]);
      end else if (report_type(log_data[i]) == RPT_DONE) begin
        found.push_back(log_data[i]);
        compared++;
        if (done_number(log_data[i]) != number + compared)
          fail($sformatf("DONE %016h of search %0d, but search %0d has not reported",
                         log_data[i], done_number(log_data[i]), number + compared));
        if (found.size() != reference.size())
          fail($sformatf("DONE %016h after %0d PEAK reports, the first search gave %0d",
                         log_data[i], found.size() - 1, reference.size() - 1));
        foreach (found[j]) begin
          wanted = reference[j];
          wanted[59:54] = search_user[number + compared];
          if (report_type(wanted) == RPT_DONE)
            wanted[15:0] = 16'(number + compared);
          if (found[j] !== wanted)
            fail($sformatf("report %016h of search %0d, the first search gave %016h",
                           found[j], number + compared, wanted));
        end
        found.delete();
      end
    end
    if (compared != searches)
      fail($sformatf("%0d of %0d repeated searches reported", compared, searches));
    resume_stream();
  endtask

  // Backpressure delays searches only, so the reports must not change. The streams of both
  // cases end before the writer could reach a window that is still to be read, however long
  // the stall. In the spread case rpt_ready stays low from the first PEAK report of user 34
  // until the profile of user 35 has been summed, so a second profile waits behind a
  // selection that is still reporting. In the last repeated run both combined-profile halves
  // stay busy so long that the third search's read-out is still waiting when the fourth search
  // is ready for its last pass, which must wait for it.
  task automatic run_backpressure();
    watchdog_limit = 1500000;
    command_gaps = 1'b1;
    stalled_case("order", 3000);
    stalled_case("spread", 20000);
    command_gaps = 1'b0;
    repeated_searches(5, 1, REPEAT_STALL);
    repeated_searches(5, 1, REPEAT_STALL + PASS_CHIPS / 2);
    repeated_searches(4, 4, LAST_PASS_STALL);
  endtask

  // Core reset alone while a search runs and a CONTEXT packet is cut short. The case's user
  // gets fingers in an earlier sample epoch, which the core reset must clear: the case would
  // otherwise see tracking slots. Reports of the searches before the reset are lost with it.
  task automatic run_core_reset();
    logic [5:0] user;
    logic [5:0] other_user;
    int index;
    watchdog_limit = 1500000;
    load_records("reset_after");
    user = used_user(0);
    other_user = free_user(0);
    power_on("");

    // Fingers for the case's user
    sample_pace = 1;
    send_context(user, random_state(), random_state(), 14'd0);
    send_search(user);
    wait_done(0, 3 * PASSES * PASS_CHIPS + 20000, index);
    if (done_status(log_data[index]) != ST_DONE || done_peaks(log_data[index]) == 0)
      fail($sformatf("DONE %016h: the search before the resets gave no finger", log_data[index]));

    // The case's stream from chip 0, in a new epoch
    @(negedge clk_sample);
    rst_sample_n = 1'b0;
    load_stream("reset_after");
    #(2.0 * sample_period);
    rst_sample_n = 1'b1;
    while (epoch_count == 0)
      @(posedge clk_core);

    // Searches of another user, the first one running when the core reset comes. The stream
    // is slowed so that the case later finds its window where it expects it.
    send_context(other_user, random_state(), random_state(), 14'd0);
    send_search(other_user);
    send_search(other_user);
    wait_chips(PASS_SPAN + 3);
    sample_pace = 8;
    repeat (700) @(posedge clk_core);

    // Reset between two payload words, with the next word offered
    send_word(header(OP_CONTEXT, {2'b00, other_user}));
    send_word(payload({6'd0, random_state()}));
    place_word(payload({6'd0, random_state()}));
    load_records("reset_after");
    start_case(0, 0);
    rst_core_n = 1'b0;
    #(2.0 * core_period);
    rst_core_n = 1'b1;

    // The controller restarts with the block: a header in the first cycle after the release
    place_word(header(OP_CONFIG, UNUSED_ADDRESS));
    offer_word();
    send_word(payload(31'h7fff_ffff));

    play_records();
    finish_case();
  endtask

  // A search sent during a long sample reset, after its epoch EVENT. The window must wait until
  // the reset ends, whatever the chip count says, and is then lost because the count restarts
  // at 0. A slice that judged the window from its count during the reset would retire the search
  // with status 1 at once.
  task automatic held_reset_search(input logic [5:0] user);
    int events;
    int first;
    int number;
    int index;

    send_config(8'h02, 31'(HELD_RESET_TIMEOUT));
    wait_quiet(200);
    events = epoch_count;
    @(negedge clk_sample);
    rst_sample_n = 1'b0;
    while (epoch_count == events)
      @(posedge clk_core);

    first = log_data.size();
    send_context(user, random_state(), random_state(), 14'(HELD_RESET_WINDOW));
    number = searches_decoded;
    send_search(user);
    repeat (HELD_RESET_CYCLES) begin
      @(posedge clk_core);
      if (log_data.size() != first)
        fail($sformatf("report %016h during the sample reset: every window must wait until the reset ends",
                       log_data[first]));
    end

    @(negedge clk_sample);
    rst_sample_n = 1'b1;
    wait_done(number, 1000, index);
    if (index != first)
      fail($sformatf("report %016h after the long sample reset, expected the DONE of search %0d",
                     log_data[first], number));
    expect_done(log_data[index], ST_LOST, 0,
                $sformatf("a search sent during the sample reset for window start %0d", HELD_RESET_WINDOW));
  endtask

  // Sample reset alone in mid-search. The searches of the old epoch are retired in order, the
  // running one and the queued ones with status 2; the exact split depends on timing.
  task automatic run_sample_reset();
    logic [5:0] users [3];
    longint unsigned present;
    int first;
    int index;
    int events;
    int retired;
    int event_index;
    int retired_index;
    bit after_retired;
    watchdog_limit = 1500000;
    load_records("reset_after");
    for (int i = 0; i < 3; i++)
      users[i] = free_user(i);
    power_on("");

    sample_pace = 1;
    for (int i = 0; i < 3; i++)
      send_context(users[i], random_state(), random_state(), 14'd0);
    for (int i = 0; i < 3; i++)
      send_search(users[i]);
    wait_chips(PASS_SPAN + 3);
    sample_pace = 4;
    present = cycle;
    while (cycle < present + longint'(PASSES * PASS_CHIPS / 2))
      @(posedge clk_core);

    first = log_data.size();
    @(negedge clk_sample);
    rst_sample_n = 1'b0;
    load_stream("reset_after");
    #(2.0 * sample_period);
    rst_sample_n = 1'b1;

    for (int number = 0; number < 3; number++)
      wait_done(number, 5000, index);
    repeat (50) @(posedge clk_core);

    events = 0;
    retired = 0;
    event_index = -1;
    retired_index = -1;
    after_retired = 1'b0;
    for (int i = first; i < log_data.size(); i++) begin
      case (report_type(log_data[i]))
        RPT_EVENT: begin
          if (log_data[i][59:56] != 4'd1)
            fail($sformatf("EVENT %016h after the sample reset is not an epoch change", log_data[i]));
          events++;
          event_index = i;
        end
        RPT_DONE: begin
          if (done_status(log_data[i]) == ST_EPOCH) begin
            retired++;
            after_retired = 1'b1;
            if (retired_index < 0)
              retired_index = i;
          end else if (done_status(log_data[i]) == ST_DONE) begin
            if (after_retired)
              fail("a search completed after an earlier one was retired");
          end else begin
            fail($sformatf("DONE %016h after the sample reset has status %0d", log_data[i], done_status(log_data[i])));
          end
        end
        RPT_TRACK:
          fail($sformatf("TRACK %016h with no finger to track", log_data[i]));
        default: ;
      endcase
    end
    if (events != 1)
      fail($sformatf("%0d epoch EVENT reports after one sample reset", events));
    if (retired == 0)
      fail("no search was retired by the sample reset");
    if (event_index > retired_index)
      fail("a search was retired before the epoch EVENT report");
    check_searches_retired();

    // Contexts of the old epoch are gone
    send_search(users[0]);
    wait_done(3, 2000, index);
    if (done_status(log_data[index]) != ST_NO_CONTEXT)
      fail($sformatf("DONE %016h: a search on a context of the old epoch was not refused", log_data[index]));

    load_records("reset_after");
    start_case(4, 0);
    play_records();
    finish_case();

    // Search held through a long sample reset
    held_reset_search(free_user(3));
    check_searches_retired();
  endtask

  // Both resets from a random state, swept across the chip-count transfer. Reports in flight
  // are timing dependent, so only the port rules and the report checks apply until the case.
  task automatic run_both_resets();
    watchdog_limit = 1500000;
    power_on("");
    traffic_on = 1'b1;
    abort_words = 1'b0;
    ready_mode = READY_RANDOM;
    command_gaps = 1'b1;
    fork
      random_traffic();
    join_none

    for (int place = 0; place < 8; place++) begin
      repeat ($urandom_range(1500, 3000)) @(posedge clk_core);
      if (place < 7) begin
        placed_resets(place, "", 1'b0);
      end else begin
        traffic_on = 1'b0;
        abort_words = 1'b1;
        wait (traffic_idle);
        abort_words = 1'b0;
        ready_mode = READY_HIGH;
        command_gaps = 1'b0;
        sample_pace = 4;
        placed_resets(place, "reset_after", 1'b1);
      end
    end

    send_word(payload(31'h7fff_ffff));
    play_records();
    finish_case();
  endtask

  // One search over a stopped stream, with its window start the given number of chips behind
  // the chip count. The window start is congruent to offset modulo 4.
  task automatic edge_search(input logic [5:0] user, input int distance, input int offset,
                             output logic [63:0] done);
    int count;
    int number;
    int index;
    count = chips() + 40;
    count += (distance + offset - count) & 3;
    stop_stream(count);
    send_context(user, random_state(), random_state(), 14'(count - distance));
    number = searches_decoded;
    send_search(user);
    wait_done(number, PASSES * (PASS_CHIPS + EDGE_TIMEOUT) + 2000, index);
    done = log_data[index];
    resume_stream();
  endtask

  task automatic expect_done(input logic [63:0] done, input logic [3:0] status, input int passes,
                             input string what);
    if (done_status(done) != status || done_passes(done) != passes)
      fail($sformatf("DONE %016h: %s must end with status %0d after %0d passes", done, what, status, passes));
  endtask

  // A window overwritten before its search, and a stopped antenna that never fills one
  task automatic run_windows();
    logic [5:0] lost_user;
    logic [5:0] stopped_user;
    logic [5:0] edge_user;
    logic [63:0] done;
    int number;
    int index;
    int stopped_chips;
    longint unsigned issued;
    watchdog_limit = 1500000;
    run_case("window_late");
    lost_user = free_user(0);
    stopped_user = free_user(1);
    edge_user = free_user(2);
    stream_free = 1'b1;

    sample_pace = 1;
    // Just beyond the lost distance, allowing for the lag of the design's chip count
    wait_chips(1300);
    send_context(lost_user, random_state(), random_state(), window_behind(LOST_DISTANCE + 12));
    number = searches_decoded;
    send_search(lost_user);
    wait_done(number, 600, index);
    if (done_status(log_data[index]) != ST_LOST || done_passes(log_data[index]) != 0)
      fail($sformatf("DONE %016h: a search on an overwritten window must end with status 1", log_data[index]));

    // Each edge of the window check, with the stream stopped so that the chip count is exact.
    // A search whose first pass is just present runs that pass, and its second pass, which
    // starts WORDS_PER_PASS chips later, times out. The two window offsets end the count on
    // each value of its two low bits.
    send_config(8'h02, 31'(EDGE_TIMEOUT));
    for (int offset = 0; offset < 4; offset += 2) begin
      edge_search(edge_user, PASS_SPAN - 1, offset, done);
      expect_done(done, ST_TIMEOUT, 0, "a window one chip short");
      edge_search(edge_user, PASS_SPAN, offset, done);
      expect_done(done, ST_TIMEOUT, 1, "a window just present");
    end
    edge_search(edge_user, LOST_DISTANCE, 0, done);
    expect_done(done, ST_LOST, 0, "a window just lost");
    edge_search(edge_user, LOST_DISTANCE - 1, 0, done);
    expect_done(done, ST_DONE, PASSES, "a window one chip short of lost");

    send_config(8'h02, 31'd1500);
    sample_pace = 2;
    @(negedge clk_sample);
    antenna_on = 4'b1011;
    stopped_chips = samples_sent / 2;
    wait_chips(stopped_chips + 500);
    send_context(stopped_user, random_state(), random_state(), 14'(stopped_chips - 100) & 14'h3ffe);
    number = searches_decoded;
    send_search(stopped_user);
    wait_done(number, 2500, index);
    issued = search_cycle[number];
    if (done_status(log_data[index]) != ST_TIMEOUT || done_passes(log_data[index]) != 0)
      fail($sformatf("DONE %016h: a search held by a stopped antenna must end with status 3", log_data[index]));
    if (log_cycle[index] < issued + 1500 || log_cycle[index] > issued + 1600)
      fail($sformatf("search held by a stopped antenna timed out %0d cycles after its packet, WAIT_TIMEOUT is 1500",
                     log_cycle[index] - issued));
    antenna_on = 4'hf;
    wait_quiet(500);
    check_searches_retired();
  endtask

  // A search's assignment lands while a tracking slot of the same user is in flight: that
  // slot's result is dropped with status 5, and the next result of the entry starts from the
  // new assignment. The moment of assignment is not visible at the ports, so CONTEXT writes
  // keep the user's tracking slots running back to back until the search reports DONE.
  task automatic run_collision();
    logic [5:0] user;
    logic [24:0] x;
    logic [24:0] y;
    int index;
    int first;
    int assigned_bins [4];
    int found;
    int collisions;
    int next;
    watchdog_limit = 1000000;
    user = 6'd5;
    x = random_state();
    y = random_state();
    power_on("");
    sample_pace = 1;
    wait_chips(PASS_SPAN + 40);
    sample_pace = 4;

    // Fingers from a first search
    send_context(user, x, y, window_behind(PASS_SPAN + 13));
    send_search(user);
    wait_done(0, 3 * PASSES * PASS_CHIPS + 10000, index);
    if (done_status(log_data[index]) != ST_DONE || done_peaks(log_data[index]) < 4)
      fail($sformatf("DONE %016h: the first search must give four fingers", log_data[index]));
    first = index + 1;

    // Second search with tracking slots around its assignment
    send_context(user, x, y, window_behind(PASS_SPAN + 33));
    send_search(user);
    while (!done_seen.exists(1)) begin
      repeat (500) @(posedge clk_core);
      if (!done_seen.exists(1))
        send_context(user, x, y, window_behind(650));
    end
    wait_done(1, 10, index);
    if (done_status(log_data[index]) != ST_DONE || done_peaks(log_data[index]) < 4)
      fail($sformatf("DONE %016h: the second search must give four fingers", log_data[index]));
    found = 0;
    for (int i = first; i < index; i++) begin
      if (report_type(log_data[i]) == RPT_PEAK && int'(log_data[i][53:50]) < 4) begin
        assigned_bins[int'(log_data[i][53:50])] = int'(log_data[i][47:40]);
        found++;
      end
    end
    if (found != 4)
      fail("the PEAK reports of the second search were not found");

    // One more slot per entry shows what the table holds
    wait_quiet(2000);
    send_context(user, x, y, window_behind(650));
    wait_quiet(2000);

    collisions = 0;
    for (int i = first; i < log_data.size(); i++) begin
      if (report_type(log_data[i]) == RPT_TRACK && track_status(log_data[i]) == ST_DROPPED) begin
        if (report_user(log_data[i]) != user)
          fail($sformatf("TRACK %016h dropped for a user that was not searched", log_data[i]));
        collisions++;
        next = -1;
        for (int j = i + 1; j < log_data.size() && next < 0; j++) begin
          if (report_type(log_data[j]) == RPT_TRACK && report_user(log_data[j]) == user &&
              track_finger(log_data[j]) == track_finger(log_data[i]) && track_status(log_data[j]) == ST_DONE)
            next = j;
        end
        if (next < 0)
          fail($sformatf("no tracking result followed the dropped one of finger %0d", track_finger(log_data[i])));
        if (track_position(log_data[next]) != 2 * assigned_bins[track_finger(log_data[i])] ||
            track_accumulator(log_data[next]) > 1 || track_accumulator(log_data[next]) < -1 ||
            track_move(log_data[next]) != 2'd0)
          fail($sformatf("TRACK %016h: finger %0d does not hold the assignment at position %0d",
                         log_data[next], track_finger(log_data[i]), 2 * assigned_bins[track_finger(log_data[i])]));
      end
    end
    if (collisions == 0)
      fail("no tracking result was dropped by the reassignment");
    $display("%0d tracking results dropped by the reassignment", collisions);
    check_searches_retired();
  endtask

  // Sample resets placed across the start of a tracking slot, two core cycles apart from one
  // trial to the next. The slot's window lies far ahead in either epoch, so the slot can only
  // wait, and the epoch change must drop it without a report wherever it has got to. The
  // fingers stay in the table across the resets, so one search serves every trial.
  task automatic run_track_epoch();
    logic [5:0] user;
    int index;
    int events;
    int mark;
    int tracked;
    watchdog_limit = 1000000;
    user = 6'd13;
    power_on("");
    sample_pace = 1;
    wait_chips(PASS_SPAN + 40);
    sample_pace = 4;

    send_context(user, random_state(), random_state(), window_behind(PASS_SPAN + 13));
    send_search(user);
    wait_done(0, 3 * PASSES * PASS_CHIPS + 10000, index);
    if (done_status(log_data[index]) != ST_DONE || done_peaks(log_data[index]) < 4)
      fail($sformatf("DONE %016h: the search must give four fingers", log_data[index]));
    wait_quiet(500);
    send_config(8'h02, 31'(EPOCH_TIMEOUT));

    for (int offset = 0; offset < EPOCH_OFFSETS; offset += 2) begin
      mark = log_data.size();
      events = epoch_count;
      send_context(user, random_state(), random_state(), window_behind(-6000));  // 6,000 chips ahead
      repeat (offset) @(negedge clk_core);
      rst_sample_n = 1'b0;
      #(2.0 * sample_period);
      rst_sample_n = 1'b1;
      while (epoch_count == events)
        @(posedge clk_core);
      repeat (EPOCH_TIMEOUT + 300) @(posedge clk_core);
      for (int i = mark; i < log_data.size(); i++) begin
        if (report_type(log_data[i]) == RPT_TRACK)
          fail($sformatf("TRACK %016h from a slot that the sample reset at offset %0d must have dropped",
                         log_data[i], offset));
      end
    end

    // With a window that is present, every finger reports again
    sample_pace = 1;
    wait_chips(600);
    mark = log_data.size();
    send_context(user, random_state(), random_state(), window_behind(400));
    tracked = 0;
    for (int wait_cycles = 0; tracked < 4 && wait_cycles < 5000; wait_cycles++) begin
      @(posedge clk_core);
      tracked = 0;
      for (int i = mark; i < log_data.size(); i++)
        tracked += (report_type(log_data[i]) == RPT_TRACK && track_status(log_data[i]) == ST_DONE);
    end
    if (tracked != 4)
      fail($sformatf("%0d tracking results after the last context, expected 4", tracked));
    wait_quiet(500);
    check_searches_retired();
  endtask

  function automatic logic [63:0] done_report(input logic [5:0] user, input logic [3:0] status,
                                              input int passes, input int number);
    return {RPT_DONE, user, status, 5'd0, 4'(passes), 25'd0, 16'(number)};
  endfunction

  // TRACK reports of a user from a log index on, of any status or of status 0 only
  function automatic int track_reports(input int first, input logic [5:0] user, input bit done_only);
    int count;
    count = 0;
    for (int i = first; i < log_data.size(); i++) begin
      if (report_type(log_data[i]) == RPT_TRACK && report_user(log_data[i]) == user &&
          (!done_only || track_status(log_data[i]) == ST_DONE))
        count++;
    end
    return count;
  endfunction

  // Both resets, a search of user 0 over a stream stopped at LAST_PASS_COUNT with a search of
  // user 1 queued behind it, and a sample reset the given number of cycles from the start of
  // the last pass of user 0. Samples come back, one per sample cycle, the given number of core
  // cycles after the release. The epoch change must retire both searches, user 0 with every
  // pass run and no PEAK report.
  task automatic last_pass_reset(input int into_pass, input int held_cycles);
    logic [63:0] wanted [3];
    logic [63:0] found;
    longint unsigned reset_cycle;
    int offset;
    int first;
    int index;
    power_on("");
    sample_pace = 1;
    stop_stream(LAST_PASS_COUNT);

    first = log_data.size();
    send_context(6'd0, random_state(), random_state(), 14'(LAST_PASS_WINDOW));
    send_context(6'd1, random_state(), random_state(), 14'(LAST_PASS_WINDOW + 64));
    send_search(6'd0);
    send_search(6'd1);
    offset = FIRST_PASS_DELAY + (PASSES - 1) * PASS_CHIPS + into_pass;
    reset_cycle = search_cycle[0] + longint'(offset);
    while (cycle < reset_cycle)
      @(posedge clk_core);
    if (log_data.size() != first)
      fail($sformatf("report %016h before the sample reset", log_data[first]));

    // Sample reset just over its minimum length
    @(negedge clk_core);
    sample_limit = (held_cycles > 0) ? 0 : SAMPLES_UNLIMITED;
    rst_sample_n = 1'b0;
    #(2.0 * sample_period + 0.1);
    rst_sample_n = 1'b1;
    if (held_cycles > 0) begin
      repeat (held_cycles) @(posedge clk_core);
      resume_stream();
    end

    wait_done(0, 2 * PASSES * PASS_CHIPS, index);
    if (log_data[index] !== done_report(6'd0, ST_EPOCH, PASSES, 0))
      fail($sformatf("DONE %016h: a sample reset %0d cycles from the start of the last pass must retire the search with status 2 after %0d passes",
                     log_data[index], into_pass, PASSES));
    wait_done(1, 2 * PASSES * PASS_CHIPS, index);
    wait_quiet(500);

    // The slices take each pass of user 1 while the pass before it runs, so the passes of user 1
    // that count as run depend on the placement
    wanted[0] = {RPT_EVENT, 4'd1, 4'd1, 52'd0};
    wanted[1] = done_report(6'd0, ST_EPOCH, PASSES, 0);
    wanted[2] = done_report(6'd1, ST_EPOCH, 0, 1);
    for (int i = 0; i < 3; i++) begin
      if (first + i >= log_data.size()) begin
        fail($sformatf("%0d reports after the sample reset, expected the EVENT and two DONE reports",
                       log_data.size() - first));
      end else begin
        found = log_data[first + i];
        if (i == 2 && done_passes(found) < PASSES)
          found[44:41] = '0;
        if (found !== wanted[i])
          fail($sformatf("report %016h after the sample reset, expected %016h", log_data[first + i], wanted[i]));
      end
    end
    if (log_data.size() != first + 3)
      fail($sformatf("report %016h after the two DONE reports of the retired searches", log_data[first + 3]));
  endtask

  // Three searches back to back and a fourth queued, with rpt_ready low from the first PEAK
  // report. With DET_THRESHOLD at 0 every search has 16 peaks, more than the report queue
  // holds, so the selection of search 0 stops, the record of search 1 waits behind it, and the
  // read-out of search 2 cannot be issued once its last pass has started. A sample reset after
  // that pass has run must retire search 2 with status 2 and every pass, right after the EVENT
  // and before search 3, while searches 0 and 1 complete once rpt_ready rises.
  task automatic held_readout_reset();
    logic [5:0] users [4];
    logic [63:0] wanted [3];
    logic [63:0] found [$];
    longint unsigned reset_cycle;
    int done_index [4];
    int first;
    users = '{6'd20, 6'd21, 6'd22, 6'd23};
    power_on("");
    sample_pace = 1;
    // Every pass of a window 700 chips behind the stopped count is present
    stop_stream(800);

    first = log_data.size();
    for (int i = 0; i < 4; i++)
      send_context(users[i], random_state(), random_state(), window_behind(700));
    for (int i = 0; i < 4; i++)
      send_search(users[i]);
    do
      @(negedge clk_core);
    while (rpt_valid !== 1'b1 || report_type(rpt_data) != RPT_PEAK);
    ready_mode = READY_LOW;

    // Reset a hundred cycles after the last pass of search 2 has run
    reset_cycle = search_cycle[0] + longint'(FIRST_PASS_DELAY + 3 * PASSES * PASS_CHIPS + 100);
    while (cycle < reset_cycle)
      @(posedge clk_core);
    @(negedge clk_core);
    rst_sample_n = 1'b0;
    #(2.0 * sample_period + 0.1);
    rst_sample_n = 1'b1;

    // Reports held until the epoch change has reached the scheduler
    repeat (300) @(posedge clk_core);
    ready_mode = READY_HIGH;

    for (int number = 0; number < 4; number++)
      wait_done(number, 4 * PASSES * PASS_CHIPS, done_index[number]);
    wait_quiet(500);

    // Searches 0 and 1 complete with every peak
    for (int number = 0; number < 2; number++) begin
      if (log_data[done_index[number]][63:41] !== {RPT_DONE, users[number], ST_DONE, 5'd16, 4'(PASSES)})
        fail($sformatf("DONE %016h: search %0d, read out before the sample reset, must complete with 16 peaks",
                       log_data[done_index[number]], number));
    end

    // Reports of the epoch change in order. The PEAK and DONE reports of searches 0 and 1 come
    // from another source and may fall anywhere among them, so they are left out.
    for (int i = first; i < log_data.size(); i++) begin
      if (report_type(log_data[i]) == RPT_PEAK && report_user(log_data[i]) == users[2])
        fail($sformatf("PEAK %016h of search 2, whose read-out had not been issued", log_data[i]));
      if (!(report_type(log_data[i]) inside {RPT_PEAK, RPT_DONE}) ||
          (report_type(log_data[i]) == RPT_DONE && done_number(log_data[i]) >= 2))
        found.push_back(log_data[i]);
    end
    wanted[0] = {RPT_EVENT, 4'd1, 4'd1, 52'd0};
    wanted[1] = done_report(users[2], ST_EPOCH, PASSES, 2);
    wanted[2] = done_report(users[3], ST_EPOCH, 0, 3);
    if (found.size() != 3) begin
      fail($sformatf("%0d reports besides those of searches 0 and 1, expected the EVENT and two DONE reports",
                     found.size()));
    end else begin
      // Search 3 has started one pass or two by the reset, depending on the phase
      if (found[2][44:41] < 4'(PASSES))
        found[2][44:41] = '0;
      for (int i = 0; i < 3; i++) begin
        if (found[i] !== wanted[i])
          fail($sformatf("report %016h after the sample reset, expected %016h", found[i], wanted[i]));
      end
    end

    // Fingers of search 1 and none of search 2
    resume_stream();
    wait_chips(600);
    first = log_data.size();
    send_context(users[1], random_state(), random_state(), window_behind(400));
    send_context(users[2], random_state(), random_state(), window_behind(400));
    wait_quiet(2000);
    if (track_reports(first, users[1], 1'b1) != 4)
      fail($sformatf("%0d tracking results of search 1 after the context of the new epoch, expected 4",
                     track_reports(first, users[1], 1'b1)));
    if (track_reports(first, users[2], 1'b0) != 0)
      fail($sformatf("%0d TRACK reports of user %0d: the retired search 2 assigned fingers",
                     track_reports(first, users[2], 1'b0), users[2]));
  endtask

  // Sample resets in the last pass of a search with the next epoch's writer behind it at once,
  // just after the last pass with the samples held off, before the last pass runs but after
  // the slices have taken it, and after the last pass of a search whose read-out waits behind
  // held reports. No finger may come from a retired search, which a context of the new epoch
  // shows: it would give each of the user's fingers a tracking slot.
  task automatic run_epoch_last_pass();
    int first;
    int index;
    watchdog_limit = 400000;
    last_pass_reset(40, 0);

    // No tracking slot for user 0
    wait_chips(600);
    first = log_data.size();
    send_context(6'd0, random_state(), random_state(), window_behind(400));
    wait_quiet(2000);
    if (track_reports(first, 6'd0, 1'b0) != 0)
      fail($sformatf("%0d TRACK reports of user 0: the retired search assigned fingers",
                     track_reports(first, 6'd0, 1'b0)));

    // A search of the new epoch does assign fingers, and the same context write tracks them
    sample_pace = 4;
    send_context(6'd0, random_state(), random_state(), window_behind(PASS_SPAN + 13));
    send_search(6'd0);
    wait_done(2, 3 * PASSES * PASS_CHIPS, index);
    if (done_status(log_data[index]) != ST_DONE || done_peaks(log_data[index]) < 4)
      fail($sformatf("DONE %016h: the search of the new epoch must give four fingers", log_data[index]));
    wait_quiet(500);
    first = log_data.size();
    send_context(6'd0, random_state(), random_state(), window_behind(400));
    wait_quiet(2000);
    if (track_reports(first, 6'd0, 1'b1) != 4)
      fail($sformatf("%0d tracking results after the context of the new epoch, expected 4",
                     track_reports(first, 6'd0, 1'b1)));

    last_pass_reset(520, 600);
    last_pass_reset(-300, 0);
    held_readout_reset();
    check_searches_retired();
  endtask

  // A search of the current epoch once its window is present
  task automatic epoch_search(input logic [5:0] user, input string what);
    int number;
    int index;
    sample_pace = 1;
    wait_chips(PASS_SPAN + 60);
    sample_pace = 4;
    // The scheduler offers each pass a pass ahead, and its wait counts from then
    send_context(user, random_state(), random_state(), window_behind(PASS_SPAN + 40));
    number = searches_decoded;
    send_search(user);
    wait_done(number, 3 * PASSES * PASS_CHIPS, index);
    expect_done(log_data[index], ST_DONE, PASSES, what);
  endtask

  // A core reset alone, then a sample reset that reaches the early slices SPLIT_SKEW before the
  // first edge at which their running-flag synchronizers sample after the core reset, and the
  // other slices SPLIT_SKEW after it. The early slices never see the flag high, so only the
  // others count an epoch.
  task automatic split_resets(input logic [3:0] early);
    if (skew_present !== 1'b1)
      fail("the bench was built without tb/mps_reset_skew.sv");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    #(2.0 * core_period);
    rst_core_n = 1'b1;

    // Two edges in the top's synchronizer and one in the slices' release registers
    repeat (3) @(posedge clk_core);
    #(core_period - SPLIT_SKEW);
    early_slices = early;
    #(2.0 * SPLIT_SKEW);
    rst_sample_n = 1'b0;
    #(2.0 * sample_period);
    early_slices = 4'h0;
    rst_sample_n = 1'b1;

    repeat (100) @(posedge clk_core);
    for (int a = 0; a < 4; a++) begin
      if (slice_epochs[4*a +: 4] != (early[a] ? 4'd0 : 4'd1))
        fail($sformatf("slice epoch counts %04h after the split sample reset: the reset missed its edge",
                       slice_epochs));
    end
  endtask

  // Sample resets that the slices see on either side of one core edge, slice 1 early and then
  // slice 0 early, each after a core reset alone in mid-traffic. Whether the block counts the
  // split reset depends on which slice is early, but the search after it must complete, and a
  // later sample reset of normal timing must be counted exactly once.
  task automatic run_epoch_split();
    int first;
    int events;
    watchdog_limit = 300000;
    power_on("");
    sample_pace = 1;
    wait_chips(200);

    split_resets(4'b0010);
    send_config(8'h02, 31'(EPOCH_TIMEOUT));
    epoch_search(6'd3, "a search after a sample reset with slice 1 early");

    split_resets(4'b0001);
    send_config(8'h02, 31'(EPOCH_TIMEOUT));
    epoch_search(6'd3, "a search after a sample reset with slice 0 early");

    // Sample reset of normal timing
    wait_quiet(200);
    first = log_data.size();
    events = epoch_count;
    @(negedge clk_sample);
    rst_sample_n = 1'b0;
    #(2.0 * sample_period);
    rst_sample_n = 1'b1;
    repeat (300) @(posedge clk_core);
    if (log_data.size() != first + 1 || log_data[first] !== {RPT_EVENT, 4'd1, 4'((events + 1) % 16), 52'd0})
      fail($sformatf("%0d reports after a sample reset in epoch %0d, expected one EVENT of epoch %0d",
                     log_data.size() - first, events, (events + 1) % 16));
    epoch_search(6'd3, "a search after a sample reset of normal timing");
    check_searches_retired();
  endtask

  // Main

  initial begin
    string test;
    int seed;

    finished = 1'b0;
    cycle = 0;
    watchdog_limit = 2000000;
    rst_core_n = 1'b1;
    rst_sample_n = 1'b1;
    cmd_valid = 1'b0;
    cmd_data = '0;
    rpt_ready = 1'b1;
    smp_valid = 4'h0;
    smp_i = '0;
    smp_q = '0;
    stream_lines = 0;
    stream_free = 1'b0;
    samples_sent = 0;
    sample_pace = 4;
    sample_limit = SAMPLES_UNLIMITED;
    pace_count = 0;
    release_edges = 0;
    antenna_on = 4'hf;
    early_slices = 4'h0;
    command_gaps = 1'b0;
    abort_words = 1'b0;
    words_accepted = 0;
    offer_mark = 0;
    waiting_on_design = 0;
    ready_mode = READY_HIGH;
    core_release_edges = 0;
    reset_edges = 0;
    reset_acted = 1'b0;
    holding = 1'b0;
    held_data = '0;
    stall_cycles = 0;
    reset_fresh = 1'b1;
    fresh_events = 0;
    last_report_cycle = 0;
    packet_open = 1'b0;
    packet_opcode = '0;
    payload_count = 0;
    searches_decoded = 0;
    done_count = 0;
    epoch_count = 0;
    peak_count = 0;
    peak_user = '0;
    case_active = 1'b0;
    case_reports = 0;
    search_offset = 0;
    event_allowance = 0;
    traffic_on = 1'b0;
    traffic_idle = 1'b1;
    config_stale = 1'b0;
    stretch_done = 1'b0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases/";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // The first assertion is an edge, so asynchronous resets act at once
    #0.5;
    rst_core_n = 1'b0;
    rst_sample_n = 1'b0;

    if (test == "workload")
      run_workload();
    else if (test == "track")
      run_track();
    else if (test == "blocked")
      run_blocked();
    else if (test == "cases")
      run_cases();
    else if (test == "backpressure")
      run_backpressure();
    else if (test == "core_reset")
      run_core_reset();
    else if (test == "sample_reset")
      run_sample_reset();
    else if (test == "both_resets")
      run_both_resets();
    else if (test == "windows")
      run_windows();
    else if (test == "collision")
      run_collision();
    else if (test == "track_epoch")
      run_track_epoch();
    else if (test == "epoch_last_pass")
      run_epoch_last_pass();
    else if (test == "epoch_split")
      run_epoch_split();
    else
      fail({"unknown run ", test});

    pass();
  end

endmodule
