// Reset synchronizer for both edges, bypassed in test mode
module reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1_n;
  logic stage2_n;

  // Both edges pass the two stages, so assertion is timed like release and
  // no register changes at an arbitrary point of the cycle.
  always_ff @(posedge clk) begin
    stage1_n <= reset_in_n;
    stage2_n <= stage1_n;
  end

  assign reset_out_n = test_mode ? reset_in_n : stage2_n;

endmodule
