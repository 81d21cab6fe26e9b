// Global registers and sync markers
module top_global_regs
  import tea_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [TIME_WIDTH-1:0] now,
  input  logic                  root_valid,

  input  logic                  bus_valid,
  input  logic                  bus_write,
  input  logic [15:2]           bus_addr,
  input  logic [31:0]           bus_wdata,
  output logic [31:0]           bus_rdata,

  input  logic [LANES-1:0]      lane_pending,
  output logic                  sync_toggle,
  output logic [31:0]           sync_id
);

  localparam logic [31:0] BLOCK_ID = 32'h4B54_0005;

  logic [15:0]           time_high;
  logic [TIME_WIDTH-1:0] sync_time;
  logic [31:0]           sync_elapsed;
  logic [15:0]           sync_lost;
  logic [31:0]           merge_count;
  logic [LANES-1:0]      wait_rise;
  logic [LANES-1:0]      wait_fall;
  logic [LANES-1:0]      pending;
  logic                  time_read;
  logic                  time_sample;
  logic                  sync_write;
  logic                  sync_accept;

  // decode accesses
  assign time_read = bus_valid && !bus_write && bus_addr == 14'(16'h0004 >> 2);
  assign sync_write = bus_write && bus_addr == 14'(16'h0010 >> 2);
  assign sync_accept = sync_write && pending == '0;

  // Latch the upper time at the edge where the bridge samples the lower half
  // The bridge samples local registers one cycle after the access.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      time_sample <= 1'b0;
    end else begin
      time_sample <= time_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      time_high <= '0;
    end else if (time_sample) begin
      time_high <= now[47:32];
    end
  end

  // accept or refuse a marker
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sync_id <= '0;
      sync_time <= '0;
      sync_toggle <= 1'b0;
      sync_elapsed <= '0;
      sync_lost <= '0;
    end else begin
      if (sync_accept) begin
        sync_id <= bus_wdata;
        sync_time <= now;
        sync_toggle <= !sync_toggle;
      end
      if (sync_accept) begin
        sync_elapsed <= '0;
      end else if (sync_elapsed != '1) begin
        sync_elapsed <= sync_elapsed + 32'd1;
      end
      if (sync_write && !sync_accept && sync_lost != '1) begin
        sync_lost <= sync_lost + 16'd1;
      end
    end
  end

  // A lane's marker counts as pending from the accepted write until its
  // sync_pending has been seen high and then low again, because the toggle takes
  // a few cycles to reach the lane.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_rise <= '0;
      wait_fall <= '0;
    end else begin
      wait_rise <= sync_accept ? '1 : (wait_rise & ~lane_pending);
      wait_fall <= (wait_fall & lane_pending) | (wait_rise & lane_pending);
    end
  end

  assign pending = wait_rise | wait_fall;

  // count merged events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_count <= '0;
    end else if (root_valid) begin
      merge_count <= merge_count + 32'd1;
    end
  end

  // select read data
  always_comb begin
    case (bus_addr)
      14'(16'h0000 >> 2): bus_rdata = BLOCK_ID;
      14'(16'h0004 >> 2): bus_rdata = now[31:0];
      14'(16'h0008 >> 2): bus_rdata = {16'd0, time_high};
      14'(16'h0010 >> 2): bus_rdata = sync_id;
      14'(16'h0014 >> 2): bus_rdata = sync_time[31:0];
      14'(16'h0018 >> 2): bus_rdata = {16'd0, sync_time[47:32]};
      14'(16'h001C >> 2): bus_rdata = sync_elapsed;
      14'(16'h0020 >> 2): bus_rdata = {sync_lost, 8'd0, pending};
      14'(16'h0024 >> 2): bus_rdata = merge_count;
      default: bus_rdata = '0;
    endcase
  end

endmodule
