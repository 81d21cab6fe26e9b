// Mask-and-match qualifier
module lane_qualifier (
  input  logic [63:0] value,
  input  logic [63:0] mask,
  input  logic [63:0] match,
  output logic        hit
);

  assign hit = ((value ^ match) & mask) == '0;

endmodule
