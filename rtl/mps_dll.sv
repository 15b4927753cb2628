// Early-late loop for one tracking slot at a time. The four taps of every
// antenna are folded into early and late points as they arrive, then one
// digit-serial squarer (19 x 5 bits per cycle) accumulates the late power
// minus the early power over the antennas in 64 cycles. The power comparison steps the finger's
// loop accumulator, the finger manager writes the new entry back unless the
// entry was assigned meanwhile, and the slot ends with one TRACK report.
module mps_dll
  import mps_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   res_tap_valid,
  input  logic [143:0] res_tap,

  input  logic         trk_start,
  input  logic [7:0]   trk_entry,
  input  logic [9:0]   trk_pos,
  output logic         trk_free,
  input  logic         epoch_change,

  input  logic [3:0]   cfg_dll_threshold,

  output logic         trk_rpt_valid,
  output logic [63:0]  trk_rpt_data,
  input  logic         trk_rpt_ready,

  output logic         loop_start,
  output logic [7:0]   loop_entry,
  output logic [9:0]   loop_pos,
  input  logic         loop_acc_valid,
  input  logic [4:0]   loop_acc,
  output logic         loop_wr_req,
  output logic [9:0]   loop_wr_pos,
  output logic [4:0]   loop_wr_acc,
  input  logic         loop_wr_ack,
  input  logic         loop_dropped
);

  typedef enum logic [2:0] {
    IDLE,
    TAPS,
    SQUARE,
    COMPARE,
    UPDATE,
    WRITE,
    REPORT
  } state_t;

  state_t     state_q;
  logic [7:0] entry_q;
  logic [9:0] pos_q;
  logic       epoch_lost_q;
  logic       lockstep_q;

  // The finger manager watches the slot from its first cycle.
  assign loop_start = trk_start && (state_q == IDLE);
  assign loop_entry = trk_entry;
  assign loop_pos = trk_pos;

  // early and late points, antenna a component c at index 2a+c (c = 0 for I)
  logic [1:0]         tap_count_q;
  logic signed [18:0] early_q [8];
  logic signed [18:0] point_q [8];
  logic               tap_any;
  logic               tap_all;
  logic               taps_in;

  assign tap_any = res_tap_valid != 4'b0000;
  assign tap_all = res_tap_valid == 4'b1111;
  assign taps_in = (state_q == TAPS) && tap_any;

  // For an odd position the second and fourth taps are added in, which
  // places the points a quarter chip to either side of the sampled taps.
  always_ff @(posedge clk) begin
    if (taps_in) begin
      for (int i = 0; i < 8; i++) begin
        case (tap_count_q)
          2'd0, 2'd2: point_q[i] <= 19'(signed'(res_tap[18*i +: 18]));
          default: begin
            if (pos_q[0])
              point_q[i] <= point_q[i] + 19'(signed'(res_tap[18*i +: 18]));
          end
        endcase
        if (tap_count_q == 2'd2)
          early_q[i] <= point_q[i];
      end
    end
  end

  // digit-serial squarer: operand n = square_count[5:2], digit square_count[1:0],
  // stages operand, magnitude, partial product, shifted addend, accumulate
  logic [5:0]         square_count_q;
  logic               square_run_q;
  logic signed [18:0] operand;
  logic signed [18:0] operand_q;
  logic               stage0_valid_q;
  logic               stage0_late_q;
  logic [1:0]         stage0_digit_q;
  logic [18:0]        magnitude_q;
  logic               stage1_valid_q;
  logic               stage1_late_q;
  logic [1:0]         stage1_digit_q;
  logic [23:0]        product_q;
  logic               stage2_valid_q;
  logic               stage2_late_q;
  logic [1:0]         stage2_digit_q;
  logic [20:0]        diff_low_q;
  logic               diff_carry_q;
  logic [19:0]        diff_high_q;
  logic [18:0]        magnitude;
  logic [4:0]         digit;
  logic [4:0]         digit_q;
  logic               stage3_valid_q;
  logic [40:0]        addend_q;
  logic               addend_negative_q;

  assign operand = square_count_q[5] ? point_q[square_count_q[4:2]] : early_q[square_count_q[4:2]];

  assign magnitude = operand_q[18] ? 19'(-operand_q) : 19'(operand_q);

  always_comb begin
    case (stage0_digit_q)
      2'd0: digit = magnitude[4:0];
      2'd1: digit = magnitude[9:5];
      2'd2: digit = magnitude[14:10];
      default: digit = {1'b0, magnitude[18:15]};
    endcase
  end

  always_ff @(posedge clk) begin
    operand_q <= operand;
    stage0_late_q <= square_count_q[5];
    stage0_digit_q <= square_count_q[1:0];
    magnitude_q <= magnitude;
    digit_q <= digit;
    stage1_late_q <= stage0_late_q;
    stage1_digit_q <= stage0_digit_q;
    product_q <= magnitude_q * digit_q;
    stage2_late_q <= stage1_late_q;
    stage2_digit_q <= stage1_digit_q;
    // early powers are subtracted: ones' complement here, plus a carry in
    addend_negative_q <= !stage2_late_q;
    if (stage2_late_q)
      addend_q <= 41'(product_q) << (5 * stage2_digit_q);
    else
      addend_q <= ~(41'(product_q) << (5 * stage2_digit_q));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid_q <= 1'b0;
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
      diff_low_q <= '0;
      diff_carry_q <= 1'b0;
      diff_high_q <= '0;
    end else begin
      stage0_valid_q <= square_run_q;
      stage1_valid_q <= stage0_valid_q;
      stage2_valid_q <= stage1_valid_q;
      stage3_valid_q <= stage2_valid_q;
      // The late minus early power is kept in two halves with the carry
      // between them registered, to split the 41-bit add. The carry settles
      // one cycle after the last addend.
      if (trk_start) begin
        diff_low_q <= '0;
        diff_carry_q <= 1'b0;
        diff_high_q <= '0;
      end else begin
        {diff_carry_q, diff_low_q} <= {1'b0, diff_low_q} +
                                      (stage3_valid_q ? {1'b0, addend_q[20:0]} : 22'd0) +
                                      {21'd0, stage3_valid_q && addend_negative_q};
        diff_high_q <= diff_high_q + (stage3_valid_q ? addend_q[40:21] : 20'd0) +
                       {19'd0, diff_carry_q};
      end
    end
  end

  // loop step
  logic       later_q;
  logic       earlier_q;
  logic [3:0] bound;
  logic signed [5:0] acc_sum;
  logic       reach_later;
  logic       reach_earlier;

  assign bound = (cfg_dll_threshold == 4'd0) ? 4'd1 : cfg_dll_threshold;
  assign acc_sum = 6'(signed'(loop_acc)) + (later_q ? 6'sd1 : earlier_q ? -6'sd1 : 6'sd0);
  assign reach_later = acc_sum >= signed'({2'b00, bound});
  assign reach_earlier = acc_sum <= -signed'({2'b00, bound});

  logic [3:0] status_q;
  logic [9:0] new_pos_q;
  logic [4:0] new_acc_q;
  logic [1:0] move_q;

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      trk_free <= 1'b0;
      entry_q <= '0;
      pos_q <= '0;
      epoch_lost_q <= 1'b0;
      lockstep_q <= 1'b0;
      tap_count_q <= '0;
      square_count_q <= '0;
      square_run_q <= 1'b0;
      later_q <= 1'b0;
      earlier_q <= 1'b0;
      status_q <= ST_DONE;
      new_pos_q <= '0;
      new_acc_q <= '0;
      move_q <= '0;
      loop_wr_req <= 1'b0;
      trk_rpt_valid <= 1'b0;
    end else begin
      loop_wr_req <= 1'b0;
      case (state_q)
        IDLE: begin
          trk_free <= !trk_start;
          if (trk_start) begin
            state_q <= TAPS;
            entry_q <= trk_entry;
            pos_q <= trk_pos;
            epoch_lost_q <= epoch_change;
            lockstep_q <= 1'b0;
            tap_count_q <= '0;
          end
        end
        TAPS: begin
          if (epoch_change)
            epoch_lost_q <= 1'b1;
          if (taps_in) begin
            tap_count_q <= tap_count_q + 2'd1;
            if (!tap_all)
              lockstep_q <= 1'b1;
            if (tap_count_q == 2'd3) begin
              if (epoch_lost_q || epoch_change) begin
                status_q <= ST_EPOCH;
                state_q <= REPORT;
              end else if (lockstep_q || !tap_all) begin
                status_q <= ST_LOCKSTEP;
                state_q <= REPORT;
              end else begin
                state_q <= SQUARE;
                square_run_q <= 1'b1;
                square_count_q <= '0;
              end
            end
          end
        end
        SQUARE: begin
          if (square_run_q) begin
            square_count_q <= square_count_q + 6'd1;
            if (square_count_q == 6'd63)
              square_run_q <= 1'b0;
          end else if (!stage0_valid_q && !stage1_valid_q && !stage2_valid_q &&
                       !stage3_valid_q) begin
            state_q <= COMPARE;
          end
        end
        COMPARE: begin
          later_q <= !diff_high_q[19] && ((diff_high_q != '0) || (diff_low_q != '0));
          earlier_q <= diff_high_q[19];
          if (loop_acc_valid)
            state_q <= UPDATE;
        end
        UPDATE: begin
          if (reach_later) begin
            new_acc_q <= '0;
            new_pos_q <= (pos_q == 10'd1023) ? pos_q : pos_q + 10'd1;
            move_q <= (pos_q == 10'd1023) ? 2'd2 : 2'd1;
          end else if (reach_earlier) begin
            new_acc_q <= '0;
            new_pos_q <= (pos_q == 10'd0) ? pos_q : pos_q - 10'd1;
            move_q <= (pos_q == 10'd0) ? 2'd2 : 2'd3;
          end else begin
            new_acc_q <= acc_sum[4:0];
            new_pos_q <= pos_q;
            move_q <= 2'd0;
          end
          loop_wr_req <= 1'b1;
          state_q <= WRITE;
        end
        WRITE: begin
          if (loop_wr_ack) begin
            status_q <= loop_dropped ? ST_DROPPED : ST_DONE;
            state_q <= REPORT;
          end
        end
        REPORT: begin
          trk_rpt_valid <= 1'b1;
          if (trk_rpt_valid && trk_rpt_ready) begin
            trk_rpt_valid <= 1'b0;
            state_q <= IDLE;
            trk_free <= 1'b1;
          end
        end
        default: state_q <= IDLE;
      endcase
    end
  end

  // A slot that ends without a table write reports its own position, a zero
  // accumulator and no move.
  logic report_update;

  assign report_update = status_q == ST_DONE;
  assign loop_wr_pos = new_pos_q;
  assign loop_wr_acc = new_acc_q;
  assign trk_rpt_data = {RPT_TRACK, entry_q[7:2], entry_q[1:0], status_q,
                         report_update ? new_pos_q : pos_q,
                         report_update ? new_acc_q : 5'd0,
                         report_update ? move_q : 2'd0,
                         31'd0};

endmodule
