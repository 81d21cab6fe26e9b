// Merge tree
module top_merge_tree
  import tea_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              port_reset_n,

  input  logic [LANES-1:0]                  link_valid,
  input  logic [LANES-1:0][EVENT_WIDTH-1:0] link_event,
  input  logic [LANES-1:0][TIME_WIDTH-1:0]  link_bound,
  output logic [LANES-1:0]                  link_ready,

  output logic                              root_valid,
  output logic [EVENT_WIDTH-1:0]            root_event
);

  logic [LANES-1:0]                  lane_valid;
  logic [LANES-1:0][EVENT_WIDTH-1:0] lane_event;
  logic [LANES-1:0][TIME_WIDTH-1:0]  lane_key;
  logic [LANES-1:0]                  lane_pop;
  logic [3:0]                        leaf_valid;
  logic [3:0][EVENT_WIDTH-1:0]       leaf_event;
  logic [3:0][TIME_WIDTH-1:0]        leaf_key;
  logic [3:0]                        leaf_pop;
  logic [1:0]                        level_valid;
  logic [1:0][EVENT_WIDTH-1:0]       level_event;
  logic [1:0][TIME_WIDTH-1:0]        level_key;
  logic [1:0]                        level_ready;
  logic [1:0]                        long_valid;
  logic [1:0][EVENT_WIDTH-1:0]       long_event;
  logic [1:0][TIME_WIDTH-1:0]        long_key;
  logic [1:0]                        long_pop;

  // receive the lane links
  top_link_stage u_lane_stage0 (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(port_reset_n),
    .in_valid(link_valid[0]),
    .in_event(link_event[0]),
    .in_key(link_bound[0]),
    .in_ready(link_ready[0]),
    .out_valid(lane_valid[0]),
    .out_event(lane_event[0]),
    .out_key(lane_key[0]),
    .out_pop(lane_pop[0])
  );

  top_link_stage u_lane_stage1 (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(port_reset_n),
    .in_valid(link_valid[1]),
    .in_event(link_event[1]),
    .in_key(link_bound[1]),
    .in_ready(link_ready[1]),
    .out_valid(lane_valid[1]),
    .out_event(lane_event[1]),
    .out_key(lane_key[1]),
    .out_pop(lane_pop[1])
  );

  top_link_stage u_lane_stage2 (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(port_reset_n),
    .in_valid(link_valid[2]),
    .in_event(link_event[2]),
    .in_key(link_bound[2]),
    .in_ready(link_ready[2]),
    .out_valid(lane_valid[2]),
    .out_event(lane_event[2]),
    .out_key(lane_key[2]),
    .out_pop(lane_pop[2])
  );

  top_link_stage u_lane_stage3 (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(port_reset_n),
    .in_valid(link_valid[3]),
    .in_event(link_event[3]),
    .in_key(link_bound[3]),
    .in_ready(link_ready[3]),
    .out_valid(lane_valid[3]),
    .out_event(lane_event[3]),
    .out_key(lane_key[3]),
    .out_pop(lane_pop[3])
  );

  top_link_stage u_lane_stage4 (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(port_reset_n),
    .in_valid(link_valid[4]),
    .in_event(link_event[4]),
    .in_key(link_bound[4]),
    .in_ready(link_ready[4]),
    .out_valid(lane_valid[4]),
    .out_event(lane_event[4]),
    .out_key(lane_key[4]),
    .out_pop(lane_pop[4])
  );

  top_link_stage u_lane_stage5 (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(port_reset_n),
    .in_valid(link_valid[5]),
    .in_event(link_event[5]),
    .in_key(link_bound[5]),
    .in_ready(link_ready[5]),
    .out_valid(lane_valid[5]),
    .out_event(lane_event[5]),
    .out_key(lane_key[5]),
    .out_pop(lane_pop[5])
  );

  top_link_stage u_lane_stage6 (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(port_reset_n),
    .in_valid(link_valid[6]),
    .in_event(link_event[6]),
    .in_key(link_bound[6]),
    .in_ready(link_ready[6]),
    .out_valid(lane_valid[6]),
    .out_event(lane_event[6]),
    .out_key(lane_key[6]),
    .out_pop(lane_pop[6])
  );

  top_link_stage u_lane_stage7 (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(port_reset_n),
    .in_valid(link_valid[7]),
    .in_event(link_event[7]),
    .in_key(link_bound[7]),
    .in_ready(link_ready[7]),
    .out_valid(lane_valid[7]),
    .out_event(lane_event[7]),
    .out_key(lane_key[7]),
    .out_pop(lane_pop[7])
  );

  // merge lane pairs
  top_merge_node u_leaf01 (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(port_reset_n),
    .a_valid(lane_valid[0]),
    .a_event(lane_event[0]),
    .a_key(lane_key[0]),
    .a_pop(lane_pop[0]),
    .b_valid(lane_valid[1]),
    .b_event(lane_event[1]),
    .b_key(lane_key[1]),
    .b_pop(lane_pop[1]),
    .out_valid(leaf_valid[0]),
    .out_event(leaf_event[0]),
    .out_key(leaf_key[0]),
    .out_pop(leaf_pop[0])
  );

  top_merge_node u_leaf23 (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(port_reset_n),
    .a_valid(lane_valid[2]),
    .a_event(lane_event[2]),
    .a_key(lane_key[2]),
    .a_pop(lane_pop[2]),
    .b_valid(lane_valid[3]),
    .b_event(lane_event[3]),
    .b_key(lane_key[3]),
    .b_pop(lane_pop[3]),
    .out_valid(leaf_valid[1]),
    .out_event(leaf_event[1]),
    .out_key(leaf_key[1]),
    .out_pop(leaf_pop[1])
  );

  top_merge_node u_leaf45 (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(port_reset_n),
    .a_valid(lane_valid[4]),
    .a_event(lane_event[4]),
    .a_key(lane_key[4]),
    .a_pop(lane_pop[4]),
    .b_valid(lane_valid[5]),
    .b_event(lane_event[5]),
    .b_key(lane_key[5]),
    .b_pop(lane_pop[5]),
    .out_valid(leaf_valid[2]),
    .out_event(leaf_event[2]),
    .out_key(leaf_key[2]),
    .out_pop(leaf_pop[2])
  );

  top_merge_node u_leaf67 (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(port_reset_n),
    .a_valid(lane_valid[6]),
    .a_event(lane_event[6]),
    .a_key(lane_key[6]),
    .a_pop(lane_pop[6]),
    .b_valid(lane_valid[7]),
    .b_event(lane_event[7]),
    .b_key(lane_key[7]),
    .b_pop(lane_pop[7]),
    .out_valid(leaf_valid[3]),
    .out_event(leaf_event[3]),
    .out_key(leaf_key[3]),
    .out_pop(leaf_pop[3])
  );

  // merge each side
  top_merge_node u_level_west (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(port_reset_n),
    .a_valid(leaf_valid[0]),
    .a_event(leaf_event[0]),
    .a_key(leaf_key[0]),
    .a_pop(leaf_pop[0]),
    .b_valid(leaf_valid[1]),
    .b_event(leaf_event[1]),
    .b_key(leaf_key[1]),
    .b_pop(leaf_pop[1]),
    .out_valid(level_valid[0]),
    .out_event(level_event[0]),
    .out_key(level_key[0]),
    .out_pop(level_ready[0])
  );

  top_merge_node u_level_east (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(port_reset_n),
    .a_valid(leaf_valid[2]),
    .a_event(leaf_event[2]),
    .a_key(leaf_key[2]),
    .a_pop(leaf_pop[2]),
    .b_valid(leaf_valid[3]),
    .b_event(leaf_event[3]),
    .b_key(leaf_key[3]),
    .b_pop(leaf_pop[3]),
    .out_valid(level_valid[1]),
    .out_event(level_event[1]),
    .out_key(level_key[1]),
    .out_pop(level_ready[1])
  );

  // The links from the second level to the root cross a quarter of the strip, so
  // each ends in a stage beside the root.
  top_link_stage u_long_west (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(port_reset_n),
    .in_valid(level_valid[0]),
    .in_event(level_event[0]),
    .in_key(level_key[0]),
    .in_ready(level_ready[0]),
    .out_valid(long_valid[0]),
    .out_event(long_event[0]),
    .out_key(long_key[0]),
    .out_pop(long_pop[0])
  );

  top_link_stage u_long_east (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(port_reset_n),
    .in_valid(level_valid[1]),
    .in_event(level_event[1]),
    .in_key(level_key[1]),
    .in_ready(level_ready[1]),
    .out_valid(long_valid[1]),
    .out_event(long_event[1]),
    .out_key(long_key[1]),
    .out_pop(long_pop[1])
  );

  // merge the two sides
  top_merge_root u_root (
    .clk(clk),
    .reset_n(reset_n),
    .a_valid(long_valid[0]),
    .a_event(long_event[0]),
    .a_key(long_key[0]),
    .a_pop(long_pop[0]),
    .b_valid(long_valid[1]),
    .b_event(long_event[1]),
    .b_key(long_key[1]),
    .b_pop(long_pop[1]),
    .root_valid(root_valid),
    .root_event(root_event)
  );

endmodule
