// Finger table manager. It owns the single port of u_fingers and grants one
// access per cycle: the empty walk after reset, then assignment writes, loop
// writes, loop reads and lookups in that order. It writes a finished search's
// fingers, sends the search reports (PEAK reports pass through from peak
// selection, then DONE) and drops a loop result whose entry was assigned
// while its tracking slot was in flight.
module mps_finger_mgr
  import mps_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fq_req,
  input  logic [7:0]  fq_entry,
  output logic        fq_ack,
  output logic        fq_valid,
  output logic [9:0]  fq_pos,

  input  logic        peak_rpt_valid,
  input  logic [63:0] peak_rpt_data,
  output logic        peak_rpt_ready,

  input  logic        result_valid,
  output logic        result_ready,
  input  logic [5:0]  result_user,
  input  logic [15:0] result_number,
  input  logic [3:0]  result_passes,
  input  logic [3:0]  result_status,
  input  logic [4:0]  result_peaks,

  output logic        asg_valid,
  output logic [5:0]  asg_user,

  output logic        srch_rpt_valid,
  output logic [63:0] srch_rpt_data,
  input  logic        srch_rpt_ready,

  input  logic        loop_start,
  input  logic [7:0]  loop_entry,
  input  logic [9:0]  loop_pos,
  output logic        loop_acc_valid,
  output logic [4:0]  loop_acc,
  input  logic        loop_wr_req,
  input  logic [9:0]  loop_wr_pos,
  input  logic [4:0]  loop_wr_acc,
  output logic        loop_wr_ack,
  output logic        loop_dropped
);

  // Finger entry: bit 15 valid, bits 14..10 loop accumulator (signed),
  // bits 9..0 position in quarter chips. Bits 47..16 are always written as
  // zero, and an empty entry is all zeros.
  function automatic logic [47:0] entry_word(logic valid, logic [4:0] acc, logic [9:0] pos);
    return {32'd0, valid, acc, pos};
  endfunction

  // empty walk after reset
  logic       walk_q;
  logic [7:0] walk_addr_q;
  logic       walking;

  assign walking = walk_q && (walk_addr_q != 8'd255);

  // search record
  typedef enum logic [1:0] {
    REC_IDLE,
    REC_WRITE,
    REC_REPORT
  } rec_state_t;

  rec_state_t  rec_state_q;
  logic [1:0]  rec_index_q;
  logic [5:0]  rec_user_q;
  logic [15:0] rec_number_q;
  logic [3:0]  rec_passes_q;
  logic [3:0]  rec_status_q;
  logic [4:0]  rec_peaks_q;
  logic [7:0]  rec_bins_q [4];

  // pending requests
  logic       lookup_pending_q;
  logic [7:0] lookup_entry_q;
  logic       slot_read_pending_q;
  logic [7:0] slot_entry_q;
  logic [9:0] slot_pos_q;
  logic       dropped_q;
  logic       loop_wr_pending_q;

  // arbitration
  logic       grant_assign;
  logic       grant_loop_write;
  logic       grant_loop_read;
  logic       grant_lookup;
  logic [7:0] assign_addr;
  logic [47:0] assign_word;
  logic       assign_hits_slot;

  assign assign_addr = {rec_user_q, rec_index_q};
  assign assign_word = ({3'd0, rec_index_q} < rec_peaks_q) ?
                       entry_word(1'b1, 5'd0, {1'b0, rec_bins_q[rec_index_q], 1'b0}) :
                       48'd0;

  always_comb begin
    grant_assign = 1'b0;
    grant_loop_write = 1'b0;
    grant_loop_read = 1'b0;
    grant_lookup = 1'b0;
    if (!walking) begin
      if (rec_state_q == REC_WRITE)
        grant_assign = 1'b1;
      else if (loop_wr_pending_q)
        grant_loop_write = 1'b1;
      else if (slot_read_pending_q)
        grant_loop_read = 1'b1;
      else if (lookup_pending_q)
        grant_lookup = 1'b1;
    end
  end

  // An assignment write in the same cycle as the slot start already counts
  // against the new slot.
  assign assign_hits_slot = grant_assign &&
                            (assign_addr == (loop_start ? loop_entry : slot_entry_q));

  // port registers; out of reset they already hold the walk's first write
  logic        port_en_q;
  logic        port_wr_q;
  logic [7:0]  port_addr_q;
  logic [47:0] port_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_q <= 1'b1;
      walk_addr_q <= '0;
      port_en_q <= 1'b1;
      port_wr_q <= 1'b1;
      port_addr_q <= '0;
      port_wdata_q <= '0;
    end else if (walking) begin
      walk_addr_q <= walk_addr_q + 8'd1;
      port_addr_q <= walk_addr_q + 8'd1;
    end else begin
      walk_q <= 1'b0;
      port_en_q <= grant_assign || (grant_loop_write && !dropped_q) ||
                   grant_loop_read || grant_lookup;
      port_wr_q <= grant_assign || grant_loop_write;
      if (grant_assign) begin
        port_addr_q <= assign_addr;
        port_wdata_q <= assign_word;
      end else if (grant_loop_write) begin
        port_addr_q <= slot_entry_q;
        port_wdata_q <= entry_word(1'b1, loop_wr_acc, loop_wr_pos);
      end else if (grant_loop_read) begin
        port_addr_q <= slot_entry_q;
      end else begin
        port_addr_q <= lookup_entry_q;
      end
    end
  end

  // bits 47..16 of every entry are zero, so they are not registered
  logic [31:0] unused_read_bits;
  logic [15:0] sram_rd_data;

  mps_sram_1p256x48 u_fingers (
    .clk     (clk),
    .en      (port_en_q),
    .wr      (port_wr_q),
    .addr    (port_addr_q),
    .wr_data (port_wdata_q),
    .rd_data ({unused_read_bits, sram_rd_data})
  );

  // read data register at the macro pins
  logic [15:0] read_data_q;
  logic [1:0]  read_kind1_q;
  logic [1:0]  read_kind2_q;
  logic [1:0]  read_kind0_q;

  localparam logic [1:0] READ_NONE = 2'd0;
  localparam logic [1:0] READ_LOOKUP = 2'd1;
  localparam logic [1:0] READ_LOOP = 2'd2;

  always_ff @(posedge clk) begin
    read_data_q <= sram_rd_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_kind0_q <= READ_NONE;
      read_kind1_q <= READ_NONE;
      read_kind2_q <= READ_NONE;
    end else begin
      read_kind0_q <= grant_loop_read ? READ_LOOP : grant_lookup ? READ_LOOKUP : READ_NONE;
      read_kind1_q <= read_kind0_q;
      read_kind2_q <= read_kind1_q;
    end
  end

  logic       read_valid;
  logic [4:0] read_acc;
  logic [9:0] read_pos;

  assign read_valid = read_data_q[15];
  assign read_acc = read_data_q[14:10];
  assign read_pos = read_data_q[9:0];

  // lookups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_pending_q <= 1'b0;
      fq_ack <= 1'b0;
      fq_valid <= 1'b0;
      fq_pos <= '0;
    end else begin
      if (fq_req)
        lookup_pending_q <= 1'b1;
      else if (grant_lookup)
        lookup_pending_q <= 1'b0;
      fq_ack <= read_kind2_q == READ_LOOKUP;
      if (read_kind2_q == READ_LOOKUP) begin
        fq_valid <= read_valid;
        fq_pos <= read_pos;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fq_req)
      lookup_entry_q <= fq_entry;
  end

  // tracking slot: read the accumulator, watch for a new assignment, write back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_read_pending_q <= 1'b0;
      slot_entry_q <= '0;
      slot_pos_q <= '0;
      dropped_q <= 1'b0;
      loop_acc_valid <= 1'b0;
      loop_acc <= '0;
      loop_wr_pending_q <= 1'b0;
      loop_wr_ack <= 1'b0;
      loop_dropped <= 1'b0;
    end else begin
      loop_wr_ack <= grant_loop_write;
      if (grant_loop_write)
        loop_dropped <= dropped_q;

      if (loop_start) begin
        slot_read_pending_q <= 1'b1;
        slot_entry_q <= loop_entry;
        slot_pos_q <= loop_pos;
        loop_acc_valid <= 1'b0;
        dropped_q <= assign_hits_slot;
      end else begin
        if (grant_loop_read)
          slot_read_pending_q <= 1'b0;
        // A read that finds the entry empty or moved means that it was
        // assigned between the lookup and the slot start.
        if (read_kind2_q == READ_LOOP) begin
          loop_acc_valid <= 1'b1;
          loop_acc <= read_acc;
          if (!read_valid || (read_pos != slot_pos_q))
            dropped_q <= 1'b1;
        end
        if (assign_hits_slot)
          dropped_q <= 1'b1;
      end

      // the DLL holds the new position and accumulator until the ack
      if (loop_wr_req)
        loop_wr_pending_q <= 1'b1;
      else if (grant_loop_write)
        loop_wr_pending_q <= 1'b0;
    end
  end

  // search records: write the four entries, notify, then DONE
  logic out_free;
  logic load_done;
  logic load_peak;

  assign out_free = !srch_rpt_valid || srch_rpt_ready;
  assign result_ready = rec_state_q == REC_IDLE;
  assign peak_rpt_ready = !srch_rpt_valid && (rec_state_q == REC_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_state_q <= REC_IDLE;
      rec_index_q <= '0;
      asg_valid <= 1'b0;
      asg_user <= '0;
    end else begin
      asg_valid <= 1'b0;
      case (rec_state_q)
        REC_IDLE: begin
          rec_index_q <= '0;
          if (result_valid && (result_status == ST_DONE))
            rec_state_q <= REC_WRITE;
          else if (result_valid)
            rec_state_q <= REC_REPORT;
        end
        REC_WRITE: begin
          if (grant_assign) begin
            rec_index_q <= rec_index_q + 2'd1;
            if (rec_index_q == 2'd3) begin
              rec_state_q <= REC_REPORT;
              asg_valid <= 1'b1;
              asg_user <= rec_user_q;
            end
          end
        end
        REC_REPORT: begin
          if (out_free)
            rec_state_q <= REC_IDLE;
        end
        default: rec_state_q <= REC_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_ready) begin
      rec_user_q <= result_user;
      rec_number_q <= result_number;
      rec_passes_q <= result_passes;
      rec_status_q <= result_status;
      rec_peaks_q <= result_peaks;
    end
  end

  // The first four peaks' bins are kept as their PEAK reports pass.
  always_ff @(posedge clk) begin
    if (load_peak && (peak_rpt_data[53:52] == 2'b00))
      rec_bins_q[peak_rpt_data[51:50]] <= peak_rpt_data[47:40];
  end

  // search report register
  assign load_done = (rec_state_q == REC_REPORT) && out_free;
  assign load_peak = peak_rpt_valid && peak_rpt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      srch_rpt_valid <= 1'b0;
    else if (load_done || load_peak)
      srch_rpt_valid <= 1'b1;
    else if (srch_rpt_ready)
      srch_rpt_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load_done)
      srch_rpt_data <= {RPT_DONE, rec_user_q, rec_status_q, rec_peaks_q, rec_passes_q,
                        25'd0, rec_number_q};
    else if (load_peak)
      srch_rpt_data <= peak_rpt_data;
  end

endmodule
