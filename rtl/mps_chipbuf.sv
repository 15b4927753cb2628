// Chip buffer: the sample-side write packing and the two core-side read streams.
// Two samples make one chip word, and chip n goes to bank n mod 2, row (n mod 1024) / 2,
// so two read streams of opposite parity that both advance one chip per cycle never
// meet on a bank. Each read takes four cycles from the address register to the
// delay-line head: address register, bank, bank output register, select register, head.
module mps_chipbuf (
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  output logic [15:0] wr_count_gray,
  output logic        wr_running,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,

  input  logic        main_en,
  input  logic [9:0]  main_addr,
  output logic [31:0] main_head,
  output logic        main_head_valid,

  input  logic        pre_en,
  input  logic [9:0]  pre_addr,
  output logic [31:0] pre_word,
  output logic        pre_word_valid
);

  // Write packing
  logic        second_half;
  logic        wr_en;
  logic [15:0] wr_count;
  logic [15:0] wr_count_next;
  logic [15:0] wr_data_first;
  logic [15:0] wr_data_second;
  logic        first_half_clk;
  logic        second_half_clk;

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      wr_running <= 1'b0;
      second_half <= 1'b0;
      wr_en <= 1'b0;
    end else begin
      wr_running <= 1'b1;
      wr_en <= smp_valid & second_half;
      if (smp_valid)
        second_half <= ~second_half;
    end
  end

  // The first-sample register is reloaded by the next chip at the edge that writes the
  // bank, which still takes the old value.
  mps_clock_gate u_gate_first_half (
    .clk       (clk_sample),
    .enable    (smp_valid & ~second_half),
    .test_mode (test_mode),
    .gated_clk (first_half_clk)
  );

  mps_clock_gate u_gate_second_half (
    .clk       (clk_sample),
    .enable    (smp_valid & second_half),
    .test_mode (test_mode),
    .gated_clk (second_half_clk)
  );

  always_ff @(posedge first_half_clk or negedge rst_sample_n) begin
    if (!rst_sample_n)
      wr_data_first <= '0;
    else
      wr_data_first <= {smp_q, smp_i};
  end

  always_ff @(posedge second_half_clk or negedge rst_sample_n) begin
    if (!rst_sample_n)
      wr_data_second <= '0;
    else
      wr_data_second <= {smp_q, smp_i};
  end

  // Chip count, advanced at the edge that writes the word
  assign wr_count_next = wr_count + 16'd1;

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      wr_count <= '0;
      wr_count_gray <= '0;
    end else if (wr_en) begin
      wr_count <= wr_count_next;
      wr_count_gray <= wr_count_next ^ (wr_count_next >> 1);
    end
  end

  // Read address registers, steered to the banks
  logic [1:0]       bank_en;
  logic [1:0][8:0]  bank_addr;
  logic [1:0][31:0] bank_rd_data;
  logic [1:0][31:0] bank_out;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bank_en <= '0;
      bank_addr <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_en[b] <= (main_en & (main_addr[0] == 1'(b))) | (pre_en & (pre_addr[0] == 1'(b)));
        bank_addr[b] <= (main_en & (main_addr[0] == 1'(b))) ? main_addr[9:1] : pre_addr[9:1];
      end
    end
  end

  // Banks
  mps_sram_2p512x32 u_bank0 (
    .wr_clk  (clk_sample),
    .wr_en   (wr_en & ~wr_count[0]),
    .wr_addr (wr_count[9:1]),
    .wr_data ({wr_data_second, wr_data_first}),
    .rd_clk  (clk_core),
    .rd_en   (bank_en[0]),
    .rd_addr (bank_addr[0]),
    .rd_data (bank_rd_data[0])
  );

  mps_sram_2p512x32 u_bank1 (
    .wr_clk  (clk_sample),
    .wr_en   (wr_en & wr_count[0]),
    .wr_addr (wr_count[9:1]),
    .wr_data ({wr_data_second, wr_data_first}),
    .rd_clk  (clk_core),
    .rd_en   (bank_en[1]),
    .rd_addr (bank_addr[1]),
    .rd_data (bank_rd_data[1])
  );

  // Bank output registers, nothing in front of them
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      bank_out <= '0;
    else
      bank_out <= bank_rd_data;
  end

  // Stream bookkeeping: valid and bank of each read, three cycles deep
  logic [2:0] main_valid_pipe;
  logic [2:0] main_bank_pipe;
  logic [2:0] pre_valid_pipe;
  logic [2:0] pre_bank_pipe;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      main_valid_pipe <= '0;
      main_bank_pipe <= '0;
      pre_valid_pipe <= '0;
      pre_bank_pipe <= '0;
    end else begin
      main_valid_pipe <= {main_valid_pipe[1:0], main_en};
      main_bank_pipe <= {main_bank_pipe[1:0], main_addr[0]};
      pre_valid_pipe <= {pre_valid_pipe[1:0], pre_en};
      pre_bank_pipe <= {pre_bank_pipe[1:0], pre_addr[0]};
    end
  end

  // Main stream: select register, then delay-line head
  logic [31:0] main_word;
  logic        main_word_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      main_word <= '0;
      main_word_valid <= 1'b0;
      main_head <= '0;
      main_head_valid <= 1'b0;
    end else begin
      main_word <= bank_out[main_bank_pipe[2]];
      main_word_valid <= main_valid_pipe[2];
      main_head <= main_word;
      main_head_valid <= main_word_valid;
    end
  end

  // Prefetch stream: pre_word is the select register itself, valid three cycles after
  // the address register, one cycle ahead of the main stream
  logic pre_select_clk;

  mps_clock_gate u_gate_pre_select (
    .clk       (clk_core),
    .enable    (pre_valid_pipe[2]),
    .test_mode (test_mode),
    .gated_clk (pre_select_clk)
  );

  always_ff @(posedge pre_select_clk or negedge rst_core_n) begin
    if (!rst_core_n)
      pre_word <= '0;
    else
      pre_word <= bank_out[pre_bank_pipe[2]];
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      pre_word_valid <= 1'b0;
    else
      pre_word_valid <= pre_valid_pipe[2];
  end

endmodule
