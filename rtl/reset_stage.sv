// Reset stage of one unit
module reset_stage (
  input  logic clk,
  input  logic reset_in_n,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_out_n,
  output logic reset_data_n
);

  logic stage_n;

  always_ff @(posedge clk) begin
    stage_n <= reset_in_n;
  end

  // In test mode the unit takes its reset from the pin, because this flop is
  // on a scan chain and the data shifted through it would reset the unit.
  assign reset_out_n = test_mode ? reset_pin_n : stage_n;

  // Logic that reads the reset as data takes the flop itself. Synthesis
  // merges the bypass into that logic, and the pin would then reach it on a
  // path that timing cannot rule out.
  assign reset_data_n = stage_n;

endmodule
