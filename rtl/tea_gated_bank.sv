// Gated register bank
module tea_gated_bank #(
  parameter int WIDTH = 32,
  parameter int PART_WIDTH = 32
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int PARTS = (WIDTH + PART_WIDTH - 1) / PART_WIDTH;

  // Give every part its own gate, so that a gate drives no more flops than a leaf buffer of the
  // clock tree. One gate for a whole wide bank needs buffers behind it, and the tree then deepens
  // every free branch to match.
  for (genvar index = 0; index < PARTS; index++) begin : part
    localparam int LOW = index * PART_WIDTH;
    localparam int HIGH = ((LOW + PART_WIDTH < WIDTH) ? LOW + PART_WIDTH : WIDTH) - 1;

    logic            gated_clk;
    logic [HIGH:LOW] bits;

    tea_bank_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = bits;
  end

endmodule
