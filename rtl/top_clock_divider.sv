// Clock divider control
module top_clock_divider (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic half_enable,
  output logic qtr_enable,
  output logic half_tick,
  output logic qtr_first,
  output logic qtr_phase
);

  logic [1:0] div_count;

  // The count restarts at 3, so both gates give one edge at the end of the first
  // cycle after reset and keep their phase from there.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      div_count <= 2'd3;
    end else begin
      div_count <= div_count + 2'd1;
    end
  end

  // Hold both gates open during reset, so that every divided register sees the reset.
  assign half_enable = !reset_n || div_count[0];
  assign qtr_enable = !reset_n || div_count == 2'd3;

  // mark the divided edges for clk_core logic
  assign half_tick = div_count[0];
  assign qtr_first = div_count == 2'd0;

  // register the quarter-rate phase at the pin
  always_ff @(posedge clk) begin
    qtr_phase <= test_mode || !reset_n || div_count == 2'd2;
  end

endmodule
