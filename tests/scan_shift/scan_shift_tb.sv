// Scan shift check
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 19;
`else
  localparam int CHAINS = 2;
`endif
  localparam int PATTERN_BITS = 256;
  localparam realtime HALF_PERIOD = 5ns;

  logic              clock;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  bit                invert [CHAINS];
  bit                pattern [CHAINS][$];
  int                mismatches [CHAINS];
  int                early [CHAINS];
  int                longest;
  int                failed;

  // Run every clock from one 100 MHz source, with resets released and functional inputs quiet
`ifdef SCAN_TOP
  logic [255:0] trace_tdata;
  logic [31:0]  cfg_rdata;
  logic [7:0]   trig;
  logic         cfg_ack;
  logic         trace_tvalid;
  logic         trace_tlast;
  logic         qtr_phase;

  knot_tea dut (
    .clk_core(clock),
    .core_rst_n(1'b1),
    .lclk0(clock),
    .lclk1(clock),
    .lclk2(clock),
    .lclk3(clock),
    .lclk4(clock),
    .lclk5(clock),
    .lclk6(clock),
    .lclk7(clock),
    .lrst0_n(1'b1),
    .lrst1_n(1'b1),
    .lrst2_n(1'b1),
    .lrst3_n(1'b1),
    .lrst4_n(1'b1),
    .lrst5_n(1'b1),
    .lrst6_n(1'b1),
    .lrst7_n(1'b1),
    .cond0(64'd0),
    .cond1(64'd0),
    .cond2(64'd0),
    .cond3(64'd0),
    .cond4(64'd0),
    .cond5(64'd0),
    .cond6(64'd0),
    .cond7(64'd0),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(16'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .trace_tdata(trace_tdata),
    .trace_tvalid(trace_tvalid),
    .trace_tlast(trace_tlast),
    .trace_tready(1'b1),
    .qtr_phase(qtr_phase),
    .trig(trig),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  logic [127:0] link_event;
  logic [47:0]  link_bound;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         sync_pending;
  logic         link_valid;

  tea_lane dut (
    .lclk(clock),
    .lrst_n(1'b1),
    .cond(64'd0),
    .clk_core(clock),
    .core_rst_n(1'b1),
    .lane_id(3'd0),
    .tb_gray(48'd0),
    .reg_sel(1'b0),
    .reg_we(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .sync_toggle(1'b0),
    .sync_id(32'd0),
    .sync_pending(sync_pending),
    .link_valid(link_valid),
    .link_event(link_event),
    .link_ready(1'b0),
    .link_bound(link_bound),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  initial begin
    clock = 1'b0;
    forever #(HALF_PERIOD) clock = !clock;
  end

  initial begin
    failed = 0;
    longest = 0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // Take the chain lengths and polarities traced from the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), flag)) begin
        $fatal(1, "scan_shift: no length or polarity for chain %0d", chain);
      end
      invert[chain] = flag != 0;
      if (length[chain] < 1) begin
        $fatal(1, "scan_shift: chain %0d has no flops", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      $display("scan_shift: chain %0d, %0d flops, output %s", chain, length[chain],
               invert[chain] ? "inverted" : "true");
    end

    // Draw a random pattern for each chain, long enough to fill the longest chain and then some
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < longest + PATTERN_BITS; bit_index++) begin
        pattern[chain].push_back(1'($urandom));
      end
    end
    $display("scan_shift: shifting %0d cycles at 100 MHz", longest + PATTERN_BITS);

    // Sample each output after the rising edges so far, then drive the next bit, at every falling edge
    for (int cycle = 0; cycle <= longest + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            early[chain]++;
          end
        end else if (cycle < length[chain] + PATTERN_BITS) begin
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[chain][cycle - length[chain]] ^ invert[chain]);
            end
          end
        end
      end
      if (cycle < longest + PATTERN_BITS) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern[chain][cycle];
        end
      end
      if (cycle % 1000 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
      end
      @(negedge clock);
    end

    // A known output before the chain is full means the chain is shorter than traced.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || early[chain] != 0) begin
        failed++;
        $display("scan_shift: chain %0d FAIL, %0d of %0d bits wrong, %0d known outputs before the chain was full",
                 chain, mismatches[chain], PATTERN_BITS, early[chain]);
      end else begin
        $display("scan_shift: chain %0d passes, %0d bits after %0d flops", chain, PATTERN_BITS, length[chain]);
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN-SHIFT PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
