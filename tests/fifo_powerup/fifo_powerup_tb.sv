// FIFO pointers at power-up
`timescale 1ns/1ps

module fifo_powerup_tb;

  import tea_pkg::*;

  // Write pointer counts at power-up: the four codes that depth 14 never uses, a count whose Gray copy
  // disagrees with it, and an unknown value
  localparam int CASES = 6;
  localparam logic [4:0] START_COUNT [CASES] = '{5'd0, 5'd1, 5'd30, 5'd31, 5'd7, 5'bx};
  localparam logic [4:0] START_GRAY [CASES] = '{5'b00000, 5'b00001, 5'b10001, 5'b10000, 5'b01110, 5'bx};
  localparam logic [4:0] START_READ [CASES] = '{5'd31, 5'd30, 5'd1, 5'd0, 5'd20, 5'bx};

  localparam int CHANGES = 30;
  localparam realtime CORE_HALF = 0.5ns;
  localparam realtime LANE_PERIOD = 1.25ns;

  logic                  clk_core;
  logic                  lclk;
  logic                  core_rst_n;
  logic                  lrst_n;
  logic [63:0]           cond;
  logic [TIME_WIDTH-1:0] now;
  logic [TIME_WIDTH-1:0] tb_gray;
  logic                  reg_sel;
  logic                  reg_we;
  logic [7:0]            reg_addr;
  logic [31:0]           reg_wdata;
  bit                    watching;
  bit                    changing;
  logic [63:0]           sent [$];
  int                    events [CASES];
  int                    wrong [CASES];
  int                    failures;

  // Clocks, the timebase and its Gray copy
  initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF) clk_core = !clk_core;
  end

  initial begin
    lclk = 1'b0;
    #0.3ns;
    forever #(LANE_PERIOD / 2) lclk = !lclk;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  assign tb_gray = now ^ (now >> 1);

  // Change the bus on every lclk edge while asked to, a quarter period after the edge
  always @(posedge lclk) begin
    if (changing) begin
      #(LANE_PERIOD / 4);
      cond = {8'hF1, 24'(sent.size()), 32'hC0DE_0000 + 32'(sent.size())};
      sent.push_back(cond);
    end
  end

  for (genvar index = 0; index < CASES; index++) begin : g_case
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        sync_pending;
    logic        link_valid;
    logic [127:0] link_event;
    logic [47:0] link_bound;
    logic [1:0]  scan_out;

    tea_lane dut (
      .lclk(lclk),
      .lrst_n(lrst_n),
      .cond(cond),
      .clk_core(clk_core),
      .core_rst_n(core_rst_n),
      .lane_id(3'(index)),
      .tb_gray(tb_gray),
      .reg_sel(reg_sel),
      .reg_we(reg_we),
      .reg_addr(reg_addr),
      .reg_wdata(reg_wdata),
      .reg_ack(reg_ack),
      .reg_rdata(reg_rdata),
      .sync_toggle(1'b0),
      .sync_id(32'h0),
      .sync_pending(sync_pending),
      .link_valid(link_valid),
      .link_event(link_event),
      .link_ready(1'b1),
      .link_bound(link_bound),
      .test_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(2'b00),
      .scan_out(scan_out)
    );

    // Put the pointers on their power-up values before the first clock edge, and let them go
    initial begin
      events[index] = 0;
      wrong[index] = 0;
      force dut.u_fifo.write_count = START_COUNT[index];
      force dut.u_fifo.write_gray = START_GRAY[index];
      force dut.u_fifo.read_count = START_READ[index];
      force dut.u_fifo.read_gray = START_READ[index] ^ (START_READ[index] >> 1);
      #0.1ns;
      release dut.u_fifo.write_count;
      release dut.u_fifo.write_gray;
      release dut.u_fifo.read_count;
      release dut.u_fifo.read_gray;
      $display("fifo_powerup: case %0d starts with write count %b, Gray %b, read count %b", index,
               dut.u_fifo.write_count, dut.u_fifo.write_gray, dut.u_fifo.read_count);
      @(posedge lclk);
      #0.01ns;
      $display("fifo_powerup: case %0d has write count %b, Gray %b after the first lclk edge", index,
               dut.u_fifo.write_count, dut.u_fifo.write_gray);
    end

    // Check the link once the core reset has acted: no event, and none unknown, unless a change was made
    always @(posedge clk_core) begin
      if (watching) begin
        if ($isunknown(link_valid)) begin
          wrong[index]++;
          if (wrong[index] <= 3) begin
            $display("fifo_powerup: case %0d: link_valid unknown at %0t", index, $realtime);
          end
        end else if (link_valid) begin
          if (events[index] >= sent.size()) begin
            wrong[index]++;
            if (wrong[index] <= 3) begin
              $display("fifo_powerup: case %0d: event %h sent with no change to send at %0t", index, link_event,
                       $realtime);
            end
          end else if (link_event[EVENT_TYPE_MSB:EVENT_TYPE_LSB] !== TYPE_CHANGE
                       || link_event[EVENT_VECTOR_MSB:EVENT_VECTOR_LSB] !== sent[events[index]]) begin
            wrong[index]++;
            if (wrong[index] <= 3) begin
              $display("fifo_powerup: case %0d: event %0d is %h, expected a change to %h", index, events[index],
                       link_event, sent[events[index]]);
            end
          end
          events[index]++;
        end
      end
    end
  end

  // Access a lane register of every case at once, as the top's register band does
  task automatic lane_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(negedge clk_core);
    reg_sel = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk_core);
    reg_sel = 1'b0;
    @(negedge clk_core);
    @(negedge clk_core);
  endtask

  task automatic step(string text);
    $display("fifo_powerup: %s at %0t", text, $realtime);
  endtask

  initial begin
    failures = 0;
    watching = 1'b0;
    changing = 1'b0;
    core_rst_n = 1'b0;
    lrst_n = 1'b0;
    cond = 64'h0123_4567_89AB_CDEF;
    reg_sel = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    fork
      begin
        #20us;
        $display("FIFO-POWERUP FAIL");
        $error("fifo_powerup: watchdog expired");
        $finish;
      end
    join_none

    step("pointers forced to unused codes 0, 1, 30 and 31, to a disagreeing Gray copy and to X");
    repeat (4) @(posedge clk_core);
    watching = 1'b1;
    #7ns;
    lrst_n = 1'b1;
    repeat (12) @(posedge clk_core);
    @(negedge clk_core);
    core_rst_n = 1'b1;

    step("resets released, lanes idle and disabled");
    repeat (300) @(posedge clk_core);

    step("lanes enabled with a steady bus");
    lane_access(1'b1, 8'h00, 32'h1);
    repeat (300) @(posedge clk_core);

    step($sformatf("%0d changes on successive lclk edges", CHANGES));
    changing = 1'b1;
    wait (sent.size() == CHANGES);
    changing = 1'b0;
    repeat (200) @(posedge clk_core);

    for (int index = 0; index < CASES; index++) begin
      failures += wrong[index] + int'(events[index] != CHANGES);
      step($sformatf("case %0d: %0d events, %0d wrong, %0d expected", index, events[index], wrong[index], CHANGES));
    end
    if (failures == 0) begin
      $display("FIFO-POWERUP PASS");
    end else begin
      $display("FIFO-POWERUP FAIL");
      $error("fifo_powerup: %0d failures", failures);
    end
    $finish;
  end

endmodule
