// Uplink long scrambling code generator, seeded at every slot start and stepped once per chip.
// The seed is the state of an even chip. The second sequence z2 is taken at even
// chips and held for the odd chip that follows.
module mps_code_gen (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        seed,
  input  logic [24:0] seed_x,
  input  logic [24:0] seed_y,

  output logic        code_a,
  output logic        code_b
);

  logic [24:0] x;
  logic [24:0] y;
  logic        odd_chip;
  logic        z2_even;
  logic        z1;
  logic        z2;

  assign z1 = x[0] ^ y[0];
  assign z2 = x[4] ^ x[7] ^ x[18] ^ y[4] ^ y[6] ^ y[17];

  // Sequence state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      odd_chip <= 1'b0;
      z2_even <= 1'b0;
    end else if (seed) begin
      x <= seed_x;
      y <= seed_y;
      odd_chip <= 1'b0;
    end else begin
      x <= {x[3] ^ x[0], x[24:1]};
      y <= {y[3] ^ y[2] ^ y[1] ^ y[0], y[24:1]};
      odd_chip <= ~odd_chip;
      if (!odd_chip)
        z2_even <= z2;
    end
  end

  // Sign bits of the chip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_a <= 1'b0;
      code_b <= 1'b0;
    end else begin
      code_a <= z1;
      code_b <= odd_chip ? ~(z1 ^ z2_even) : z1 ^ z2;
    end
  end

endmodule
