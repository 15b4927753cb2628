// Dump chain, squarer and power delay profile with its read-out.
// At each dump boundary the accumulators are copied into the chain, which shifts them out
// one by one. A pass's first dump is squared and written to the profile, one bin per cycle,
// and its second dump is added by read-modify-write, one bin every second cycle with reads
// and writes alternating on the single port. Tracking dumps leave unsquared, and read-out
// takes the port cycles that the read-modify-write leaves free.
module mps_dump
  import mps_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic [HYP_PER_PASS*36-1:0]  acc,

  input  logic                        dump_load,
  input  logic                        dump_second,
  input  logic                        dump_track,
  input  logic                        dump_odd,
  input  logic                        dump_last,
  input  logic                        dump_half,
  input  logic [8:0]                  dump_base,

  input  logic                        last_accept,
  input  logic                        last_accept_half,

  input  logic                        readout_request,
  input  logic                        readout_half,

  output logic                        res_bin_valid,
  output logic [31:0]                 res_bin,
  output logic                        res_tap_valid,
  output logic [35:0]                 res_tap
);

  localparam int H = HYP_PER_PASS;

  // Chain sequencer
  logic       seq_active;
  logic [5:0] seq_index;
  logic       seq_phase;
  logic [5:0] seq_last_index;
  logic       seq_step;
  logic       seq_tag;
  logic       seq_final;

  assign seq_last_index = dump_track ? (dump_odd ? 6'd4 : 6'd3) : 6'(H - 1);
  assign seq_step = seq_active & (~dump_second | seq_phase);
  assign seq_tag = seq_active & ~(dump_second & seq_phase) & ~(dump_track & dump_odd & (seq_index == 6'd0));
  assign seq_final = seq_index == seq_last_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      seq_index <= '0;
      seq_phase <= 1'b0;
    end else if (dump_load) begin
      seq_active <= 1'b1;
      seq_index <= '0;
      seq_phase <= 1'b0;
    end else if (seq_active) begin
      seq_phase <= dump_second & ~seq_phase;
      if (seq_step) begin
        seq_index <= seq_index + 6'd1;
        if (seq_final)
          seq_active <= 1'b0;
      end
    end
  end

  // Dump chain
  logic [H-1:0][35:0] chain;
  logic               chain_clk;

  mps_clock_gate u_gate_chain (
    .clk       (clk),
    .enable    (dump_load | seq_step),
    .test_mode (test_mode),
    .gated_clk (chain_clk)
  );

  // The top entry reloads from its accumulator on every shift, because nothing shifted
  // in behind the last dump is ever read.
  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= '0;
    end else begin
      for (int k = 0; k < H - 1; k++)
        chain[k] <= dump_load ? acc[36*k +: 36] : chain[k+1];
      chain[H-1] <= acc[36*(H-1) +: 36];
    end
  end

  // Tracking taps
  logic tap_clk;

  mps_clock_gate u_gate_tap (
    .clk       (clk),
    .enable    (seq_tag & dump_track),
    .test_mode (test_mode),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n)
      res_tap <= '0;
    else
      res_tap <= chain[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      res_tap_valid <= 1'b0;
    else
      res_tap_valid <= seq_tag & dump_track;
  end

  // Squarer, stage 1: magnitudes
  logic signed [17:0] dump_i;
  logic signed [17:0] dump_q;
  logic [16:0]        magnitude_i;
  logic [16:0]        magnitude_q;

  assign dump_i = chain[0][17:0];
  assign dump_q = chain[0][35:18];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_i <= '0;
      magnitude_q <= '0;
    end else begin
      magnitude_i <= 17'(dump_i[17] ? -dump_i : dump_i);
      magnitude_q <= 17'(dump_q[17] ? -dump_q : dump_q);
    end
  end

  // Stage 2: partial squares of the upper eight and lower nine bits
  logic [15:0] high_square_i;
  logic [15:0] high_square_q;
  logic [16:0] cross_i;
  logic [16:0] cross_q;
  logic [17:0] low_square_i;
  logic [17:0] low_square_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_square_i <= '0;
      high_square_q <= '0;
      cross_i <= '0;
      cross_q <= '0;
      low_square_i <= '0;
      low_square_q <= '0;
    end else begin
      high_square_i <= magnitude_i[16:9] * magnitude_i[16:9];
      high_square_q <= magnitude_q[16:9] * magnitude_q[16:9];
      cross_i <= magnitude_i[16:9] * magnitude_i[8:0];
      cross_q <= magnitude_q[16:9] * magnitude_q[8:0];
      low_square_i <= magnitude_i[8:0] * magnitude_i[8:0];
      low_square_q <= magnitude_q[8:0] * magnitude_q[8:0];
    end
  end

  // Stage 3: I and Q squared, where the high and low partial squares do not overlap
  logic [32:0] square_i;
  logic [32:0] square_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_i <= '0;
      square_q <= '0;
    end else begin
      square_i <= 33'({high_square_i, low_square_i}) + (33'(cross_i) << 10);
      square_q <= 33'({high_square_q, low_square_q}) + (33'(cross_q) << 10);
    end
  end

  // Stage 4: power, kept shifted right by 3 as a bin stores it
  // verilator lint_off UNUSEDSIGNAL
  logic [33:0] power;
  // verilator lint_on UNUSEDSIGNAL
  logic [30:0] power_bin;

  assign power = 34'(square_i) + 34'(square_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      power_bin <= '0;
    else
      power_bin <= power[33:3];
  end

  // Tags that follow a search dump through the squarer
  logic [3:0] power_tag;
  logic [3:0] power_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_tag <= '0;
      power_final <= '0;
    end else begin
      power_tag <= {power_tag[2:0], seq_tag & ~dump_track};
      power_final <= {power_final[2:0], seq_final};
    end
  end

  // Profile port
  logic        profile_en;
  logic        profile_wr;
  logic [8:0]  profile_addr;
  logic [31:0] profile_wr_data;
  logic [31:0] profile_rd_data;
  logic [31:0] profile_out;
  logic [8:0]  read_bin;
  logic [8:0]  write_bin;
  logic        rmw_read;
  logic        rmw_write;

  // Read-out engine
  logic       readout_waiting;
  logic       readout_active;
  logic       readout_side;
  logic [7:0] readout_bin;
  logic       readout_issue;
  logic [2:0] readout_pipe;
  logic [1:0] last_busy;

  // A second-dump read goes out one cycle after its tag, while the chain still holds the
  // same bin, so that the data meets the power of that bin four cycles after the tag
  assign read_bin = dump_base + 9'(seq_index);
  assign rmw_read = power_tag[0] & dump_second;
  assign rmw_write = power_tag[3];
  assign readout_issue = readout_active & ~rmw_read & ~rmw_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_en <= 1'b0;
      profile_wr <= 1'b0;
      profile_addr <= '0;
    end else if (rmw_read) begin
      profile_en <= ~read_bin[8];
      profile_wr <= 1'b0;
      profile_addr <= {dump_half, read_bin[7:0]};
    end else if (rmw_write) begin
      profile_en <= ~write_bin[8];
      profile_wr <= 1'b1;
      profile_addr <= {dump_half, write_bin[7:0]};
    end else begin
      profile_en <= readout_issue;
      profile_wr <= 1'b0;
      profile_addr <= {readout_side, readout_bin};
    end
  end

  // Bins above 255 are counted but never written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_bin <= '0;
    else if (dump_load)
      write_bin <= dump_base;
    else if (rmw_write)
      write_bin <= write_bin + 9'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      profile_wr_data <= '0;
    else
      profile_wr_data <= dump_second ? profile_out + {1'b0, power_bin} : {1'b0, power_bin};
  end

  mps_sram_1p512x32 u_profile (
    .clk     (clk),
    .en      (profile_en),
    .wr      (profile_wr),
    .addr    (profile_addr),
    .wr_data (profile_wr_data),
    .rd_data (profile_rd_data)
  );

  // Profile output register, nothing in front of it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      profile_out <= '0;
    else
      profile_out <= profile_rd_data;
  end

  // A half is read out only after the last pass that writes it has made its last write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_busy <= '0;
    end else begin
      if (rmw_write & power_final[3] & dump_second & dump_last)
        last_busy[dump_half] <= 1'b0;
      if (last_accept)
        last_busy[last_accept_half] <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_waiting <= 1'b0;
      readout_active <= 1'b0;
      readout_side <= 1'b0;
      readout_bin <= '0;
    end else begin
      if (readout_request & ~readout_waiting & ~readout_active) begin
        readout_waiting <= 1'b1;
        readout_side <= readout_half;
      end
      if (readout_waiting & ~last_busy[readout_side]) begin
        readout_waiting <= 1'b0;
        readout_active <= 1'b1;
        readout_bin <= '0;
      end
      if (readout_issue) begin
        readout_bin <= readout_bin + 8'd1;
        if (readout_bin == 8'd255)
          readout_active <= 1'b0;
      end
    end
  end

  // Read-out data, in the profile output register two cycles after its read
  logic bin_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      readout_pipe <= '0;
    else
      readout_pipe <= {readout_pipe[1:0], readout_issue};
  end

  mps_clock_gate u_gate_bin (
    .clk       (clk),
    .enable    (readout_pipe[2]),
    .test_mode (test_mode),
    .gated_clk (bin_clk)
  );

  always_ff @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n)
      res_bin <= '0;
    else
      res_bin <= profile_out;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      res_bin_valid <= 1'b0;
    else
      res_bin_valid <= readout_pipe[2];
  end

endmodule
