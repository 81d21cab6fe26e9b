// Register bank clock gate
module tea_bank_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Drive a bank part directly, like a leaf buffer of the clock tree
  ICGx4_ASAP7_75t_L u_icg (
    .GCLK(gated_clk),
    .ENA(enable),
    .SE(test_enable),
    .CLK(clk)
  );

endmodule
