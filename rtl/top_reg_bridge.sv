// Register port bridge
module top_reg_bridge (
  input  logic        clk_core,
  input  logic        clk_qtr,
  input  logic        reset_n,
  input  logic        port_reset_n,
  input  logic        qtr_first,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:2] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] local_rdata,
  input  logic [31:0] lane_rdata
);

  // clk_qtr side
  logic        request_seen;
  logic        request_we;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;
  logic        busy;
  logic        done;

  // clk_core side
  logic        start;
  logic        bus_we;
  logic [3:0]  step;
  logic [31:0] local_sample;
  logic [31:0] local_held;
  logic        response_valid;
  logic [31:0] response_data;

  // sample the port
  always_ff @(posedge clk_qtr) begin
    if (!reset_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= cfg_req;
    end
  end

  always_ff @(posedge clk_qtr) begin
    request_we <= cfg_we;
    request_addr <= cfg_addr[15:2];
    request_wdata <= cfg_wdata;
  end

  // After an acknowledge, wait for cfg_req low before taking another request.
  always_ff @(posedge clk_qtr) begin
    if (!reset_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      busy <= (request_seen && !busy && !done) || (busy && !response_valid);
      done <= (busy && response_valid) || (done && request_seen);
      cfg_ack <= busy && response_valid;
      cfg_rdata <= (busy && response_valid) ? response_data : '0;
    end
  end

  // The clk_core side takes the request in the first core cycle of the clk_qtr
  // cycle, from pin registers that hold it for the whole clk_qtr cycle.
  assign start = qtr_first && request_seen && !busy && !done;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      bus_valid <= 1'b0;
      step <= '0;
    end else begin
      bus_valid <= start;
      step <= {step[2:0], bus_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      bus_we <= request_we;
      bus_addr <= request_addr;
      bus_wdata <= request_wdata;
    end
  end

  assign bus_write = bus_valid && bus_we;

  // Local registers are sampled one cycle after a write would take effect, and
  // the lanes answer three cycles later. The address and bus_we stay put from
  // the start edge, so the read decode has two cycles (a multicycle path). The
  // sample is held through a second register, so that a metal fix in front of
  // the held data finds a register to register path.
  always_ff @(posedge clk_core) begin
    if (step[0]) begin
      local_sample <= local_rdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (step[1]) begin
      local_held <= bus_we ? '0 : local_sample;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= step[3] || (response_valid && !start);
    end
  end

  always_ff @(posedge clk_core) begin
    if (step[3]) begin
      response_data <= bus_we ? '0 : (local_held | lane_rdata);
    end
  end

  // The request and its response stay put while the other side reads them.
  // The checks also wait for the reset port, because a random start can show the
  // synchronized reset high for two cycles before any reset has acted.
  assert property (@(posedge clk_core) disable iff (port_reset_n !== 1'b1 || reset_n !== 1'b1) !start |=> $stable(bus_addr) && $stable(bus_wdata) && $stable(bus_we));
  assert property (@(posedge clk_core) disable iff (port_reset_n !== 1'b1 || reset_n !== 1'b1) response_valid && !start |=> $stable(response_data));
  // The local read samples an address that was loaded two edges before, and
  // holds the sample while the address still stands.
  assert property (@(posedge clk_core) disable iff (port_reset_n !== 1'b1 || reset_n !== 1'b1) step[0] |-> $stable(bus_addr) && $stable(bus_we));
  assert property (@(posedge clk_core) disable iff (port_reset_n !== 1'b1 || reset_n !== 1'b1) step[1] |-> $stable(bus_addr) && $stable(bus_we));

endmodule
