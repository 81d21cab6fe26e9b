// Four-state reset check
`timescale 1ns/1ps

module reset_x_tb;

  localparam int LANES = 8;
  localparam realtime CORE_HALF = 0.5ns;

  // Core reset and lane resets are held one clk_core cycle past their minimum pulses.
  localparam int CORE_RESET_CYCLES = 4 + 1;
  localparam int LANE_RESET_CYCLES = 2 + 1;
  localparam int IDLE_CYCLES = 1000;

  // Lane clocks from the fastest allowed to 10 MHz, so that the slow lanes see no edge in reset
  localparam realtime LANE_PERIOD [LANES] = '{1.25ns, 1.6ns, 2.0ns, 2.7ns, 3.3ns, 5.0ns, 7.5ns, 100.0ns};

  logic              clk_core;
  logic              core_rst_n;
  logic [LANES-1:0]  lclk;
  logic [LANES-1:0]  lrst_n;
  logic [63:0]       cond [LANES];
  logic              cfg_req;
  logic              cfg_we;
  logic [15:0]       cfg_addr;
  logic [31:0]       cfg_wdata;
  logic              cfg_ack;
  logic [31:0]       cfg_rdata;
  logic [255:0]      trace_tdata;
  logic              trace_tvalid;
  logic              trace_tlast;
  logic              trace_tready;
  logic              qtr_phase;
  logic [7:0]        trig;
  logic              test_mode;
  logic              scan_en;
  logic [18:0]       scan_in;
  logic [18:0]       scan_out;

  int                unknown_cycles [string];
  realtime           first_unknown [string];
  int                unknown_reads;
  int                reads;
  int                planned_reads;
  int                checked_cycles;
  bit                watching;
  int                read_file;

  knot_tea dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .lclk0(lclk[0]),
    .lclk1(lclk[1]),
    .lclk2(lclk[2]),
    .lclk3(lclk[3]),
    .lclk4(lclk[4]),
    .lclk5(lclk[5]),
    .lclk6(lclk[6]),
    .lclk7(lclk[7]),
    .lrst0_n(lrst_n[0]),
    .lrst1_n(lrst_n[1]),
    .lrst2_n(lrst_n[2]),
    .lrst3_n(lrst_n[3]),
    .lrst4_n(lrst_n[4]),
    .lrst5_n(lrst_n[5]),
    .lrst6_n(lrst_n[6]),
    .lrst7_n(lrst_n[7]),
    .cond0(cond[0]),
    .cond1(cond[1]),
    .cond2(cond[2]),
    .cond3(cond[3]),
    .cond4(cond[4]),
    .cond5(cond[5]),
    .cond6(cond[6]),
    .cond7(cond[7]),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .trace_tdata(trace_tdata),
    .trace_tvalid(trace_tvalid),
    .trace_tlast(trace_tlast),
    .trace_tready(trace_tready),
    .qtr_phase(qtr_phase),
    .trig(trig),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF) clk_core = !clk_core;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    initial begin
      lclk[lane] = 1'b0;
      #(0.1ns * lane);
      forever #(LANE_PERIOD[lane] / 2) lclk[lane] = !lclk[lane];
    end
  end

  // Control outputs
  // Every handshake, strobe and phase output counts, trace_tlast included, because the
  // fabric may register it without looking at trace_tvalid. cfg_rdata counts because the
  // port defines it as 0 whenever cfg_ack is 0. trace_tdata is data under trace_tvalid, and
  // scan_out carries chain data, which has meaning only in shift mode.
  function automatic void note_unknown(string name, logic unknown);
    if (unknown) begin
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = $realtime;
        $display("reset_x: %s unknown at %0t", name, $realtime);
      end
      unknown_cycles[name]++;
    end
  endfunction

  // Check every cycle once the watch starts
  always @(negedge clk_core) begin
    if (watching) begin
      checked_cycles++;
      note_unknown("cfg_ack", $isunknown(cfg_ack));
      note_unknown("cfg_rdata", $isunknown(cfg_rdata));
      note_unknown("trace_tvalid", $isunknown(trace_tvalid));
      note_unknown("trace_tlast", $isunknown(trace_tlast));
      note_unknown("trig", $isunknown(trig));
      note_unknown("qtr_phase", $isunknown(qtr_phase));
    end
  end

  // Wait for a rising clk_core edge that is also a clk_qtr edge
  task automatic wait_qtr_edge();
    logic phase;
    do begin
      @(negedge clk_core);
      phase = qtr_phase;
      @(posedge clk_core);
    end while (phase !== 1'b1);
  endtask

  // Read one register and check its data
  task automatic read_register(input logic [15:0] address, output bit acknowledged);
    int waited;
    #(0.25ns);
    cfg_addr = address;
    cfg_we = 1'b0;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      wait_qtr_edge();
      @(negedge clk_core);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 16);
    acknowledged = cfg_ack === 1'b1;
    reads++;
    if (read_file != 0) begin
      $fdisplay(read_file, "%04h %s", address, acknowledged ? $sformatf("%h", cfg_rdata) : "none");
    end
    if (!acknowledged) begin
      $display("reset_x: no cfg_ack for a read of 0x%04h", address);
    end else if ($isunknown(cfg_rdata)) begin
      unknown_reads++;
      if (unknown_reads <= 10) begin
        $display("reset_x: read of 0x%04h returned %h", address, cfg_rdata);
      end
    end
    cfg_req = 1'b0;
    wait_qtr_edge();
  endtask

  // Read the register map, and stop at the first request that gets no acknowledge
  task automatic read_every_register();
    logic [15:0] addresses [$];
    bit acknowledged;
    for (int address = 'h0000; address <= 'h0024; address += 4) addresses.push_back(16'(address));
    for (int address = 'h0100; address < 'h0180; address += 4) addresses.push_back(16'(address));
    for (int address = 'h0200; address <= 'h0210; address += 4) addresses.push_back(16'(address));
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = 'h00; offset < 'hC0; offset += 4) addresses.push_back(16'('h1000 + lane * 'h100 + offset));
    end
    planned_reads = addresses.size();
    $display("reset_x: reading %0d registers", planned_reads);
    foreach (addresses[index]) begin
      read_register(addresses[index], acknowledged);
      if (!acknowledged) begin
        return;
      end
      if (addresses[index][7:0] == 8'hBC) begin
        $display("reset_x: registers up to 0x%04h read", addresses[index]);
      end
    end
  endtask

  initial begin
    int failures;
    string read_name;
    unknown_reads = 0;
    reads = 0;
    checked_cycles = 0;
    watching = 1'b0;

    // Record every read for a comparison between runs when a file is given
    read_file = 0;
    if ($value$plusargs("reads=%s", read_name)) begin
      read_file = $fopen(read_name, "w");
      if (read_file == 0) begin
        $fatal(1, "reset_x: cannot write %s", read_name);
      end
    end

    // Drive every input from time 0 and assert both resets
    core_rst_n = 1'b0;
    lrst_n = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      cond[lane] = {32'hA5A5_0F0F, 24'h0, 5'(lane), 3'h5};
    end
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    trace_tready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("reset_x: every register starts unknown, core and lane resets asserted");

    // Watch from the third clk_core edge, where the outputs are defined even in reset,
    // and release the lane resets, then the core reset
    for (int edge_count = 1; edge_count <= CORE_RESET_CYCLES; edge_count++) begin
      @(posedge clk_core);
      if (edge_count == 3) begin
        watching = 1'b1;
      end
      if (edge_count == LANE_RESET_CYCLES) begin
        #(0.25ns);
        lrst_n = '1;
        $display("reset_x: lane resets released at %0t", $realtime);
      end
    end
    #(0.25ns);
    core_rst_n = 1'b1;
    $display("reset_x: core reset released at %0t", $realtime);

    // Idle after reset, past the slowest lane's handshake
    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("reset_x: %0d idle cycles checked", checked_cycles);

    // Read the whole register map once
    read_every_register();

    // Report each output that was unknown
    failures = 0;
    foreach (unknown_cycles[name]) begin
      $display("reset_x: %s unknown in %0d of %0d cycles, first at %0t", name, unknown_cycles[name],
               checked_cycles, first_unknown[name]);
      failures++;
    end
    if (unknown_reads != 0) begin
      $display("reset_x: %0d of %0d register reads returned unknown bits", unknown_reads, reads);
      failures++;
    end
    if (reads != planned_reads) begin
      $display("reset_x: only %0d of %0d registers read", reads, planned_reads);
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "reset_x: FAIL");
    end
    if (read_file != 0) begin
      $fclose(read_file);
    end
    $display("reset_x: %0d cycles and %0d register reads checked", checked_cycles, reads);
    $display("RESET-X PASS");
    $finish;
  end

endmodule
