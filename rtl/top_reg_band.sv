// Register bus band stage
module top_reg_band (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            port_reset_n,

  input  logic            bus_valid,
  input  logic [3:0]      bus_lane,
  input  logic            bus_write,
  input  logic [15:2]     bus_addr,
  input  logic [31:0]     bus_wdata,
  output logic [31:0]     band_rdata,
  output logic [3:0]      band_pending,

  output logic [3:0]      reg_sel,
  output logic            reg_we,
  output logic [7:0]      reg_addr,
  output logic [31:0]     reg_wdata,
  input  logic [3:0]      reg_ack,
  input  logic [3:0][31:0] reg_rdata,
  input  logic [3:0]      sync_pending
);

  logic [3:0] sel_delay [2];

  // pass the request to the lanes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reg_sel <= '0;
    end else begin
      reg_sel <= bus_valid ? bus_lane : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_valid) begin
      reg_we <= bus_write;
      reg_addr <= {bus_addr[7:2], 2'b00};
      reg_wdata <= bus_wdata;
    end
  end

  // Lanes drive zero read data without an acknowledge, so the answers are ORed.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      band_rdata <= '0;
      band_pending <= '0;
    end else begin
      band_rdata <= reg_rdata[0] | reg_rdata[1] | reg_rdata[2] | reg_rdata[3];
      band_pending <= sync_pending;
    end
  end

  // time the lane answers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sel_delay[0] <= '0;
      sel_delay[1] <= '0;
    end else begin
      sel_delay[0] <= reg_sel;
      sel_delay[1] <= sel_delay[0];
    end
  end

  // The checks also wait for the reset port, because a random start can show the
  // synchronized reset high for two cycles before any reset has acted.
  assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1 || reset_n !== 1'b1) reg_ack == sel_delay[1]);

endmodule
