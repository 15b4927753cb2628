// Combined profile adder. The four slice read-out streams are summed in two
// stages and written into one half of the combined profile (u_cprofile), bin
// h of half n at address 256n+h. A stream
// whose four valids disagree in any cycle is still written, but its record
// carries the lockstep error. The port is shared with peak selection, and a
// stream write always takes it first because the slices cannot be stalled.
// The record goes to peak selection a fixed time after the stream's first
// bin, so that the DONE report keeps a fixed delay from the last pass.
// rd_begun tells the scheduler that a stream's first bin has arrived; a
// stream that the scheduler marks lost (rd_lost) before then is still
// written, and its record carries the mark (prof_lost).
module mps_profile_sum
  import mps_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   res_bin_valid,
  input  logic [127:0] res_bin,

  input  logic         rd_start,
  input  logic [5:0]   rd_user,
  input  logic [15:0]  rd_number,
  input  logic [3:0]   rd_passes,
  output logic         rd_free,
  output logic         rd_done,
  output logic         rd_begun,
  input  logic         rd_lost,

  output logic         prof_valid,
  input  logic         prof_take,
  output logic         prof_half,
  output logic [5:0]   prof_user,
  output logic [15:0]  prof_number,
  output logic [3:0]   prof_passes,
  output logic         prof_error,
  output logic         prof_lost,
  input  logic         prof_release,

  input  logic         cp_req,
  input  logic         cp_wr,
  input  logic [8:0]   cp_addr,
  output logic         cp_grant,
  output logic         cp_rd_valid,
  output logic [31:0]  cp_rd_data
);

  // stream control
  logic       stream_active_q;
  logic       stream_half_q;
  logic       write_half_q;
  logic [7:0] bin_count_q;
  logic       lockstep_error_q;
  logic       stream_lost_q;
  logic       stream_bin;
  logic       stream_last;

  assign stream_bin = stream_active_q && (res_bin_valid != 4'b0000);
  assign stream_last = stream_bin && (bin_count_q == 8'd255);

  // Read-out span. The slice read-out gives way to the first-dump writes of a
  // following pass, so its last bin comes up to HYP_PER_PASS cycles late. The
  // record waits for the longest span, counted from the first bin, so that
  // peak selection starts at the same time whether or not a pass follows.
  localparam logic [8:0] SPAN_LAST = 9'(255 + HYP_PER_PASS);

  logic       span_running_q;
  logic [8:0] span_count_q;
  logic       span_full;
  logic       stream_over_q;
  logic       record_due;

  assign span_full = span_running_q && (span_count_q == SPAN_LAST);
  assign record_due = span_full && (stream_last || stream_over_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_running_q <= 1'b0;
      span_count_q <= '0;
      stream_over_q <= 1'b0;
    end else if (rd_start) begin
      span_running_q <= 1'b0;
      span_count_q <= '0;
      stream_over_q <= 1'b0;
    end else begin
      if (stream_bin && (bin_count_q == 8'd0) && !span_running_q) begin
        span_running_q <= 1'b1;
        span_count_q <= 9'd1;
      end else if (span_running_q && !span_full) begin
        span_count_q <= span_count_q + 9'd1;
      end
      if (record_due)
        stream_over_q <= 1'b0;
      else if (stream_last)
        stream_over_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active_q <= 1'b0;
      stream_half_q <= 1'b0;
      write_half_q <= 1'b0;
      bin_count_q <= '0;
      lockstep_error_q <= 1'b0;
      stream_lost_q <= 1'b0;
      rd_done <= 1'b0;
      rd_begun <= 1'b0;
    end else begin
      rd_done <= stream_last;
      rd_begun <= stream_bin && (bin_count_q == 8'd0);
      if (rd_start) begin
        stream_active_q <= 1'b1;
        stream_half_q <= write_half_q;
        write_half_q <= !write_half_q;
        bin_count_q <= '0;
        lockstep_error_q <= 1'b0;
        stream_lost_q <= 1'b0;
      end else begin
        if (rd_lost)
          stream_lost_q <= 1'b1;
        if (stream_bin)
          bin_count_q <= bin_count_q + 8'd1;
        if (stream_last)
          stream_active_q <= 1'b0;
        if (stream_bin && (res_bin_valid != 4'b1111))
          lockstep_error_q <= 1'b1;
      end
    end
  end

  // A new stream starts only after the last record was taken, so the record
  // can be loaded at the start.
  always_ff @(posedge clk) begin
    if (rd_start) begin
      prof_user <= rd_user;
      prof_number <= rd_number;
      prof_passes <= rd_passes;
    end
  end

  // pair sums
  logic        sum_valid_q;
  logic        sum_last_q;
  logic [8:0]  sum_addr_q;
  logic [32:0] sum01_q;
  logic [32:0] sum23_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
      sum_last_q <= 1'b0;
    end else begin
      sum_valid_q <= stream_bin;
      sum_last_q <= record_due;
    end
  end

  always_ff @(posedge clk) begin
    sum_addr_q <= {stream_half_q, bin_count_q};
    sum01_q <= {1'b0, res_bin[31:0]} + {1'b0, res_bin[63:32]};
    sum23_q <= {1'b0, res_bin[95:64]} + {1'b0, res_bin[127:96]};
  end

  // final sum and port registers
  logic [31:0] combined;
  logic        port_en_q;
  logic        port_wr_q;
  logic [8:0]  port_addr_q;
  logic [31:0] port_wdata_q;

  assign combined = 32'(({1'b0, sum01_q} + {1'b0, sum23_q}) >> 2);
  assign cp_grant = cp_req && !sum_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en_q <= 1'b0;
      port_wr_q <= 1'b0;
    end else begin
      port_en_q <= sum_valid_q || cp_req;
      port_wr_q <= sum_valid_q || cp_wr;
    end
  end

  // Peak selection only ever writes zeros, so the data path needs no mux.
  always_ff @(posedge clk) begin
    port_addr_q <= sum_valid_q ? sum_addr_q : cp_addr;
    port_wdata_q <= sum_valid_q ? combined : 32'd0;
  end

  logic [31:0] sram_rd_data;

  mps_sram_1p512x32 u_cprofile (
    .clk     (clk),
    .en      (port_en_q),
    .wr      (port_wr_q),
    .addr    (port_addr_q),
    .wr_data (port_wdata_q),
    .rd_data (sram_rd_data)
  );

  // read data register at the macro pins
  logic read_stage1_q;
  logic read_stage2_q;

  always_ff @(posedge clk) begin
    cp_rd_data <= sram_rd_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1_q <= 1'b0;
      read_stage2_q <= 1'b0;
    end else begin
      read_stage1_q <= port_en_q && !port_wr_q;
      read_stage2_q <= read_stage1_q;
    end
  end

  assign cp_rd_valid = read_stage2_q;

  // finished stream record
  logic record_half_q;
  logic release_half_q;
  logic [1:0] half_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_valid <= 1'b0;
      prof_error <= 1'b0;
      prof_lost <= 1'b0;
      record_half_q <= 1'b0;
      release_half_q <= 1'b0;
      half_busy_q <= '0;
    end else begin
      if (sum_last_q) begin
        prof_valid <= 1'b1;
        prof_error <= lockstep_error_q;
        prof_lost <= stream_lost_q;
        record_half_q <= stream_half_q;
      end else if (prof_take) begin
        prof_valid <= 1'b0;
      end
      if (prof_release)
        release_half_q <= !release_half_q;
      for (int n = 0; n < 2; n++) begin
        if (rd_start && (write_half_q == n[0]))
          half_busy_q[n] <= 1'b1;
        else if (prof_release && (release_half_q == n[0]))
          half_busy_q[n] <= 1'b0;
      end
    end
  end

  assign prof_half = record_half_q;

  // A new stream needs the next half free, the adder pipeline empty and the
  // last record taken, because only one record is held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rd_free <= 1'b0;
    else
      rd_free <= !rd_start && !stream_active_q && !sum_valid_q && !stream_over_q &&
                 !sum_last_q && !prof_valid && !half_busy_q[write_half_q];
  end

endmodule
