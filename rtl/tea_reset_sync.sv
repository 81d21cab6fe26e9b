// Reset synchronizer
module tea_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first;
  logic second;

  // Sample the raw reset in two stages
  always_ff @(posedge clk) begin
    first <= rst_n_in;
    second <= first;
  end

  // Take the reset from its port in test mode so that scan controls it directly.
  assign rst_n_out = test_mode ? rst_n_in : second;

endmodule
