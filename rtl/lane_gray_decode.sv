// Gray to binary decode
module lane_gray_decode #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  // Fold the prefix XOR in doubling spans, so the depth grows with log2 of the width.
  always_comb begin
    binary = gray;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      binary = binary ^ (binary >> span);
    end
  end

endmodule
