// Knot-TEA lane partition
module tea_lane
  import tea_pkg::*;
#(
  parameter int FIFO_DEPTH = 14
) (
  input  logic                   lclk,
  input  logic                   lrst_n,
  input  logic [COND_WIDTH-1:0]  cond,
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic [2:0]             lane_id,
  input  logic [TIME_WIDTH-1:0]  tb_gray,
  input  logic                   reg_sel,
  input  logic                   reg_we,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  input  logic                   sync_toggle,
  input  logic [31:0]            sync_id,
  output logic                   sync_pending,
  output logic                   link_valid,
  output logic [EVENT_WIDTH-1:0] link_event,
  input  logic                   link_ready,
  output logic [TIME_WIDTH-1:0]  link_bound,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out
);

  localparam int WORD_WIDTH = TIME_WIDTH + COND_WIDTH + QUALIFIERS + 2;

  logic                   lane_reset_n;
  logic                   write_reset_n;
  logic                   core_reset_n;

  logic                   enable;
  logic [63:0]            capture_mask;
  logic [7:0][63:0]       qualifier_mask;
  logic [7:0][63:0]       qualifier_match;
  logic [7:0]             filter_mask;
  logic [7:0]             compensation;
  logic [7:0]             hb_delay;

  logic                   enable_synced;
  logic                   live;
  logic                   acknowledge;
  logic                   sync_flip;
  logic                   sync_seen;
  logic                   busy;
  logic                   activity;
  logic                   active;

  logic                   candidate_valid;
  logic                   changed;
  logic                   passed;
  logic [63:0]            value;
  logic [7:0]             hits;

  logic                   decision;
  logic                   write_pending;
  logic [WORD_WIDTH-1:0]  write_word;
  logic [4:0]             sync_position;
  logic                   full;
  logic                   half_free;
  logic                   drained;
  logic                   dropping;
  logic                   hold_recorded;
  logic [TIME_WIDTH-1:0]  hold_stamp;
  logic [4:0]             hold_position;

  logic                   request;
  logic                   follow;
  logic                   config_ready;
  logic                   stopped;
  logic                   active_seen;
  logic                   reset_seen;
  logic                   lane_in_reset;
  logic                   disabled;

  logic                   read_enable;
  logic                   not_empty;
  logic [4:0]             read_count;
  logic [WORD_WIDTH-1:0]  read_word;

  logic                   sent;
  logic [1:0]             sent_type;
  logic                   sent_late;
  logic [15:0]            sent_lost;

  // Synchronize the lane reset into lclk
  tea_reset_sync u_lane_reset (
    .clk(lclk),
    .rst_n_in(lrst_n),
    .test_mode(test_mode),
    .rst_n_out(lane_reset_n)
  );

  // Register the core reset once more at the lane
  always_ff @(posedge clk_core) begin
    core_reset_n <= core_rst_n;
  end

  // lclk side
  lane_write_control u_write_control (
    .lclk(lclk),
    .lane_reset_n(lane_reset_n),
    .enable(enable),
    .request(request),
    .sync_toggle(sync_toggle),
    .drained(drained),
    .candidate_valid(candidate_valid),
    .dropping(dropping),
    .write_pending(write_pending),
    .enable_synced(enable_synced),
    .live(live),
    .write_reset_n(write_reset_n),
    .acknowledge(acknowledge),
    .sync_flip(sync_flip),
    .sync_seen(sync_seen),
    .busy(busy),
    .activity(activity),
    .active(active)
  );

  lane_capture u_capture (
    .lclk(lclk),
    .write_reset_n(write_reset_n),
    .cond(cond),
    .enable_synced(enable_synced),
    .live(live),
    .capture_mask(capture_mask),
    .qualifier_mask(qualifier_mask),
    .qualifier_match(qualifier_match),
    .filter_mask(filter_mask),
    .candidate_valid(candidate_valid),
    .changed(changed),
    .passed(passed),
    .value(value),
    .hits(hits)
  );

  lane_event_former u_event_former (
    .lclk(lclk),
    .write_reset_n(write_reset_n),
    .tb_gray(tb_gray),
    .candidate_valid(candidate_valid),
    .changed(changed),
    .passed(passed),
    .value(value),
    .hits(hits),
    .live(live),
    .full(full),
    .half_free(half_free),
    .sync_position(sync_position),
    .sync_flip(sync_flip),
    .decision(decision),
    .write_pending(write_pending),
    .write_word(write_word),
    .dropping(dropping),
    .hold_recorded(hold_recorded),
    .hold_stamp(hold_stamp),
    .hold_position(hold_position)
  );

  // FIFO across the two clocks
  lane_fifo #(
    .DEPTH(FIFO_DEPTH),
    .WIDTH(WORD_WIDTH)
  ) u_fifo (
    .lclk(lclk),
    .scan_en(scan_en),
    .write_enable(write_pending),
    .write_word(write_word),
    .reserve(decision),
    .sync_position(sync_position),
    .full(full),
    .half_free(half_free),
    .drained(drained),
    .clk_core(clk_core),
    .follow(follow),
    .port_reset_n(lrst_n),
    .read_enable(read_enable),
    .not_empty(not_empty),
    .read_count(read_count),
    .read_word(read_word)
  );

  // clk_core side
  lane_core_control u_core_control (
    .clk_core(clk_core),
    .core_reset_n(core_reset_n),
    .lrst_n(lrst_n),
    .test_mode(test_mode),
    .acknowledge(acknowledge),
    .busy(busy),
    .activity(activity),
    .active(active),
    .request(request),
    .follow(follow),
    .config_ready(config_ready),
    .stopped(stopped),
    .active_seen(active_seen),
    .reset_seen(reset_seen),
    .lane_in_reset(lane_in_reset)
  );

  assign disabled = !enable && !active_seen;

  lane_reader u_reader (
    .clk_core(clk_core),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .lane_id(lane_id),
    .tb_gray(tb_gray),
    .compensation(compensation),
    .hb_delay(hb_delay),
    .follow(follow),
    .stopped(stopped),
    .disabled(disabled),
    .lane_in_reset(lane_in_reset),
    .not_empty(not_empty),
    .read_count(read_count),
    .read_word(read_word),
    .read_enable(read_enable),
    .sync_toggle(sync_toggle),
    .sync_id(sync_id),
    .sync_seen(sync_seen),
    .hold_recorded(hold_recorded),
    .hold_stamp(hold_stamp),
    .hold_position(hold_position),
    .sync_pending(sync_pending),
    .link_valid(link_valid),
    .link_event(link_event),
    .link_ready(link_ready),
    .link_bound(link_bound),
    .sent(sent),
    .sent_type(sent_type),
    .sent_late(sent_late),
    .sent_lost(sent_lost)
  );

  lane_registers u_registers (
    .clk_core(clk_core),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .reg_sel(reg_sel),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .config_ready(config_ready),
    .active_seen(active_seen),
    .stopped(stopped),
    .reset_seen(reset_seen),
    .sent(sent),
    .sent_type(sent_type),
    .sent_late(sent_late),
    .sent_lost(sent_lost),
    .enable(enable),
    .capture_mask(capture_mask),
    .qualifier_mask(qualifier_mask),
    .qualifier_match(qualifier_match),
    .filter_mask(filter_mask),
    .compensation(compensation),
    .hb_delay(hb_delay)
  );

  // Leave the scan outputs low until the chains are stitched
  assign scan_out = 2'b00;

endmodule
