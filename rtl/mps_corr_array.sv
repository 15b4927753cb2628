// Correlator array: one correlator per half-chip hypothesis, each on its own clock gate.
// The code signs and the accumulator clear are registered once more for every group of
// eight correlators to keep their fan-out local. Correlators 0 to 4 run in every slot
// and the rest only in search passes.
module mps_corr_array
  import mps_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic [HYP_PER_PASS*18-1:0]  taps,
  input  logic                        code_a,
  input  logic                        code_b,
  input  logic                        first,

  input  logic                        run_slot,
  input  logic                        run_search,

  output logic [HYP_PER_PASS*36-1:0]  acc
);

  localparam int GROUPS = (HYP_PER_PASS + 7) / 8;
  localparam int TRACK_CORRELATORS = 5;

  // Group registers
  logic [GROUPS-1:0] group_same;
  logic [GROUPS-1:0] group_negate_i;
  logic [GROUPS-1:0] group_negate_q;
  logic [GROUPS-1:0] group_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_same <= '0;
      group_negate_i <= '0;
      group_negate_q <= '0;
      group_first <= '0;
    end else begin
      group_same <= {GROUPS{~(code_a ^ code_b)}};
      group_negate_i <= {GROUPS{code_a}};
      group_negate_q <= {GROUPS{~code_b}};
      group_first <= {GROUPS{first}};
    end
  end

  // Correlators
  for (genvar k = 0; k < HYP_PER_PASS; k++) begin : g_corr
    logic corr_clk;

    mps_clock_gate u_gate (
      .clk       (clk),
      .enable    ((k < TRACK_CORRELATORS) ? run_slot : run_search),
      .test_mode (test_mode),
      .gated_clk (corr_clk)
    );

    mps_correlator u_corr (
      .clk       (corr_clk),
      .rst_n     (rst_n),
      .tap       (taps[18*k +: 18]),
      .code_same (group_same[k / 8]),
      .negate_i  (group_negate_i[k / 8]),
      .negate_q  (group_negate_q[k / 8]),
      .first     (group_first[k / 8]),
      .acc       (acc[36*k +: 36])
    );
  end

endmodule
