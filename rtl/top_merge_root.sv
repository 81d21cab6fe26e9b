// Merge root
module top_merge_root
  import tea_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   a_valid,
  input  logic [EVENT_WIDTH-1:0] a_event,
  input  logic [TIME_WIDTH-1:0]  a_key,
  output logic                   a_pop,

  input  logic                   b_valid,
  input  logic [EVENT_WIDTH-1:0] b_event,
  input  logic [TIME_WIDTH-1:0]  b_key,
  output logic                   b_pop,

  output logic                   root_valid,
  output logic [EVENT_WIDTH-1:0] root_event
);

  logic                   a_first;
  logic                   win_valid;
  logic [EVENT_WIDTH-1:0] win_event;

  // compare the keys
  top_merge_select u_select (
    .a_valid(a_valid),
    .a_event(a_event),
    .a_key(a_key),
    .b_valid(b_valid),
    .b_event(b_event),
    .b_key(b_key),
    .a_first(a_first),
    .win_valid(win_valid),
    .win_event(win_event)
  );

  // History and coincidence never stall, so the root pops every winning event.
  assign a_pop = win_valid && a_first;
  assign b_pop = win_valid && !a_first;

  // register the output
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= win_valid;
    end
  end

  always_ff @(posedge clk) begin
    root_event <= win_event;
  end

endmodule
