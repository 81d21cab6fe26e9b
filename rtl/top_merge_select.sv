// Merge key compare
module top_merge_select
  import tea_pkg::*;
(
  input  logic                   a_valid,
  input  logic [EVENT_WIDTH-1:0] a_event,
  input  logic [TIME_WIDTH-1:0]  a_key,
  input  logic                   b_valid,
  input  logic [EVENT_WIDTH-1:0] b_event,
  input  logic [TIME_WIDTH-1:0]  b_key,
  output logic                   a_first,
  output logic                   win_valid,
  output logic [EVENT_WIDTH-1:0] win_event
);

  logic [TIME_WIDTH-1:0] difference;

  // Input a holds the lower lanes, so it wins a tie.
  assign difference = b_key - a_key;
  assign a_first = !difference[TIME_WIDTH-1];

  // pick the winner
  assign win_valid = a_first ? a_valid : b_valid;
  assign win_event = a_first ? a_event : b_event;

endmodule
