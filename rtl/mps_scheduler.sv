// Slot scheduler: starts search passes and tracking slots on the four slices in lockstep
// We keep one next slot. It is presented on the ctl_ outputs, held for six cycles until the slices' window
// answers have settled, and then started on all four slices in the same cycle once every slice reports the
// window present and is ready, or retired when a window is lost or the wait times out. Passes of the oldest
// search have priority, and after each pass one permitted tracking slot may go first, chosen round robin
// over the 256 tracking permissions. The scheduler also keeps the block's sample epoch, which is slice 0's
// count alone, and issues the profile read-out of every search whose last pass has started. A search whose
// read-out has not begun when the epoch changes is retired here with DONE status 2.
module mps_scheduler
  import mps_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // slice status, slice a in the a-th field
  input  logic [3:0]  sts_ready,
  input  logic [7:0]  sts_window,
  input  logic [3:0]  sts_epoch,   // slice 0's count only

  // slice control, common to the four slices
  output logic        ctl_start,
  output logic        ctl_track,
  output logic        ctl_last,
  output logic        ctl_half,
  output logic [3:0]  ctl_pass,
  output logic [13:0] ctl_chip,
  output logic        ctl_odd,
  output logic [24:0] ctl_xstate,
  output logic [24:0] ctl_ystate,
  output logic        ctl_readout,
  output logic        ctl_readout_half,

  // search queue head
  input  logic        sq_valid,
  input  logic [5:0]  sq_user,
  input  logic [63:0] sq_context,
  input  logic [15:0] sq_number,
  input  logic [3:0]  sq_epoch,
  output logic        sq_pop,

  // contexts
  output logic        ctx_req,
  output logic [5:0]  ctx_user,
  input  logic        ctx_ack,
  input  logic [63:0] ctx_data,
  input  logic        ctxw_valid,
  input  logic [5:0]  ctxw_user,

  input  logic [19:0] cfg_wait_timeout,

  // sample epoch
  output logic [3:0]  epoch,
  output logic        epoch_change,

  // profile read-out
  output logic        rd_start,
  output logic [5:0]  rd_user,
  output logic [15:0] rd_number,
  output logic [3:0]  rd_passes,
  input  logic        rd_free,
  input  logic        rd_done,
  input  logic        rd_begun,
  output logic        rd_lost,

  // finger lookup
  output logic        fq_req,
  output logic [7:0]  fq_entry,
  input  logic        fq_ack,
  input  logic        fq_valid,
  input  logic [9:0]  fq_pos,

  // tracking slots
  output logic        trk_start,
  output logic [7:0]  trk_entry,
  output logic [9:0]  trk_pos,
  input  logic        trk_free,
  input  logic        asg_valid,
  input  logic [5:0]  asg_user,

  // reports
  output logic        sch_rpt_valid,
  output logic [63:0] sch_rpt_data,
  input  logic        sch_rpt_ready,
  input  logic [3:0]  rpt_room
);

  localparam int ENTRIES = 256;
  localparam int GROUPS = 16;
  localparam logic [2:0] HOLD_CYCLES = 3'd6;
  localparam logic [7:0] TURN_LIMIT = 8'd255;
  localparam logic [3:0] LAST_PASS = 4'(PASSES - 1);

  // slice status registers
  logic [3:0]  status_ready;
  logic [7:0]  status_window;
  logic [3:0]  status_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ready <= '0;
      status_window <= '0;
      status_epoch <= '0;
    end else begin
      status_ready <= sts_ready;
      status_window <= sts_window;
      status_epoch <= sts_epoch;
    end
  end

  logic ready_all;
  logic present_all;
  logic lost_any;

  // The four window answers come from four synchronized copies of one chip count and running flag.
  // They follow the same sample-domain values and differ for a cycle at most, and a slot waits for
  // all four present, so a difference only delays a start.
  always_comb begin
    present_all = 1'b1;
    lost_any = 1'b0;
    for (int a = 0; a < 4; a++) begin
      present_all = present_all & (status_window[2*a +: 2] == 2'd1);
      lost_any = lost_any | (status_window[2*a +: 2] == 2'd2);
    end
  end

  // The slices run in lockstep, so their ready flags agree. A start waits for all four in any case.
  assign ready_all = &status_ready;

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && status_ready != 4'h0 && status_ready != 4'hF)
      $error("slices disagree on sts_ready: %b", status_ready);
  end
`endif

  // Sample epoch: slice 0's count is the block's. The other slices count the same resets through
  // synchronizers of their own, which can resolve a reset near a core reset's release or a short
  // running pulse differently, so their counts are not read.
  logic [3:0] epoch_reported;
  logic       event_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= '0;
      epoch_change <= 1'b0;
    end else begin
      epoch <= status_epoch;
      epoch_change <= status_epoch != epoch;
    end
  end

  assign event_due = epoch_reported != epoch;

  // slot engine state
  typedef enum logic [2:0] {
    SLOT_IDLE,
    SLOT_LOOKUP,
    SLOT_CONTEXT,
    SLOT_PRESENT,
    SLOT_WAIT
  } slot_state_t;

  slot_state_t slot_state;
  logic        slot_track;
  logic [2:0]  hold_count;
  logic [19:0] wait_count;
  logic [7:0]  track_entry;
  logic [9:0]  track_pos;
  logic        track_drop;
  logic [3:0]  pass_count;
  logic [1:0]  half_busy;
  logic        next_half;
  logic        search_half;
  logic        readout_valid;
  logic        readout_half;
  logic        readout_busy;
  logic        readout_busy_half;
  logic        stream_open;
  logic        lost_due;
  logic        track_turn;
  logic [7:0]  turn_timer;
  logic [1:0]  track_guard;

  // tracking permissions and candidate
  logic [ENTRIES-1:0] permit;
  logic [7:0]         last_served;
  logic               candidate_valid;
  logic [7:0]         candidate;
  logic               permit_event;
  logic [1:0]         recent_permit_event;
  logic               candidate_trusted;

  // search queue head
  logic [24:0] head_x;
  logic [24:0] head_y;
  logic [13:0] head_window;
  logic        head_present;
  logic        head_stale;
  logic        pass_ready;
  logic        report_free;
  logic        track_ready;
  logic        turn_open;

  assign head_x = sq_context[24:0];
  assign head_y = sq_context[49:25];
  assign head_window = sq_context[63:50];

  // The head is not looked at in the cycle of its pop, because the decoder advances one cycle later.
  assign head_present = sq_valid & ~sq_pop;
  assign head_stale = head_present & (sq_epoch != epoch);
  // A last pass waits while the search before it has not begun its read-out or is still to be
  // reported lost, so that rd_user and rd_number name that search until then.
  assign pass_ready = head_present & ~head_stale &
                      ((pass_count != 4'd0) | ~half_busy[next_half]) &
                      ((pass_count != LAST_PASS) | ~(readout_valid | stream_open | lost_due));

  assign report_free = ~sch_rpt_valid & ~event_due & ~lost_due;

  // The result path lowers trk_free one cycle after trk_start, so it is ignored for three cycles.
  assign candidate_trusted = ~recent_permit_event[0] & ~recent_permit_event[1];
  assign track_ready = candidate_valid & candidate_trusted & trk_free & (rpt_room >= 4'd2) &
                       (track_guard == 2'd0) & ~asg_valid & ~epoch_change;

  // An entry found empty does not use up the tracking turn after a pass. The turn closes 255 cycles
  // after the pass start, so lookups of empty entries can never delay the next pass.
  assign turn_open = track_turn & (turn_timer != TURN_LIMIT);

  // decisions in the idle state
  logic idle;
  logic retire_stale;
  logic take_pass;
  logic take_track;

  assign idle = slot_state == SLOT_IDLE;
  assign retire_stale = idle & head_stale & report_free;
  assign take_pass = idle & pass_ready & (~turn_open | (candidate_trusted & ~track_ready));
  assign take_track = idle & ~head_stale & track_ready & (turn_open | ~pass_ready);

  // tracking preparation
  logic asg_hit;
  logic track_cancel;
  logic lookup_done;
  logic lookup_keep;
  logic context_done;

  assign asg_hit = asg_valid & (asg_user == track_entry[7:2]);
  assign track_cancel = asg_hit | epoch_change;
  assign lookup_done = (slot_state == SLOT_LOOKUP) & fq_ack;
  assign lookup_keep = lookup_done & fq_valid & ~track_drop & ~track_cancel;
  assign context_done = (slot_state == SLOT_CONTEXT) & ctx_ack;

  // presented slot
  logic abort;
  logic waiting;
  logic timed_out;
  logic start_pass;
  logic start_track;
  logic retire_pass;
  logic retire_track;
  logic [3:0] retire_status;

  assign abort = ((slot_state == SLOT_PRESENT) || (slot_state == SLOT_WAIT)) &
                 (slot_track ? track_cancel : ~head_present | head_stale);
  assign waiting = ~present_all;
  assign timed_out = wait_count >= cfg_wait_timeout;
  assign retire_status = lost_any ? ST_LOST : ST_TIMEOUT;

  always_comb begin
    start_pass = 1'b0;
    start_track = 1'b0;
    retire_pass = 1'b0;
    retire_track = 1'b0;
    if (slot_state == SLOT_WAIT && !abort) begin
      if (lost_any || (waiting && timed_out)) begin
        retire_pass = ~slot_track & report_free;
        retire_track = slot_track & report_free;
      end else if (!waiting && ready_all) begin
        start_pass = ~slot_track;
        start_track = slot_track & trk_free & (rpt_room >= 4'd2);
      end
    end
  end

  // tracking slot position: s = floor(q/2) - 1, first chip W + floor(s/2), odd when s is odd
  logic [13:0] track_chip;
  logic        track_odd;

  assign track_odd = ~track_pos[1];
  assign track_chip = ctx_data[63:50] + {6'd0, track_pos[9:2]} - {13'd0, track_odd};

  // slot engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= SLOT_IDLE;
      slot_track <= 1'b0;
      hold_count <= '0;
      wait_count <= '0;
      track_entry <= '0;
      track_pos <= '0;
      track_drop <= 1'b0;
      fq_req <= 1'b0;
      ctx_req <= 1'b0;
      ctl_track <= 1'b0;
      ctl_last <= 1'b0;
      ctl_half <= 1'b0;
      ctl_pass <= '0;
      ctl_chip <= '0;
      ctl_odd <= 1'b0;
      ctl_xstate <= '0;
      ctl_ystate <= '0;
    end else begin
      fq_req <= 1'b0;
      ctx_req <= 1'b0;

      case (slot_state)
        SLOT_IDLE: begin
          if (take_pass) begin
            slot_state <= SLOT_PRESENT;
            slot_track <= 1'b0;
            ctl_track <= 1'b0;
            ctl_last <= pass_count == LAST_PASS;
            ctl_half <= (pass_count == 4'd0) ? next_half : search_half;
            ctl_pass <= pass_count;
            ctl_chip <= head_window + 14'(pass_count * WORDS_PER_PASS);
            ctl_odd <= 1'b0;
            ctl_xstate <= head_x;
            ctl_ystate <= head_y;
          end else if (take_track) begin
            slot_state <= SLOT_LOOKUP;
            track_entry <= candidate;
            track_drop <= 1'b0;
            fq_req <= 1'b1;
          end
        end

        SLOT_LOOKUP: begin
          if (track_cancel)
            track_drop <= 1'b1;
          if (lookup_done) begin
            if (lookup_keep) begin
              slot_state <= SLOT_CONTEXT;
              track_pos <= fq_pos;
              ctx_req <= 1'b1;
            end else begin
              slot_state <= SLOT_IDLE;
            end
          end
        end

        SLOT_CONTEXT: begin
          if (track_cancel)
            track_drop <= 1'b1;
          if (context_done) begin
            if (track_drop || track_cancel) begin
              slot_state <= SLOT_IDLE;
            end else begin
              slot_state <= SLOT_PRESENT;
              slot_track <= 1'b1;
              ctl_track <= 1'b1;
              ctl_last <= 1'b0;
              ctl_half <= 1'b0;
              ctl_pass <= '0;
              ctl_chip <= track_chip;
              ctl_odd <= track_odd;
              ctl_xstate <= ctx_data[24:0];
              ctl_ystate <= ctx_data[49:25];
            end
          end
        end

        SLOT_PRESENT: begin
          if (abort)
            slot_state <= SLOT_IDLE;
          else if (hold_count == HOLD_CYCLES - 3'd1)
            slot_state <= SLOT_WAIT;
        end

        SLOT_WAIT: begin
          if (abort || start_pass || start_track || retire_pass || retire_track)
            slot_state <= SLOT_IDLE;
        end

        default: slot_state <= SLOT_IDLE;
      endcase

      // The window answer is trusted from the sixth cycle after the ctl_ outputs change.
      if (slot_state == SLOT_PRESENT)
        hold_count <= hold_count + 3'd1;
      else
        hold_count <= '0;

      if (slot_state != SLOT_WAIT)
        wait_count <= '0;
      else if (waiting && !timed_out)
        wait_count <= wait_count + 20'd1;
    end
  end

  assign ctx_user = track_entry[7:2];
  assign fq_entry = track_entry;
  assign trk_entry = track_entry;
  assign trk_pos = track_pos;

  // start pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_start <= 1'b0;
      trk_start <= 1'b0;
      track_guard <= '0;
    end else begin
      ctl_start <= start_pass | start_track;
      trk_start <= start_track;
      if (start_track)
        track_guard <= 2'd3;
      else if (track_guard != 2'd0)
        track_guard <= track_guard - 2'd1;
    end
  end

  // search progress, profile halves and read-out
  //
  // A search whose last pass has started is open until the first bin of its read-out reaches the
  // combined profile (rd_begun): its last pass may not have run yet, and the writer of a new epoch
  // starts again at buffer address 0. An epoch change while it is open loses it. If its read-out
  // has not been issued, it is dropped and frees its half. If it has been issued, rd_lost marks the
  // stream, whose record peak selection then releases without a PEAK or a result. Either way the
  // scheduler reports its DONE with status 2 after the EVENT and before the queued searches.
  logic retire_search;
  logic readout_issue;
  logic lose_waiting;
  logic lose_stream;
  logic retire_lost;

  assign retire_search = retire_stale | retire_pass;
  assign readout_issue = readout_valid & ~readout_busy & rd_free & ~epoch_change;
  assign lose_waiting = epoch_change & readout_valid;
  assign lose_stream = epoch_change & stream_open & ~rd_begun;
  assign retire_lost = lost_due & ~sch_rpt_valid & ~event_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= '0;
      half_busy <= '0;
      next_half <= 1'b0;
      search_half <= 1'b0;
      sq_pop <= 1'b0;
      readout_valid <= 1'b0;
      readout_half <= 1'b0;
      readout_busy <= 1'b0;
      readout_busy_half <= 1'b0;
      stream_open <= 1'b0;
      lost_due <= 1'b0;
      rd_lost <= 1'b0;
      rd_user <= '0;
      rd_number <= '0;
      ctl_readout <= 1'b0;
      rd_start <= 1'b0;
      track_turn <= 1'b0;
      turn_timer <= '0;
    end else begin
      sq_pop <= 1'b0;
      ctl_readout <= 1'b0;
      rd_start <= 1'b0;
      rd_lost <= lose_stream;

      if (start_pass) begin
        search_half <= ctl_half;
        if (pass_count == 4'd0) begin
          half_busy[ctl_half] <= 1'b1;
          next_half <= ~ctl_half;
        end
        if (ctl_last) begin
          pass_count <= '0;
          sq_pop <= 1'b1;
          readout_valid <= 1'b1;
          readout_half <= ctl_half;
          rd_user <= sq_user;
          rd_number <= sq_number;
        end else begin
          pass_count <= pass_count + 4'd1;
        end
      end

      // A retired search frees its half, which then goes to the next search.
      if (retire_search) begin
        pass_count <= '0;
        sq_pop <= 1'b1;
        if (pass_count != 4'd0) begin
          half_busy[search_half] <= 1'b0;
          next_half <= search_half;
        end
      end

      if (readout_issue) begin
        readout_valid <= 1'b0;
        readout_busy <= 1'b1;
        readout_busy_half <= readout_half;
        stream_open <= 1'b1;
        ctl_readout <= 1'b1;
        rd_start <= 1'b1;
      end

      if (rd_begun | lose_stream)
        stream_open <= 1'b0;

      if (lose_waiting) begin
        readout_valid <= 1'b0;
        half_busy[readout_half] <= 1'b0;
      end

      if (lose_waiting | lose_stream)
        lost_due <= 1'b1;
      else if (retire_lost)
        lost_due <= 1'b0;

      if (rd_done) begin
        readout_busy <= 1'b0;
        half_busy[readout_busy_half] <= 1'b0;
      end

      // tracking turn after each pass
      if (start_pass) begin
        track_turn <= 1'b1;
        turn_timer <= '0;
      end else begin
        if (take_pass || lookup_keep)
          track_turn <= 1'b0;
        if (track_turn && turn_timer != TURN_LIMIT)
          turn_timer <= turn_timer + 8'd1;
      end
    end
  end

  assign ctl_readout_half = readout_busy_half;
  assign rd_passes = 4'(PASSES);

  // permissions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      permit <= '0;
      last_served <= 8'hFF;
      recent_permit_event <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (epoch_change)
          permit[e] <= 1'b0;
        else if (ctxw_valid && ctxw_user == 6'(e / 4))
          permit[e] <= 1'b1;
        else if ((asg_valid && asg_user == 6'(e / 4)) || (take_track && candidate == 8'(e)))
          permit[e] <= 1'b0;
      end
      if (take_track)
        last_served <= candidate;
      recent_permit_event <= {recent_permit_event[0], permit_event};
    end
  end

  assign permit_event = ctxw_valid | asg_valid | epoch_change | take_track;

  // Round-robin candidate, two pipeline stages. The first stage summarises each group of 16 entries at or
  // after the start entry and in total; the second picks the group and the entry within it. The result is
  // used only after two cycles without a permission change.
  logic [7:0]        scan_start;
  logic [GROUPS-1:0] group_high;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] summary_high;
  logic [GROUPS-1:0] summary_any;
  logic [7:0]        summary_start;

  assign scan_start = last_served + 8'd1;

  logic [15:0] first_group_mask;

  assign first_group_mask = 16'hFFFF << scan_start[3:0];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |permit[16*g +: 16];
      if (4'(g) > scan_start[7:4])
        group_high[g] = group_any[g];
      else if (4'(g) == scan_start[7:4])
        group_high[g] = |(permit[16*g +: 16] & first_group_mask);
      else
        group_high[g] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_high <= '0;
      summary_any <= '0;
      summary_start <= '0;
    end else begin
      summary_high <= group_high;
      summary_any <= group_any;
      summary_start <= scan_start;
    end
  end

  logic        use_high;
  logic [3:0]  pick_group;
  logic [15:0] pick_bits;
  logic [3:0]  pick_entry;
  logic        pick_found;

  assign use_high = |summary_high;

  always_comb begin
    pick_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (use_high ? summary_high[g] : summary_any[g])
        pick_group = 4'(g);
    end

    pick_bits = permit[16*pick_group +: 16];
    if (use_high && pick_group == summary_start[7:4])
      pick_bits = pick_bits & (16'hFFFF << summary_start[3:0]);

    pick_entry = '0;
    for (int b = 15; b >= 0; b--) begin
      if (pick_bits[b])
        pick_entry = 4'(b);
    end
    pick_found = |pick_bits;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate <= '0;
    end else begin
      candidate_valid <= pick_found;
      candidate <= {pick_group, pick_entry};
    end
  end

  // report register: the epoch event goes first, then the lost read-out's DONE, then retirements
  logic [63:0] done_word;
  logic [63:0] lost_word;
  logic [63:0] track_word;
  logic [63:0] event_word;
  logic [3:0]  done_status;

  assign done_status = retire_stale ? ST_EPOCH : retire_status;
  assign done_word = {RPT_DONE, sq_user, done_status, 5'd0, pass_count, 25'd0, sq_number};
  assign track_word = {RPT_TRACK, track_entry[7:2], track_entry[1:0], retire_status, track_pos, 5'd0,
                       2'd0, 31'd0};
  assign lost_word = {RPT_DONE, rd_user, ST_EPOCH, 5'd0, 4'(PASSES), 25'd0, rd_number};
  assign event_word = {RPT_EVENT, 4'd1, epoch_reported + 4'd1, 52'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sch_rpt_valid <= 1'b0;
      sch_rpt_data <= '0;
      epoch_reported <= '0;
    end else begin
      if (sch_rpt_valid && sch_rpt_ready)
        sch_rpt_valid <= 1'b0;

      if (!sch_rpt_valid && event_due) begin
        sch_rpt_valid <= 1'b1;
        sch_rpt_data <= event_word;
        epoch_reported <= epoch_reported + 4'd1;
      end else if (retire_lost) begin
        sch_rpt_valid <= 1'b1;
        sch_rpt_data <= lost_word;
      end else if (retire_search) begin
        sch_rpt_valid <= 1'b1;
        sch_rpt_data <= done_word;
      end else if (retire_track) begin
        sch_rpt_valid <= 1'b1;
        sch_rpt_data <= track_word;
      end
    end
  end

endmodule
