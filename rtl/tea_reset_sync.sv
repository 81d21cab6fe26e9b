// Reset synchronizer
module tea_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first;
  logic second;
  logic test_mode_n;

  // Sample the raw reset in two stages
  always_ff @(posedge clk) begin
    first <= rst_n_in;
    second <= first;
  end

  // Take the reset from its port in test mode so that scan controls it directly. The
  // select is built from fixed cells, because a synthesized mux may add a redundant
  // term that leaves the raw reset on the functional path after case analysis.
  INVx1_ASAP7_75t_R u_test_invert (
    .Y(test_mode_n),
    .A(test_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .Y(rst_n_out),
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(test_mode_n),
    .B2(second)
  );

endmodule
