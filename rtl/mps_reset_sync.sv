// Reset synchronizer: asserts at once, releases after STAGES edges; test_mode passes the raw reset
module mps_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [STAGES-1:0] release_stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      release_stage <= '0;
    else
      release_stage <= STAGES'({release_stage, 1'b1});
  end

  assign rst_out_n = test_mode ? rst_in_n : release_stage[STAGES-1];

endmodule
