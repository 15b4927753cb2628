// Sample reset of chosen slices ahead of the top's, for the split-reset run of mps_tb
`timescale 1ns/1ps

module mps_reset_skew (
  input  logic [3:0]  early,
  output logic        present,
  output logic [15:0] slice_epochs
);

  assign present = 1'b1;
  assign slice_epochs = {mps_tb.dut.u_slice3.sts_epoch, mps_tb.dut.u_slice2.sts_epoch,
                         mps_tb.dut.u_slice1.sts_epoch, mps_tb.dut.u_slice0.sts_epoch};

  // Each slice's own input is held low, so the top's synchronizer and the other slices see nothing
  always @(early) begin
    if (early[0])
      force mps_tb.dut.u_slice0.rst_sample_n = 1'b0;
    else
      release mps_tb.dut.u_slice0.rst_sample_n;
    if (early[1])
      force mps_tb.dut.u_slice1.rst_sample_n = 1'b0;
    else
      release mps_tb.dut.u_slice1.rst_sample_n;
    if (early[2])
      force mps_tb.dut.u_slice2.rst_sample_n = 1'b0;
    else
      release mps_tb.dut.u_slice2.rst_sample_n;
    if (early[3])
      force mps_tb.dut.u_slice3.rst_sample_n = 1'b0;
    else
      release mps_tb.dut.u_slice3.rst_sample_n;
  end

endmodule

bind mps_tb mps_reset_skew u_reset_skew (
  .early        (early_slices),
  .present      (skew_present),
  .slice_epochs (slice_epochs)
);
