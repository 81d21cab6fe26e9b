// Knot-TEA top level
module knot_tea
  import tea_pkg::*;
(
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         lclk0,
  input  logic         lclk1,
  input  logic         lclk2,
  input  logic         lclk3,
  input  logic         lclk4,
  input  logic         lclk5,
  input  logic         lclk6,
  input  logic         lclk7,
  input  logic         lrst0_n,
  input  logic         lrst1_n,
  input  logic         lrst2_n,
  input  logic         lrst3_n,
  input  logic         lrst4_n,
  input  logic         lrst5_n,
  input  logic         lrst6_n,
  input  logic         lrst7_n,
  input  logic [63:0]  cond0,
  input  logic [63:0]  cond1,
  input  logic [63:0]  cond2,
  input  logic [63:0]  cond3,
  input  logic [63:0]  cond4,
  input  logic [63:0]  cond5,
  input  logic [63:0]  cond6,
  input  logic [63:0]  cond7,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic [255:0] trace_tdata,
  output logic         trace_tvalid,
  output logic         trace_tlast,
  input  logic         trace_tready,
  output logic         qtr_phase,
  output logic [7:0]   trig,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  // clocks and reset
  logic                              core_reset_n;
  logic                              clk_half;
  logic                              clk_qtr;
  logic                              half_enable;
  logic                              qtr_enable;
  logic                              half_tick;
  logic                              qtr_first;

  // timebase
  logic [TIME_WIDTH-1:0]             now;
  logic [TIME_WIDTH-1:0]             tb_gray;

  // lane links
  logic [LANES-1:0]                  link_valid;
  logic [LANES-1:0][EVENT_WIDTH-1:0] link_event;
  logic [LANES-1:0][TIME_WIDTH-1:0]  link_bound;
  logic [LANES-1:0]                  link_ready;
  logic                              root_valid;
  logic [EVENT_WIDTH-1:0]            root_event;
  logic [7:0]                        fire;

  // register bus
  logic                              bus_valid;
  logic                              bus_write;
  logic [15:2]                       bus_addr;
  logic [31:0]                       bus_wdata;
  logic [LANES-1:0]                  bus_lane;
  logic [31:0]                       global_rdata;
  logic [31:0]                       trigger_rdata;
  logic [31:0]                       history_rdata;
  logic [31:0]                       west_rdata;
  logic [31:0]                       east_rdata;
  logic [LANES-1:0]                  reg_sel;
  logic [1:0]                        reg_we;
  logic [1:0][7:0]                   reg_addr;
  logic [1:0][31:0]                  reg_wdata;
  logic [LANES-1:0]                  reg_ack;
  logic [LANES-1:0][31:0]            reg_rdata;
  logic [LANES-1:0]                  sync_pending;
  logic [LANES-1:0]                  lane_pending;
  logic                              sync_toggle;
  logic [31:0]                       sync_id;

  // history and drain
  logic                              hold_valid;
  logic [10:0]                       hold_pair;
  logic [10:0]                       ring_end;
  logic                              stream_mode;
  logic                              capture_done;
  logic                              restart_pending;
  logic                              read_issue;
  logic [10:0]                       read_pair;
  logic [1:0]                        drain_buffered;
  logic                              overtake;
  logic [31:0]                       overflow_count;
  logic [3:0]                        bank_ce;
  logic [3:0]                        bank_we;
  logic [3:0][7:0]                   bank_addr;
  logic [2*EVENT_WIDTH-1:0]          bank_wdata;
  logic [3:0][2*EVENT_WIDTH-1:0]     bank_rdata;

  // scan chains of the top are stitched after placement
  logic [15:0]                       lane_scan_out;

  // synchronize the core reset
  tea_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  // divide the core clock
  top_clock_divider u_divider (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .test_mode(test_mode),
    .half_enable(half_enable),
    .qtr_enable(qtr_enable),
    .half_tick(half_tick),
    .qtr_first(qtr_first),
    .qtr_phase(qtr_phase)
  );

  tea_clock_gate u_div_half (
    .clk(clk_core),
    .enable(half_enable),
    .test_enable(test_mode),
    .gated_clk(clk_half)
  );

  tea_clock_gate u_div_qtr (
    .clk(clk_core),
    .enable(qtr_enable),
    .test_enable(test_mode),
    .gated_clk(clk_qtr)
  );

  // count time
  top_timebase u_timebase (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .now(now),
    .tb_gray(tb_gray)
  );

  // place the lanes
  tea_lane u_lane0 (
    .lclk(lclk0),
    .lrst_n(lrst0_n),
    .cond(cond0),
    .clk_core(clk_core),
    .core_rst_n(core_reset_n),
    .lane_id(3'd0),
    .tb_gray(tb_gray),
    .reg_sel(reg_sel[0]),
    .reg_we(reg_we[0]),
    .reg_addr(reg_addr[0]),
    .reg_wdata(reg_wdata[0]),
    .reg_ack(reg_ack[0]),
    .reg_rdata(reg_rdata[0]),
    .sync_toggle(sync_toggle),
    .sync_id(sync_id),
    .sync_pending(sync_pending[0]),
    .link_valid(link_valid[0]),
    .link_event(link_event[0]),
    .link_ready(link_ready[0]),
    .link_bound(link_bound[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(lane_scan_out[1:0])
  );

  tea_lane u_lane1 (
    .lclk(lclk1),
    .lrst_n(lrst1_n),
    .cond(cond1),
    .clk_core(clk_core),
    .core_rst_n(core_reset_n),
    .lane_id(3'd1),
    .tb_gray(tb_gray),
    .reg_sel(reg_sel[1]),
    .reg_we(reg_we[0]),
    .reg_addr(reg_addr[0]),
    .reg_wdata(reg_wdata[0]),
    .reg_ack(reg_ack[1]),
    .reg_rdata(reg_rdata[1]),
    .sync_toggle(sync_toggle),
    .sync_id(sync_id),
    .sync_pending(sync_pending[1]),
    .link_valid(link_valid[1]),
    .link_event(link_event[1]),
    .link_ready(link_ready[1]),
    .link_bound(link_bound[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(lane_scan_out[3:2])
  );

  tea_lane u_lane2 (
    .lclk(lclk2),
    .lrst_n(lrst2_n),
    .cond(cond2),
    .clk_core(clk_core),
    .core_rst_n(core_reset_n),
    .lane_id(3'd2),
    .tb_gray(tb_gray),
    .reg_sel(reg_sel[2]),
    .reg_we(reg_we[0]),
    .reg_addr(reg_addr[0]),
    .reg_wdata(reg_wdata[0]),
    .reg_ack(reg_ack[2]),
    .reg_rdata(reg_rdata[2]),
    .sync_toggle(sync_toggle),
    .sync_id(sync_id),
    .sync_pending(sync_pending[2]),
    .link_valid(link_valid[2]),
    .link_event(link_event[2]),
    .link_ready(link_ready[2]),
    .link_bound(link_bound[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(lane_scan_out[5:4])
  );

  tea_lane u_lane3 (
    .lclk(lclk3),
    .lrst_n(lrst3_n),
    .cond(cond3),
    .clk_core(clk_core),
    .core_rst_n(core_reset_n),
    .lane_id(3'd3),
    .tb_gray(tb_gray),
    .reg_sel(reg_sel[3]),
    .reg_we(reg_we[0]),
    .reg_addr(reg_addr[0]),
    .reg_wdata(reg_wdata[0]),
    .reg_ack(reg_ack[3]),
    .reg_rdata(reg_rdata[3]),
    .sync_toggle(sync_toggle),
    .sync_id(sync_id),
    .sync_pending(sync_pending[3]),
    .link_valid(link_valid[3]),
    .link_event(link_event[3]),
    .link_ready(link_ready[3]),
    .link_bound(link_bound[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(lane_scan_out[7:6])
  );

  tea_lane u_lane4 (
    .lclk(lclk4),
    .lrst_n(lrst4_n),
    .cond(cond4),
    .clk_core(clk_core),
    .core_rst_n(core_reset_n),
    .lane_id(3'd4),
    .tb_gray(tb_gray),
    .reg_sel(reg_sel[4]),
    .reg_we(reg_we[1]),
    .reg_addr(reg_addr[1]),
    .reg_wdata(reg_wdata[1]),
    .reg_ack(reg_ack[4]),
    .reg_rdata(reg_rdata[4]),
    .sync_toggle(sync_toggle),
    .sync_id(sync_id),
    .sync_pending(sync_pending[4]),
    .link_valid(link_valid[4]),
    .link_event(link_event[4]),
    .link_ready(link_ready[4]),
    .link_bound(link_bound[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(lane_scan_out[9:8])
  );

  tea_lane u_lane5 (
    .lclk(lclk5),
    .lrst_n(lrst5_n),
    .cond(cond5),
    .clk_core(clk_core),
    .core_rst_n(core_reset_n),
    .lane_id(3'd5),
    .tb_gray(tb_gray),
    .reg_sel(reg_sel[5]),
    .reg_we(reg_we[1]),
    .reg_addr(reg_addr[1]),
    .reg_wdata(reg_wdata[1]),
    .reg_ack(reg_ack[5]),
    .reg_rdata(reg_rdata[5]),
    .sync_toggle(sync_toggle),
    .sync_id(sync_id),
    .sync_pending(sync_pending[5]),
    .link_valid(link_valid[5]),
    .link_event(link_event[5]),
    .link_ready(link_ready[5]),
    .link_bound(link_bound[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(lane_scan_out[11:10])
  );

  tea_lane u_lane6 (
    .lclk(lclk6),
    .lrst_n(lrst6_n),
    .cond(cond6),
    .clk_core(clk_core),
    .core_rst_n(core_reset_n),
    .lane_id(3'd6),
    .tb_gray(tb_gray),
    .reg_sel(reg_sel[6]),
    .reg_we(reg_we[1]),
    .reg_addr(reg_addr[1]),
    .reg_wdata(reg_wdata[1]),
    .reg_ack(reg_ack[6]),
    .reg_rdata(reg_rdata[6]),
    .sync_toggle(sync_toggle),
    .sync_id(sync_id),
    .sync_pending(sync_pending[6]),
    .link_valid(link_valid[6]),
    .link_event(link_event[6]),
    .link_ready(link_ready[6]),
    .link_bound(link_bound[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(lane_scan_out[13:12])
  );

  tea_lane u_lane7 (
    .lclk(lclk7),
    .lrst_n(lrst7_n),
    .cond(cond7),
    .clk_core(clk_core),
    .core_rst_n(core_reset_n),
    .lane_id(3'd7),
    .tb_gray(tb_gray),
    .reg_sel(reg_sel[7]),
    .reg_we(reg_we[1]),
    .reg_addr(reg_addr[1]),
    .reg_wdata(reg_wdata[1]),
    .reg_ack(reg_ack[7]),
    .reg_rdata(reg_rdata[7]),
    .sync_toggle(sync_toggle),
    .sync_id(sync_id),
    .sync_pending(sync_pending[7]),
    .link_valid(link_valid[7]),
    .link_event(link_event[7]),
    .link_ready(link_ready[7]),
    .link_bound(link_bound[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(lane_scan_out[15:14])
  );

  assign scan_out = {3'd0, lane_scan_out};

  // merge the lane streams
  top_merge_tree u_merge (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .port_reset_n(core_rst_n),
    .link_valid(link_valid),
    .link_event(link_event),
    .link_bound(link_bound),
    .link_ready(link_ready),
    .root_valid(root_valid),
    .root_event(root_event)
  );

  // detect coincidences
  top_coincidence u_coincidence (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .root_valid(root_valid),
    .root_event(root_event),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_rdata(trigger_rdata),
    .fire(fire)
  );

  // register the triggers at the pins
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      trig <= '0;
    end else begin
      trig <= fire;
    end
  end

  // Every pulse comes four cycles after a non-late CHANGE event in the root output register.
  // The check also waits for the reset port, because the synchronized reset can read high
  // in the first two cycles of a random start, before any reset has acted.
  assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1 || core_reset_n !== 1'b1) trig != '0 |-> $past(root_valid && root_event[EVENT_TYPE_MSB:EVENT_TYPE_LSB] == TYPE_CHANGE && !root_event[EVENT_LATE_BIT], 4));

  // record the history
  top_history u_history (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .port_reset_n(core_rst_n),
    .half_tick(half_tick),
    .root_valid(root_valid),
    .root_event(root_event),
    .fire(fire),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_rdata(history_rdata),
    .read_pair(read_pair),
    .read_issue(read_issue),
    .drain_buffered(drain_buffered),
    .overtake(overtake),
    .overflow_count(overflow_count),
    .hold_valid(hold_valid),
    .hold_pair(hold_pair),
    .ring_end(ring_end),
    .stream_mode(stream_mode),
    .capture_done(capture_done),
    .restart_pending(restart_pending),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata)
  );

  // store pairs, slot 0 in the low macro and slot 1 in the high one
  tea_sram_256x128 u_bank0_lo (
    .clk(clk_half),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata[127:0]),
    .rdata(bank_rdata[0][127:0])
  );

  tea_sram_256x128 u_bank0_hi (
    .clk(clk_half),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata[255:128]),
    .rdata(bank_rdata[0][255:128])
  );

  tea_sram_256x128 u_bank1_lo (
    .clk(clk_half),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata[127:0]),
    .rdata(bank_rdata[1][127:0])
  );

  tea_sram_256x128 u_bank1_hi (
    .clk(clk_half),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata[255:128]),
    .rdata(bank_rdata[1][255:128])
  );

  tea_sram_256x128 u_bank2_lo (
    .clk(clk_half),
    .ce(bank_ce[2]),
    .we(bank_we[2]),
    .addr(bank_addr[2]),
    .wdata(bank_wdata[127:0]),
    .rdata(bank_rdata[2][127:0])
  );

  tea_sram_256x128 u_bank2_hi (
    .clk(clk_half),
    .ce(bank_ce[2]),
    .we(bank_we[2]),
    .addr(bank_addr[2]),
    .wdata(bank_wdata[255:128]),
    .rdata(bank_rdata[2][255:128])
  );

  tea_sram_256x128 u_bank3_lo (
    .clk(clk_half),
    .ce(bank_ce[3]),
    .we(bank_we[3]),
    .addr(bank_addr[3]),
    .wdata(bank_wdata[127:0]),
    .rdata(bank_rdata[3][127:0])
  );

  tea_sram_256x128 u_bank3_hi (
    .clk(clk_half),
    .ce(bank_ce[3]),
    .we(bank_we[3]),
    .addr(bank_addr[3]),
    .wdata(bank_wdata[255:128]),
    .rdata(bank_rdata[3][255:128])
  );

  // drain the trace
  top_trace_drain u_drain (
    .clk_half(clk_half),
    .clk_qtr(clk_qtr),
    .reset_n(core_reset_n),
    .port_reset_n(core_rst_n),
    .hold_valid(hold_valid),
    .hold_pair(hold_pair),
    .ring_end(ring_end),
    .stream_mode(stream_mode),
    .capture_done(capture_done),
    .restart_pending(restart_pending),
    .read_issue(read_issue),
    .read_pair(read_pair),
    .drain_buffered(drain_buffered),
    .overtake(overtake),
    .overflow_count(overflow_count),
    .bank_rdata(bank_rdata),
    .trace_tdata(trace_tdata),
    .trace_tvalid(trace_tvalid),
    .trace_tlast(trace_tlast),
    .trace_tready(trace_tready)
  );

  // bridge the register port
  top_reg_bridge u_bridge (
    .clk_core(clk_core),
    .clk_qtr(clk_qtr),
    .reset_n(core_reset_n),
    .port_reset_n(core_rst_n),
    .qtr_first(qtr_first),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .local_rdata(global_rdata | trigger_rdata | history_rdata),
    .lane_rdata(west_rdata | east_rdata)
  );

  top_global_regs u_globals (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .now(now),
    .root_valid(root_valid),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_rdata(global_rdata),
    .lane_pending(lane_pending),
    .sync_toggle(sync_toggle),
    .sync_id(sync_id)
  );

  // decode the lane windows at 0x1000 + 0x100 * L
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      bus_lane[l] = bus_addr[15:11] == 5'b00010 && bus_addr[10:8] == 3'(l);
    end
  end

  // One band stage on each side carries requests to the lanes and their answers back.
  top_reg_band u_band_west (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .port_reset_n(core_rst_n),
    .bus_valid(bus_valid),
    .bus_lane(bus_lane[3:0]),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .band_rdata(west_rdata),
    .band_pending(lane_pending[3:0]),
    .reg_sel(reg_sel[3:0]),
    .reg_we(reg_we[0]),
    .reg_addr(reg_addr[0]),
    .reg_wdata(reg_wdata[0]),
    .reg_ack(reg_ack[3:0]),
    .reg_rdata(reg_rdata[3:0]),
    .sync_pending(sync_pending[3:0])
  );

  top_reg_band u_band_east (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .port_reset_n(core_rst_n),
    .bus_valid(bus_valid),
    .bus_lane(bus_lane[7:4]),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .band_rdata(east_rdata),
    .band_pending(lane_pending[7:4]),
    .reg_sel(reg_sel[7:4]),
    .reg_we(reg_we[1]),
    .reg_addr(reg_addr[1]),
    .reg_wdata(reg_wdata[1]),
    .reg_ack(reg_ack[7:4]),
    .reg_rdata(reg_rdata[7:4]),
    .sync_pending(sync_pending[7:4])
  );

endmodule
