// Testbench definitions
package tea_tb_pkg;

  // sizes
  localparam int LANES = 8;
  localparam int QUALIFIERS = 8;
  localparam int TRIGGERS = 8;

  // event types
  localparam bit [1:0] CHANGE = 2'd0;
  localparam bit [1:0] SYNC = 2'd1;
  localparam bit [1:0] DROP = 2'd2;

  // global registers
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_TIME_LO = 16'h0004;
  localparam bit [15:0] REG_TIME_HI = 16'h0008;
  localparam bit [15:0] REG_SYNC_ID = 16'h0010;
  localparam bit [15:0] REG_SYNC_TIME_LO = 16'h0014;
  localparam bit [15:0] REG_SYNC_TIME_HI = 16'h0018;
  localparam bit [15:0] REG_SYNC_ELAPSED = 16'h001C;
  localparam bit [15:0] REG_SYNC_STATUS = 16'h0020;
  localparam bit [15:0] REG_MERGE_COUNT = 16'h0024;
  localparam bit [31:0] ID_VALUE = 32'h4B54_0005;

  // trigger registers
  localparam bit [15:0] REG_TRIG_BASE = 16'h0100;
  localparam bit [15:0] TRIG_CTRL = 16'h0;
  localparam bit [15:0] TRIG_WINDOW = 16'h4;
  localparam bit [15:0] TRIG_COUNT = 16'h8;

  // history registers
  localparam bit [15:0] REG_HIST_CTRL = 16'h0200;
  localparam bit [15:0] REG_HIST_POST = 16'h0204;
  localparam bit [15:0] REG_HIST_STATUS = 16'h0208;
  localparam bit [15:0] REG_HIST_OVERFLOW = 16'h020C;
  localparam bit [15:0] REG_HIST_RESTART = 16'h0210;

  // lane registers
  localparam bit [15:0] REG_LANE_BASE = 16'h1000;
  localparam bit [15:0] LANE_CTRL = 16'h00;
  localparam bit [15:0] LANE_STATUS = 16'h04;
  localparam bit [15:0] CAPTURE_MASK_LO = 16'h08;
  localparam bit [15:0] CAPTURE_MASK_HI = 16'h0C;
  localparam bit [15:0] FILTER_MASK = 16'h10;
  localparam bit [15:0] COMPENSATION = 16'h14;
  localparam bit [15:0] HB_DELAY = 16'h18;
  localparam bit [15:0] EVENT_COUNT = 16'h20;
  localparam bit [15:0] DROP_COUNT = 16'h24;
  localparam bit [15:0] LATE_COUNT = 16'h28;
  localparam bit [15:0] QUAL_BASE = 16'h40;
  localparam bit [15:0] QUAL_MASK_LO = 16'h0;
  localparam bit [15:0] QUAL_MASK_HI = 16'h4;
  localparam bit [15:0] QUAL_MATCH_LO = 16'h8;
  localparam bit [15:0] QUAL_MATCH_HI = 16'hC;

  // reset values of lane registers
  localparam bit [7:0] HB_DELAY_RESET = 8'd64;

  // one event as the trace carries it
  typedef struct packed {
    bit [47:0] stamp;
    bit [63:0] vector;
    bit [2:0]  lane;
    bit [7:0]  hits;
    bit [1:0]  kind;
    bit        late;
    bit        valid;
    bit        reserved;
  } event_t;

  function automatic bit [15:0] lane_address(int lane, bit [15:0] offset);
    return REG_LANE_BASE + 16'(lane * 'h100) + offset;
  endfunction

  function automatic bit [15:0] qual_address(int lane, int qualifier, bit [15:0] offset);
    return lane_address(lane, QUAL_BASE + 16'(qualifier * 'h10) + offset);
  endfunction

  function automatic bit [15:0] trig_address(int trigger, bit [15:0] offset);
    return REG_TRIG_BASE + 16'(trigger * 'h10) + offset;
  endfunction

  // true when a is before b, modulo 2^48
  function automatic bit stamp_before(bit [47:0] a, bit [47:0] b);
    bit [47:0] difference;
    difference = b - a;
    return (difference != 0) && !difference[47];
  endfunction

  function automatic string kind_name(bit [1:0] kind);
    case (kind)
      CHANGE: return "change";
      SYNC: return "sync";
      DROP: return "drop";
      default: return "bad type";
    endcase
  endfunction

  function automatic string event_text(event_t e);
    return $sformatf("lane %0d %s stamp %0d vector %h hits %h late %0d", e.lane, kind_name(e.kind), e.stamp,
                     e.vector, e.hits, e.late);
  endfunction

  // Step a xorshift generator, so that each lane draws its own stream in every simulator
  function automatic bit [31:0] next_random(inout bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Build a condition value that names its lane and serial number, so that every saturated change is unique.
  function automatic bit [63:0] pattern_value(int lane, int unsigned serial);
    bit [31:0] mixed;
    mixed = serial * 32'h9E37_79B9;
    mixed = mixed ^ (mixed >> 15) ^ 32'(lane * 32'h0101_0101);
    return {8'hA0 | 8'(lane), 24'(serial), mixed};
  endfunction

endpackage
