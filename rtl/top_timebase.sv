// Timebase
module top_timebase
  import tea_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  output logic [TIME_WIDTH-1:0] now,
  output logic [TIME_WIDTH-1:0] tb_gray
);

  // count core cycles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      now <= '0;
    end else begin
      now <= now + 48'd1;
    end
  end

  // copy the time in Gray code for the lanes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tb_gray <= '0;
    end else begin
      tb_gray <= now ^ (now >> 1);
    end
  end

endmodule
