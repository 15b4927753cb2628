// Greedy peak selection over one combined profile half. Each round scans the
// 256 bins and keeps the six best candidates in a sorted list, then walks the
// list in order, taking every entry that no earlier taken entry masks, and
// finally writes zeros over the taken peaks' masks so that the next scan skips
// them. A full list always yields at least two peaks, so eight rounds give the
// exact greedy result, and the schedule is the same whatever the data. A
// record of a search that the scheduler has retired for an epoch change
// (prof_lost) is released at once, with no PEAK report and no result.
module mps_peak_select
  import mps_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [30:0] cfg_det_threshold,

  input  logic        prof_valid,
  output logic        prof_take,
  input  logic        prof_half,
  input  logic [5:0]  prof_user,
  input  logic [15:0] prof_number,
  input  logic [3:0]  prof_passes,
  input  logic        prof_error,
  input  logic        prof_lost,
  output logic        prof_release,

  output logic        cp_req,
  output logic        cp_wr,
  output logic [8:0]  cp_addr,
  input  logic        cp_grant,
  input  logic        cp_rd_valid,
  input  logic [31:0] cp_rd_data,

  output logic        peak_rpt_valid,
  output logic [63:0] peak_rpt_data,
  input  logic        peak_rpt_ready,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [5:0]  result_user,
  output logic [15:0] result_number,
  output logic [3:0]  result_passes,
  output logic [3:0]  result_status,
  output logic [4:0]  result_peaks
);

  localparam int LIST_SIZE = 6;
  localparam int ROUNDS = 8;
  localparam int MAX_PEAKS = 16;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    WALK,
    CLEAR,
    RESULT
  } state_t;

  state_t      state_q;
  logic [2:0]  round_q;
  logic [4:0]  peak_count_q;
  logic        half_q;
  logic [30:0] threshold_q;
  logic        error_q;

  // scan counters
  logic [8:0]  issue_count_q;
  logic [8:0]  return_count_q;
  logic        scan_done;

  assign scan_done = return_count_q[8];

  // candidate list, best first
  logic [31:0] list_value_q [LIST_SIZE];
  logic [7:0]  list_bin_q [LIST_SIZE];
  logic [LIST_SIZE-1:0] list_used_q;
  logic [LIST_SIZE-1:0] list_masked_q;
  logic [LIST_SIZE-1:0] list_taken_q;

  // walk and clear counters
  logic [2:0]  walk_index_q;
  logic        walk_second_q;
  logic [2:0]  clear_index_q;
  logic [2:0]  clear_offset_q;

  // insertion: the new bin goes in front of every entry that it beats, and
  // a tie stays behind because the earlier bin was read first
  logic                 candidate;
  logic [LIST_SIZE-1:0] above;
  logic [LIST_SIZE-1:0] above_prev;

  assign candidate = cp_rd_data > {1'b0, threshold_q};
  assign above_prev = {above[LIST_SIZE-2:0], 1'b0};

  always_comb begin
    for (int i = 0; i < LIST_SIZE; i++)
      above[i] = !list_used_q[i] || (cp_rd_data > list_value_q[i]);
  end

  // walk step: the first cycle takes the entry and raises its PEAK report,
  // the second masks its neighbours and waits until the report has left
  logic [7:0] walk_bin;
  logic       walk_take;
  logic       walk_stall;

  assign walk_bin = list_bin_q[walk_index_q];
  assign walk_take = !walk_second_q && list_used_q[walk_index_q] &&
                     !list_masked_q[walk_index_q] && (peak_count_q < 5'(MAX_PEAKS));
  assign walk_stall = walk_second_q && peak_rpt_valid && !peak_rpt_ready;

  // entries within two bins of the walk entry
  logic [LIST_SIZE-1:0] near_walk;

  always_comb begin
    for (int j = 0; j < LIST_SIZE; j++)
      near_walk[j] = ({1'b0, list_bin_q[j]} + 9'd2 >= {1'b0, walk_bin}) &&
                     ({1'b0, list_bin_q[j]} <= {1'b0, walk_bin} + 9'd2);
  end

  // clear step: bins h-2 to h+2 of a taken entry, within the half
  logic [9:0] clear_bin;
  logic       clear_needed;
  logic       clear_advance;

  assign clear_bin = {2'b00, list_bin_q[clear_index_q]} + {7'd0, clear_offset_q} - 10'd2;
  assign clear_needed = list_taken_q[clear_index_q] && (clear_bin[9:8] == 2'b00);
  assign clear_advance = !clear_needed || cp_grant;

  // port requests
  always_comb begin
    cp_req = 1'b0;
    cp_wr = 1'b0;
    cp_addr = {half_q, issue_count_q[7:0]};
    if (state_q == SCAN) begin
      cp_req = !issue_count_q[8];
    end else if (state_q == CLEAR) begin
      cp_req = clear_needed;
      cp_wr = 1'b1;
      cp_addr = {half_q, clear_bin[7:0]};
    end
  end

  assign prof_take = (state_q == IDLE) && prof_valid;

  // sequencing
  logic last_walk_step;
  logic last_clear_step;

  assign last_walk_step = walk_second_q && !walk_stall && (walk_index_q == 3'(LIST_SIZE - 1));
  assign last_clear_step = clear_advance && (clear_index_q == 3'(LIST_SIZE - 1)) &&
                           (clear_offset_q == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      round_q <= '0;
      issue_count_q <= '0;
      return_count_q <= '0;
      walk_index_q <= '0;
      walk_second_q <= 1'b0;
      clear_index_q <= '0;
      clear_offset_q <= '0;
      prof_release <= 1'b0;
    end else begin
      prof_release <= 1'b0;
      case (state_q)
        IDLE: begin
          round_q <= '0;
          issue_count_q <= '0;
          return_count_q <= '0;
          if (prof_valid) begin
            if (prof_lost) begin
              prof_release <= 1'b1;
            end else if (prof_error) begin
              state_q <= RESULT;
              prof_release <= 1'b1;
            end else begin
              state_q <= SCAN;
            end
          end
        end
        SCAN: begin
          if (cp_grant)
            issue_count_q <= issue_count_q + 9'd1;
          if (cp_rd_valid)
            return_count_q <= return_count_q + 9'd1;
          if (scan_done) begin
            state_q <= WALK;
            walk_index_q <= '0;
            walk_second_q <= 1'b0;
          end
        end
        WALK: begin
          if (!walk_stall) begin
            walk_second_q <= !walk_second_q;
            if (walk_second_q)
              walk_index_q <= walk_index_q + 3'd1;
          end
          if (last_walk_step) begin
            if (round_q == 3'(ROUNDS - 1)) begin
              state_q <= RESULT;
              prof_release <= 1'b1;
            end else begin
              state_q <= CLEAR;
              clear_index_q <= '0;
              clear_offset_q <= '0;
            end
          end
        end
        CLEAR: begin
          if (clear_advance) begin
            if (clear_offset_q == 3'd4) begin
              clear_offset_q <= '0;
              clear_index_q <= clear_index_q + 3'd1;
            end else begin
              clear_offset_q <= clear_offset_q + 3'd1;
            end
          end
          if (last_clear_step) begin
            state_q <= SCAN;
            round_q <= round_q + 3'd1;
            issue_count_q <= '0;
            return_count_q <= '0;
          end
        end
        RESULT: begin
          if (result_valid && result_ready)
            state_q <= IDLE;
        end
        default: state_q <= IDLE;
      endcase
    end
  end

  // search record
  logic [5:0]  user_q;
  logic [15:0] number_q;
  logic [3:0]  passes_q;

  always_ff @(posedge clk) begin
    if (prof_take) begin
      half_q <= prof_half;
      user_q <= prof_user;
      number_q <= prof_number;
      passes_q <= prof_passes;
      threshold_q <= cfg_det_threshold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= 1'b0;
      peak_count_q <= '0;
    end else if (prof_take) begin
      error_q <= prof_error;
      peak_count_q <= '0;
    end else if (peak_rpt_valid && peak_rpt_ready) begin
      peak_count_q <= peak_count_q + 5'd1;
    end
  end

  // list update: insert during the scan, mark during the walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_used_q <= '0;
      list_masked_q <= '0;
      list_taken_q <= '0;
    end else if ((state_q == IDLE) || ((state_q == CLEAR) && last_clear_step)) begin
      list_used_q <= '0;
      list_masked_q <= '0;
      list_taken_q <= '0;
    end else if ((state_q == SCAN) && cp_rd_valid && candidate) begin
      list_used_q <= (list_used_q & ~above) | (above & ~above_prev) |
                     (above & above_prev & {list_used_q[LIST_SIZE-2:0], 1'b0});
    end else if (state_q == WALK) begin
      if (walk_take)
        list_taken_q[walk_index_q] <= 1'b1;
      // The second cycle of a step masks every entry within two bins of a
      // taken one, the taken entry included.
      if (walk_second_q && list_taken_q[walk_index_q])
        list_masked_q <= list_masked_q | near_walk;
    end
  end

  always_ff @(posedge clk) begin
    if ((state_q == SCAN) && cp_rd_valid && candidate) begin
      if (above[0]) begin
        list_value_q[0] <= cp_rd_data;
        list_bin_q[0] <= return_count_q[7:0];
      end
      for (int i = 1; i < LIST_SIZE; i++) begin
        if (above[i] && !above[i-1]) begin
          list_value_q[i] <= cp_rd_data;
          list_bin_q[i] <= return_count_q[7:0];
        end else if (above[i]) begin
          list_value_q[i] <= list_value_q[i-1];
          list_bin_q[i] <= list_bin_q[i-1];
        end
      end
    end
  end

  // PEAK report; the walk holds the entry until the finger manager takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      peak_rpt_valid <= 1'b0;
    else if ((state_q == WALK) && walk_take)
      peak_rpt_valid <= 1'b1;
    else if (peak_rpt_ready)
      peak_rpt_valid <= 1'b0;
  end

  assign peak_rpt_data = {RPT_PEAK, user_q, peak_count_q[3:0], 2'b00, walk_bin, 8'd0,
                          list_value_q[walk_index_q]};

  // result to the finger manager, after the last PEAK has left
  assign result_valid = (state_q == RESULT) && !peak_rpt_valid;
  assign result_user = user_q;
  assign result_number = number_q;
  assign result_passes = passes_q;
  assign result_status = error_q ? ST_LOCKSTEP : ST_DONE;
  assign result_peaks = peak_count_q;

endmodule
