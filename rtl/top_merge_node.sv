// Merge node
module top_merge_node
  import tea_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   port_reset_n,

  input  logic                   a_valid,
  input  logic [EVENT_WIDTH-1:0] a_event,
  input  logic [TIME_WIDTH-1:0]  a_key,
  output logic                   a_pop,

  input  logic                   b_valid,
  input  logic [EVENT_WIDTH-1:0] b_event,
  input  logic [TIME_WIDTH-1:0]  b_key,
  output logic                   b_pop,

  output logic                   out_valid,
  output logic [EVENT_WIDTH-1:0] out_event,
  output logic [TIME_WIDTH-1:0]  out_key,
  input  logic                   out_pop
);

  logic                   a_first;
  logic                   win_valid;
  logic [EVENT_WIDTH-1:0] win_event;
  logic [TIME_WIDTH-1:0]  win_key;
  logic                   buffer_ready;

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

  // The smaller key goes to the buffer's bound register every cycle and is never
  // queued, and the winner is popped only when it is an event and the buffer has room.
  assign win_key = a_first ? a_key : b_key;
  assign a_pop = win_valid && buffer_ready && a_first;
  assign b_pop = win_valid && buffer_ready && !a_first;

  // buffer the output
  top_link_stage u_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(port_reset_n),
    .in_valid(win_valid),
    .in_event(win_event),
    .in_key(win_key),
    .in_ready(buffer_ready),
    .out_valid(out_valid),
    .out_event(out_event),
    .out_key(out_key),
    .out_pop(out_pop)
  );

endmodule
