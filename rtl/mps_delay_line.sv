// Half-chip delay line with its shadow line.
// Every chip word enters as the sum and difference of I and Q for each of its two
// samples, because the correlator only ever needs I+Q and I-Q, so the array needs no
// adder of its own. The line shifts one word per cycle from the main head, and the
// shadow fills from the prefetch stream and is copied into the line in one cycle.
module mps_delay_line
  import mps_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic [31:0]                 main_head,
  input  logic [31:0]                 pre_word,
  input  logic                        pre_word_valid,

  input  logic                        line_load,
  input  logic                        line_run,

  // tap k in bits 18k+17..18k: I-Q in the upper nine bits, I+Q in the lower nine
  output logic [HYP_PER_PASS*18-1:0]  taps
);

  localparam int WORDS = WORDS_PER_PASS;

  function automatic logic [35:0] sum_difference(input logic [31:0] word);
    logic signed [8:0] i0;
    logic signed [8:0] q0;
    logic signed [8:0] i1;
    logic signed [8:0] q1;
    i0 = 9'(signed'(word[7:0]));
    q0 = 9'(signed'(word[15:8]));
    i1 = 9'(signed'(word[23:16]));
    q1 = 9'(signed'(word[31:24]));
    return {i1 - q1, i1 + q1, i0 - q0, i0 + q0};
  endfunction

  logic [WORDS-1:0][35:0] line;
  logic [WORDS-1:0][35:0] shadow;
  logic [WORDS-1:0][35:0] group_taps;
  logic                   line_clk;
  logic                   shadow_clk;

  mps_clock_gate u_gate_line (
    .clk       (clk),
    .enable    (line_load | line_run),
    .test_mode (test_mode),
    .gated_clk (line_clk)
  );

  mps_clock_gate u_gate_shadow (
    .clk       (clk),
    .enable    (pre_word_valid),
    .test_mode (test_mode),
    .gated_clk (shadow_clk)
  );

  // Shadow line, oldest word at index 0
  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n)
      shadow <= '0;
    else
      shadow <= {sum_difference(pre_word), shadow[WORDS-1:1]};
  end

  // Line, loaded from the shadow at a slot boundary
  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n)
      line <= '0;
    else if (line_load)
      line <= shadow;
    else
      line <= {sum_difference(main_head), line[WORDS-1:1]};
  end

  // Second rank for each group of eight correlators, in step with the code signs
  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n)
      group_taps <= '0;
    else
      group_taps <= line;
  end

  assign taps = group_taps;

endmodule
