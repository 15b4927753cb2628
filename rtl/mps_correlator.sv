// Complex correlator: code product of one half-chip tap and an 18-bit I and Q accumulator.
// With the tap given as I+Q and I-Q, each product term is one of the two, negated when
// its sign says so. A negated term is registered inverted and the accumulator adds the
// missing one as its carry-in, so no negation sits in front of the product register.
module mps_correlator (
  input  logic        clk,
  input  logic        rst_n,

  // I-Q in 17..9, I+Q in 8..0
  input  logic [17:0] tap,

  // a equal to b, a, not b
  input  logic        code_same,
  input  logic        negate_i,
  input  logic        negate_q,

  input  logic        first,

  // Q in 35..18, I in 17..0
  output logic [35:0] acc
);

  logic [8:0] sum;
  logic [8:0] difference;

  assign sum = tap[8:0];
  assign difference = tap[17:9];

  // Product: y_I = aI + bQ, y_Q = aQ - bI
  logic [8:0] term_i;
  logic [8:0] term_q;
  logic       carry_i;
  logic       carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_i <= '0;
      term_q <= '0;
      carry_i <= 1'b0;
      carry_q <= 1'b0;
    end else begin
      term_i <= (code_same ? sum : difference) ^ {9{negate_i}};
      term_q <= (code_same ? difference : sum) ^ {9{negate_q}};
      carry_i <= negate_i;
      carry_q <= negate_q;
    end
  end

  // Accumulate
  logic signed [17:0] acc_i;
  logic signed [17:0] acc_q;
  logic signed [17:0] base_i;
  logic signed [17:0] base_q;

  assign base_i = first ? 18'sd0 : acc_i;
  assign base_q = first ? 18'sd0 : acc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_i <= base_i + 18'(signed'(term_i)) + 18'(carry_i);
      acc_q <= base_q + 18'(signed'(term_q)) + 18'(carry_q);
    end
  end

  assign acc = {acc_q, acc_i};

endmodule
