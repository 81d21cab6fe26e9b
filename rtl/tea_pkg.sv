// Knot-TEA shared definitions
package tea_pkg;

  // widths
  localparam int TIME_WIDTH = 48;
  localparam int COND_WIDTH = 64;
  localparam int EVENT_WIDTH = 128;
  localparam int LANES = 8;
  localparam int QUALIFIERS = 8;

  // event fields
  localparam int EVENT_TIME_MSB = 127;
  localparam int EVENT_TIME_LSB = 80;
  localparam int EVENT_VECTOR_MSB = 79;
  localparam int EVENT_VECTOR_LSB = 16;
  localparam int EVENT_LANE_MSB = 15;
  localparam int EVENT_LANE_LSB = 13;
  localparam int EVENT_HITS_MSB = 12;
  localparam int EVENT_HITS_LSB = 5;
  localparam int EVENT_TYPE_MSB = 4;
  localparam int EVENT_TYPE_LSB = 3;
  localparam int EVENT_LATE_BIT = 2;
  localparam int EVENT_VALID_BIT = 1;

  // event types
  localparam logic [1:0] TYPE_CHANGE = 2'd0;
  localparam logic [1:0] TYPE_SYNC = 2'd1;
  localparam logic [1:0] TYPE_DROP = 2'd2;

  // true when time a is before time b, modulo 2^48
  function automatic logic time_before(input logic [TIME_WIDTH-1:0] a, input logic [TIME_WIDTH-1:0] b);
    logic [TIME_WIDTH-1:0] difference;
    difference = b - a;
    return (difference != '0) && !difference[TIME_WIDTH-1];
  endfunction

endpackage
