// Knot-TEA testbench
module knot_tea_tb;

  import tea_tb_pkg::*;

  // stimulus modes
  localparam int HOLD = 0;
  localparam int SATURATE = 1;
  localparam int RANDOM = 2;

  // marker bytes for directed qualifier hits, never produced by the patterns
  localparam bit [7:0] MARK = 8'h5A;
  localparam bit [7:0] MARK_OTHER = 8'h6B;

  real period_ns;
  real fastest_lane;
  string test_name;
  int seed;
  int errors;
  longint cycle;
  bit checking;

  logic clk_core;
  logic core_rst_n;
  logic [7:0] lclk;
  logic [7:0] lrst_n;
  logic [7:0][63:0] cond;
  logic cfg_req;
  logic cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [255:0] trace_tdata;
  logic trace_tvalid;
  logic trace_tlast;
  logic trace_tready;
  logic qtr_phase;
  logic [7:0] trig;
  logic test_mode;
  logic scan_en;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  // lane stimulus controls
  real lane_period [LANES];
  bit lane_running [LANES];
  int lane_mode [LANES];
  int lane_percent [LANES];
  bit [63:0] lane_hold [LANES];
  int lane_edges [LANES];

  // trace_tready pattern
  int ready_percent;

  // last HIST_CTRL value written
  bit [31:0] history_control;

  // counter values at the last snapshot, in the block and in the model
  bit [31:0] counter_base [LANES][3];
  longint model_base [LANES][3];

  // measurement counters
  longint qtr_cycles;
  longint trig_pulses [TRIGGERS];
  longint last_pulse [TRIGGERS];
  longint control_ack [TRIGGERS];

  // qtr_phase checks
  bit qtr_phase_seen;
  bit reset_acted;
  int qtr_gap;
  int reset_edges;
  int after_reset;
  int test_cycles;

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

  for (genvar lane = 0; lane < LANES; lane++) begin : g_driver
    tea_lane_driver #(.LANE(lane)) driver (
      .period_ns(lane_period[lane]),
      .running(lane_running[lane]),
      .mode(lane_mode[lane]),
      .change_percent(lane_percent[lane]),
      .hold_value(lane_hold[lane]),
      .lclk(lclk[lane]),
      .cond(cond[lane]),
      .edges(lane_edges[lane])
    );
  end

  tea_cfg_master master (
    .clk_core(clk_core),
    .qtr_phase(qtr_phase),
    .checking(checking),
    .core_rst_n(core_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  tea_ref_model model (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .checking(checking),
    .lclk(lclk),
    .lrst_n(lrst_n),
    .cond(cond),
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
    .trig(trig)
  );

  initial begin
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    fastest_lane = 1.25;
    if ($value$plusargs("lclk_period_ns=%f", fastest_lane)) begin
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    checking = 1'b0;
    ready_percent = 100;
    history_control = '0;
    qtr_cycles = 0;
    for (int trigger = 0; trigger < TRIGGERS; trigger++) begin
      trig_pulses[trigger] = 0;
      last_pulse[trigger] = 0;
      control_ack[trigger] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int counter = 0; counter < 3; counter++) begin
        counter_base[lane][counter] = '0;
        model_base[lane][counter] = 0;
      end
    end
    clk_core = 1'b0;
    core_rst_n = 1'b0;
    lrst_n = '0;
    trace_tready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_period[lane] = fastest_lane;
      lane_running[lane] = 1'b1;
      lane_mode[lane] = HOLD;
      lane_percent[lane] = 0;
      lane_hold[lane] = '0;
    end
  end

  // A core reset clears HIST_CTRL
  always @(negedge core_rst_n) begin
    history_control = '0;
  end

  // Core clock
  initial begin
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      reset_edges <= reset_edges + 1;
    end else begin
      reset_edges <= 0;
      if (reset_edges >= 3) begin
        reset_acted <= 1'b1;
      end
    end
  end

  // Drive trace_tready after each clk_qtr edge, as the fabric's register would
  // Draw nothing before the first core reset has acted, because qtr_phase comes from the block's power-up state
  // until then and the draws would shift every later stimulus.
  always @(posedge clk_core) begin
    if (reset_acted && qtr_phase_seen) begin
      #(period_ns / 4.0);
      trace_tready = int'($urandom_range(99, 0)) < ready_percent;
    end
  end

  // qtr_phase: every fourth cycle in operation, and every cycle through a core reset
  initial begin
    qtr_phase_seen = 1'b0;
    reset_acted = 1'b0;
    qtr_gap = 0;
    reset_edges = 0;
    after_reset = 2;
    test_cycles = 0;
  end

  always @(negedge clk_core) begin
    qtr_phase_seen = qtr_phase === 1'b1;
    test_cycles = test_mode ? test_cycles + 1 : 0;
    if (test_mode) begin
      after_reset = 2;
      if (checking && test_cycles > 1 && qtr_phase !== 1'b1) begin
        error($sformatf("qtr_phase %b in test mode", qtr_phase));
      end
    end else if (!core_rst_n) begin
      after_reset = 2;
      if (checking && reset_edges >= 3 && qtr_phase !== 1'b1) begin
        error($sformatf("qtr_phase %b in core reset", qtr_phase));
      end
    end else if (checking) begin
      qtr_gap++;
      if (qtr_phase === 1'b1) begin
        qtr_cycles++;
        if (after_reset == 0 && qtr_gap != 4) begin
          error($sformatf("qtr_phase came %0d cycles after the last", qtr_gap));
        end
        if (after_reset == 1) begin
          after_reset = 0;
        end
        qtr_gap = 0;
      end else if (qtr_phase !== 1'b0) begin
        error($sformatf("qtr_phase is %b", qtr_phase));
      end else begin
        if (after_reset == 2) begin
          after_reset = 1;
        end
        if (qtr_gap > 4) begin
          error("qtr_phase missing");
        end
      end
    end
    if (checking && core_rst_n) begin
      for (int trigger = 0; trigger < TRIGGERS; trigger++) begin
        trig_pulses[trigger] += longint'(trig[trigger] === 1'b1);
        if (trig[trigger] === 1'b1) begin
          last_pulse[trigger] = cycle;
        end
      end
    end

    // Note the acknowledge of each TRIG_CTRL write
    if (qtr_phase && cfg_ack && cfg_req && cfg_we && cfg_addr[15:8] == 8'h01 && !cfg_addr[7] && cfg_addr[3:2] == 2'd0) begin
      control_ack[cfg_addr[6:4]] = cycle;
    end
  end

  // Common helpers

  function automatic void error(string text);
    errors++;
    $error("bench: %s (cycle %0d)", text, cycle);
  endfunction

  task automatic step(string text);
    $display("%s: %s (cycle %0d)", test_name, text, cycle);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Register writes and checked reads are queued in order, and a read waits for its own result
  function automatic void reg_write(bit [15:0] address, bit [31:0] data);
    master.write(address, data);
  endfunction

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    master.read(address, data);
  endtask

  function automatic void expect_read(bit [15:0] address, bit [31:0] expected, string what);
    master.check(address, expected, what);
  endfunction

  task automatic port_idle();
    master.flush();
  endtask

  // Read TIME_LO, and teach the model where the timebase started
  task automatic read_time(output longint value);
    bit [31:0] data;
    longint first;
    first = model.cycle;
    master.read(REG_TIME_LO, data);
    value = longint'(data);
    model.learn_time(first, model.cycle, value);
  endtask

  // Lane settings for its clock, as the interface gives them
  function automatic int lane_compensation(real period);
    return int'($ceil(period / period_ns)) + 1;
  endfunction

  function automatic int lane_hb_delay(real period);
    return int'($ceil(3.0 * period / period_ns));
  endfunction

  task automatic set_lane_clock(int lane, real period);
    lane_period[lane] = period;
    reg_write(lane_address(lane, COMPENSATION), lane_compensation(period));
    reg_write(lane_address(lane, HB_DELAY), lane_hb_delay(period));
    port_idle();
  endtask

  task automatic wait_lane_status(int lane, int bit_index, bit level, int limit);
    bit [31:0] data;
    for (int poll = 0; poll < limit; poll++) begin
      reg_read(lane_address(lane, LANE_STATUS), data);
      if (data[bit_index] == level) begin
        return;
      end
    end
    error($sformatf("lane %0d status bit %0d never reached %0d (reads %h)", lane, bit_index, level, data));
  endtask

  task automatic enable_lane(int lane);
    reg_write(lane_address(lane, LANE_CTRL), 1);
    wait_lane_status(lane, 0, 1'b1, 40);
  endtask

  task automatic disable_lane(int lane);
    reg_write(lane_address(lane, LANE_CTRL), 0);
    wait_lane_status(lane, 0, 1'b0, 40);
  endtask

  // Present one value on a lane and wait until the lane has registered it
  task automatic present(int lane, bit [63:0] value);
    int target;
    lane_hold[lane] = value;
    lane_mode[lane] = HOLD;
    target = lane_edges[lane] + 2;
    wait (lane_edges[lane] >= target);
  endtask

  task automatic lane_wait_edges(int lane, int count);
    int target;
    target = lane_edges[lane] + count;
    wait (lane_edges[lane] >= target);
  endtask

  // Stop every lane's changes, keeping the value on the bus
  task automatic hold_all();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_hold[lane] = cond[lane];
      lane_mode[lane] = HOLD;
    end
  endtask

  task automatic set_traffic(int lane, int mode, int percent);
    lane_hold[lane] = cond[lane];
    lane_percent[lane] = percent;
    lane_mode[lane] = mode;
  endtask

  // A value with the marker byte, which only directed stimulus uses
  function automatic bit [63:0] marked(int lane, int number, bit [7:0] marker = MARK);
    return {marker, 8'(lane), 16'(number), 32'($urandom)};
  endfunction

  // Qualifier q of a lane hits on the marker byte
  task automatic mark_qualifier(int lane, int qualifier, bit [7:0] marker = MARK);
    reg_write(qual_address(lane, qualifier, QUAL_MASK_HI), 32'hFF00_0000);
    reg_write(qual_address(lane, qualifier, QUAL_MATCH_HI), {marker, 24'h0});
  endtask

  task automatic set_trigger(int trigger, bit [7:0] lanes, bit [7:0] qualifiers, int minimum, int window);
    reg_write(trig_address(trigger, TRIG_WINDOW), window);
    reg_write(trig_address(trigger, TRIG_CTRL), {12'h0, 4'(minimum), qualifiers, lanes});
    port_idle();
  endtask

  // Set the history up: turn it off in its old mode and empty it, and only then change the mode
  task automatic set_history(bit enable, bit capture, bit [7:0] freeze, int post);
    reg_write(REG_HIST_CTRL, history_control & 32'hFFFF_FFFE);
    reg_write(REG_HIST_RESTART, 1);
    reg_write(REG_HIST_POST, post);
    history_control = {16'h0, freeze, 6'h0, capture, 1'b0};
    reg_write(REG_HIST_CTRL, history_control);
    reg_write(REG_HIST_RESTART, 1);
    if (enable) begin
      history_control[0] = 1'b1;
      reg_write(REG_HIST_CTRL, history_control);
    end
    port_idle();
  endtask

  // Wait until the trace has shown every event registered so far
  task automatic settle(int limit);
    int waited;
    int missing;
    longint cutoff;
    bit quiet;
    cutoff = model.cycle;
    waited = 0;
    missing = model.outstanding(cutoff);
    while (missing != 0 && waited < limit) begin
      wait_cycles(16);
      waited += 16;
      missing = model.outstanding(cutoff);
    end
    if (missing != 0) begin
      model.report_outstanding();
      error($sformatf("%0d events never reached the trace within %0d cycles", missing, limit));
      model.discard_pending();
    end
    wait_cycles(64);

    // Forget optional changes only once any lane's bound must have let them out
    model.drop_optional(model.cycle - 400);
    quiet = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      quiet &= lane_mode[lane] == HOLD;
    end
    if (quiet) begin
      model.check_pulses();
    end
  endtask

  // Wait until the history has sent everything it holds
  task automatic drain(int limit);
    bit [31:0] status;
    for (int poll = 0; poll < limit; poll++) begin
      reg_read(REG_HIST_STATUS, status);
      if (status[26:16] == 0 && !status[1]) begin
        return;
      end
      wait_cycles(64);
    end
    error($sformatf("history still holds %0d pairs", status[26:16]));
  endtask

  // Take the counters as they stand, so that later checks compare changes since now
  task automatic snapshot_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(lane_address(lane, EVENT_COUNT), counter_base[lane][0]);
      reg_read(lane_address(lane, DROP_COUNT), counter_base[lane][1]);
      reg_read(lane_address(lane, LATE_COUNT), counter_base[lane][2]);
      model_base[lane][0] = model.sent_changes[lane];
      model_base[lane][1] = model.drop_sum[lane];
      model_base[lane][2] = model.late_seen[lane];
    end
  endtask

  task automatic check_lane_counters(int lane);
    bit [31:0] data;
    longint expected [3];
    string names [3] = '{"EVENT_COUNT", "DROP_COUNT", "LATE_COUNT"};
    expected[0] = model.sent_changes[lane] - model_base[lane][0];
    expected[1] = model.drop_sum[lane] - model_base[lane][1];
    expected[2] = model.late_seen[lane] - model_base[lane][2];
    for (int counter = 0; counter < 3; counter++) begin
      reg_read(lane_address(lane, EVENT_COUNT + 16'(counter * 4)), data);
      if (data - counter_base[lane][counter] != 32'(expected[counter])) begin
        error($sformatf("lane %0d %s moved by %0d, the trace shows %0d", lane, names[counter],
                        data - counter_base[lane][counter], expected[counter]));
      end
    end
  endtask

  // Every change a lane formed was either sent or counted as lost
  task automatic check_lane_accounting(int lane);
    bit [31:0] events;
    bit [31:0] drops;
    longint total;
    reg_read(lane_address(lane, EVENT_COUNT), events);
    reg_read(lane_address(lane, DROP_COUNT), drops);
    total = longint'(events) + longint'(drops);
    if (total < model.required_changes[lane] || total > model.required_changes[lane] + model.optional_changes[lane]) begin
      error($sformatf("lane %0d sent %0d and lost %0d changes, but formed %0d (%0d more optional)", lane, events,
                      drops, model.required_changes[lane], model.optional_changes[lane]));
    end else begin
      step($sformatf("lane %0d: %0d changes sent, %0d lost, %0d formed", lane, events, drops,
                     model.required_changes[lane]));
    end
  endtask

  task automatic check_trigger_counts();
    for (int trigger = 0; trigger < TRIGGERS; trigger++) begin
      expect_read(trig_address(trigger, TRIG_COUNT), 32'(model.pulses_seen[trigger]), $sformatf("TRIG_COUNT %0d", trigger));
    end
  endtask

  // Start-up: reset every domain with the clocks running
  task automatic start_up();
    core_rst_n = 1'b0;
    lrst_n = '0;
    wait_cycles(8);
    checking = 1'b1;
    wait_cycles(24);
    for (int lane = 0; lane < LANES; lane++) begin
      #(real'($urandom_range(200, 0)) / 100.0);
      lrst_n[lane] = 1'b1;
    end
    @(negedge clk_core);
    core_rst_n = 1'b1;
    wait_cycles(8);
    for (int lane = 0; lane < LANES; lane++) begin
      wait_lane_status(lane, 1, 1'b1, 20);
    end
    ready_percent = 100;
  endtask

  // Configure lanes for a test, each at its own clock, and enable them
  task automatic lanes_up(bit [7:0] lanes);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        set_lane_clock(lane, lane_period[lane]);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        enable_lane(lane);
      end
    end
    wait_cycles(80);
  endtask

  function automatic real random_period();
    real choices [8] = '{fastest_lane, 1.6, 2.0, 2.5, 3.3, 4.0, 5.0, 8.0};
    return choices[$urandom_range(7, 0)];
  endfunction

  // Runs

  task automatic run_registers();
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] field_value [32];
    bit [31:0] qualifier_value [32];
    longint first_time;
    longint second_time;
    int lane;
    bit [15:0] unmapped [12] = '{16'h000C, 16'h0028, 16'h0030, 16'h0180, 16'h0214, 16'h0300, 16'h0800, 16'h1030,
                                 16'h10C0, 16'h1800, 16'h4000, 16'hFFFC};

    step("identification and reset values");
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_SYNC_ID, 0, "SYNC_ID");
    expect_read(REG_SYNC_TIME_LO, 0, "SYNC_TIME_LO");
    expect_read(REG_SYNC_TIME_HI, 0, "SYNC_TIME_HI");
    expect_read(REG_SYNC_STATUS, 0, "SYNC_STATUS");
    expect_read(REG_HIST_CTRL, 0, "HIST_CTRL");
    expect_read(REG_HIST_POST, 0, "HIST_POST");
    expect_read(REG_HIST_STATUS, 0, "HIST_STATUS");
    expect_read(REG_HIST_OVERFLOW, 0, "HIST_OVERFLOW");
    expect_read(REG_HIST_RESTART, 0, "HIST_RESTART");
    for (int trigger = 0; trigger < TRIGGERS; trigger++) begin
      expect_read(trig_address(trigger, TRIG_CTRL), 0, "TRIG_CTRL");
      expect_read(trig_address(trigger, TRIG_WINDOW), 0, "TRIG_WINDOW");
      expect_read(trig_address(trigger, TRIG_COUNT), 0, "TRIG_COUNT");
    end
    for (lane = 0; lane < LANES; lane++) begin
      expect_read(lane_address(lane, LANE_CTRL), 0, "LANE_CTRL");
      expect_read(lane_address(lane, LANE_STATUS), 32'h6, "LANE_STATUS");
      expect_read(lane_address(lane, CAPTURE_MASK_LO), 32'hFFFF_FFFF, "CAPTURE_MASK_LO");
      expect_read(lane_address(lane, CAPTURE_MASK_HI), 32'hFFFF_FFFF, "CAPTURE_MASK_HI");
      expect_read(lane_address(lane, FILTER_MASK), 0, "FILTER_MASK");
      expect_read(lane_address(lane, COMPENSATION), 0, "COMPENSATION");
      expect_read(lane_address(lane, HB_DELAY), HB_DELAY_RESET, "HB_DELAY");
      expect_read(lane_address(lane, EVENT_COUNT), 0, "EVENT_COUNT");
      expect_read(lane_address(lane, DROP_COUNT), 0, "DROP_COUNT");
      expect_read(lane_address(lane, LATE_COUNT), 0, "LATE_COUNT");
      expect_read(qual_address(lane, lane, QUAL_MASK_LO), 0, "QUAL_MASK_LO");
      expect_read(qual_address(lane, 7 - lane, QUAL_MATCH_HI), 0, "QUAL_MATCH_HI");
    end

    step("write and read back every field of every lane with a value and its complement");
    for (lane = 0; lane < LANES; lane++) begin
      for (int pass = 0; pass < 2; pass++) begin
        for (int offset = 'h08; offset <= 'h18; offset += 4) begin
          value = pass == 0 ? $urandom : ~field_value[offset];
          field_value[offset] = value;
          reg_write(lane_address(lane, 16'(offset)), value);
          expect_read(lane_address(lane, 16'(offset)), offset >= 'h10 ? value & 32'hFF : value,
                      $sformatf("lane %0d offset %h", lane, offset));
        end
        for (int qualifier = 0; qualifier < QUALIFIERS; qualifier++) begin
          for (int word = 0; word < 4; word++) begin
            value = pass == 0 ? $urandom : ~qualifier_value[qualifier * 4 + word];
            qualifier_value[qualifier * 4 + word] = value;
            reg_write(qual_address(lane, qualifier, 16'(word * 4)), value);
            expect_read(qual_address(lane, qualifier, 16'(word * 4)), value,
                        $sformatf("lane %0d qualifier %0d", lane, qualifier));
          end
        end
      end
    end
    for (int trigger = 0; trigger < TRIGGERS; trigger++) begin
      value = $urandom;
      for (int pass = 0; pass < 2; pass++) begin
        reg_write(trig_address(trigger, TRIG_CTRL), value);
        expect_read(trig_address(trigger, TRIG_CTRL), value & 32'h000F_FFFF, "TRIG_CTRL");
        reg_write(trig_address(trigger, TRIG_WINDOW), value);
        expect_read(trig_address(trigger, TRIG_WINDOW), value & 32'hFF, "TRIG_WINDOW");
        value = ~value;
      end
      reg_write(trig_address(trigger, TRIG_CTRL), 0);
    end
    value = $urandom;
    for (int pass = 0; pass < 2; pass++) begin
      reg_write(REG_HIST_CTRL, value & 32'hFFFF_FFFC);
      expect_read(REG_HIST_CTRL, value & 32'h0000_FF00, "HIST_CTRL");
      reg_write(REG_HIST_POST, value);
      expect_read(REG_HIST_POST, value & 32'h7FF, "HIST_POST");
      value = ~value;
    end
    reg_write(REG_HIST_CTRL, 0);
    reg_write(REG_HIST_POST, 0);
    lane = int'($urandom_range(7, 0));

    step("unaligned addresses reach their word");
    reg_write(lane_address(lane, HB_DELAY) + 16'd1, 32'h0000_0033);
    expect_read(lane_address(lane, HB_DELAY) + 16'd3, 32'h33, "unaligned HB_DELAY");
    expect_read(REG_ID + 16'd2, ID_VALUE, "unaligned ID");

    step("read-only registers ignore writes");
    reg_write(REG_ID, 32'h1234_5678);
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    reg_write(lane_address(lane, EVENT_COUNT), 32'hFFFF);
    expect_read(lane_address(lane, EVENT_COUNT), 0, "EVENT_COUNT after a write");
    reg_write(lane_address(lane, LANE_STATUS), 32'hF);
    expect_read(lane_address(lane, LANE_STATUS), 32'h6, "LANE_STATUS after a write");
    reg_write(REG_HIST_STATUS, 32'hFFFF_FFFF);
    expect_read(REG_HIST_STATUS, 0, "HIST_STATUS after a write");
    reg_write(trig_address(3, TRIG_COUNT), 32'h55);
    expect_read(trig_address(3, TRIG_COUNT), 0, "TRIG_COUNT after a write");
    reg_write(REG_SYNC_STATUS, 32'hFF);
    expect_read(REG_SYNC_STATUS, 0, "SYNC_STATUS after a write");

    step("unmapped addresses read 0 and ignore writes");
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hA5A5_A5A5);
      expect_read(unmapped[index], 0, "unmapped");
    end
    expect_read(REG_ID, ID_VALUE, "ID after unmapped writes");
    expect_read(lane_address(lane, HB_DELAY), 32'h33, "HB_DELAY after unmapped writes");

    step("timebase");
    read_time(first_time);
    wait_cycles(500);
    read_time(second_time);
    if (second_time - first_time < 500 || second_time - first_time > 560) begin
      error($sformatf("TIME_LO moved by %0d over 500 cycles", second_time - first_time));
    end
    expect_read(REG_TIME_HI, 0, "TIME_HI");
    reg_read(REG_SYNC_ELAPSED, data);
    if (longint'(data) < second_time || longint'(data) > second_time + 100) begin
      error($sformatf("SYNC_ELAPSED %0d before any marker, time is %0d", data, second_time));
    end

    step("lane configuration follows each lane");
    for (lane = 0; lane < LANES; lane++) begin
      reg_write(lane_address(lane, COMPENSATION), 32'(lane * 17 + 3));
    end
    for (lane = 0; lane < LANES; lane++) begin
      expect_read(lane_address(lane, COMPENSATION), 32'(lane * 17 + 3), "COMPENSATION per lane");
    end

    step("a request held past its acknowledge is taken once");
    master.hold_cycles = 3;
    reg_write(trig_address(5, TRIG_WINDOW), 32'h21);
    port_idle();
    master.hold_cycles = 0;
    expect_read(trig_address(5, TRIG_WINDOW), 32'h21, "TRIG_WINDOW after a held request");

    // The interface gives the register port's data in the functional mode only, so in test mode the
    // handshake is checked at the clk_core rate and the data is not.
    step("test mode: every clk_core cycle ends on a clk_qtr edge, and the port's handshake runs at that rate");
    port_idle();
    @(negedge clk_core);
    test_mode = 1'b1;
    wait_cycles(8);
    for (int access = 0; access < 4; access++) begin
      reg_read(REG_ID, data);
    end
    @(negedge clk_core);
    test_mode = 1'b0;
    wait_cycles(16);
    expect_read(REG_ID, ID_VALUE, "ID after test mode");

    step("enable and disable reach lclk");
    lane = int'($urandom_range(7, 0));
    enable_lane(lane);
    expect_read(lane_address(lane, LANE_CTRL), 1, "LANE_CTRL");
    disable_lane(lane);
    expect_read(lane_address(lane, LANE_STATUS), 32'h6, "LANE_STATUS after the disable");

    step("a core reset, then a lane write and its read-back as the first two accesses");
    port_idle();
    @(negedge clk_core);
    core_rst_n = 1'b0;
    wait_cycles(6);
    core_rst_n = 1'b1;
    lane = int'($urandom_range(7, 0));
    reg_write(lane_address(lane, FILTER_MASK), 32'h81);
    expect_read(lane_address(lane, FILTER_MASK), 32'h81, "FILTER_MASK written in the first access after a core reset");
    expect_read(lane_address(lane, HB_DELAY), HB_DELAY_RESET, "HB_DELAY after a core reset");
    expect_read(lane_address(lane, LANE_STATUS), 32'h6, "LANE_STATUS after a core reset");
  endtask

  task automatic run_merge_order();
    step("changes right after an enable are not late");
    lane_period[3] = fastest_lane;
    set_history(1'b1, 1'b0, 0, 0);
    reg_write(lane_address(3, COMPENSATION), lane_compensation(fastest_lane));
    reg_write(lane_address(3, HB_DELAY), lane_hb_delay(fastest_lane));
    reg_write(lane_address(3, LANE_CTRL), 1);
    set_traffic(3, SATURATE, 0);
    lane_wait_edges(3, 12);
    hold_all();
    settle(300);
    disable_lane(3);

    step("every lane idle with HB_DELAY at its reset value, then one change");
    for (int lane = 0; lane < LANES; lane++) begin
      lane_period[lane] = random_period();
    end
    set_history(1'b1, 1'b0, 0, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(lane_address(lane, COMPENSATION), lane_compensation(lane_period[lane]));
      enable_lane(lane);
    end
    wait_cycles(300);
    present(2, marked(2, 1));
    settle(400);

    step("every lane idle with its own HB_DELAY, then one change");
    lanes_up(8'hFF);
    wait_cycles(300);
    present(5, marked(5, 2));
    settle(200);
    present(0, marked(0, 3));
    present(7, marked(7, 4));
    settle(200);

    step("random traffic on every lane");
    for (int lane = 0; lane < LANES; lane++) begin
      set_traffic(lane, RANDOM, int'(4.0 * lane_period[lane]) + 1);
    end
    wait_cycles(3000);

    step("bursts on every lane at once, with losses reported in DROP events");
    for (int lane = 0; lane < LANES; lane++) begin
      model.loss_allowed[lane] = 1'b1;
    end
    for (int burst = 0; burst < 4; burst++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        set_traffic(lane, SATURATE, 0);
      end
      wait_cycles(60);
      for (int lane = 0; lane < LANES; lane++) begin
        set_traffic(lane, RANDOM, 2);
      end
      wait_cycles(400);
    end
    hold_all();
    settle(4000);
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_counters(lane);
    end

    step("lane 2 configuration written while the lane runs");
    snapshot_counters();
    set_traffic(2, RANDOM, 30);
    set_traffic(5, RANDOM, 10);
    wait_cycles(200);
    model.lane_undefined[2] = 1'b1;
    reg_write(lane_address(2, CAPTURE_MASK_LO), 32'h0000_FFFF);
    reg_write(qual_address(2, 3, QUAL_MASK_LO), 32'h0000_00FF);
    reg_write(lane_address(2, FILTER_MASK), 32'h08);
    wait_cycles(400);
    hold_all();
    disable_lane(2);
    settle(1000);
    check_lane_counters(2);
    check_lane_counters(5);
    model.discard_lane(2);
    model.lane_undefined[2] = 1'b0;
    reg_write(lane_address(2, CAPTURE_MASK_LO), 32'hFFFF_FFFF);
    reg_write(lane_address(2, FILTER_MASK), 0);
    enable_lane(2);
    set_traffic(2, RANDOM, 30);
    wait_cycles(300);
    hold_all();
    settle(1000);

    step("lanes 0 to 3 backlogged and older than lanes 4 to 7");
    for (int lane = 4; lane < LANES; lane++) begin
      reg_write(lane_address(lane, COMPENSATION), 200);
    end
    port_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      set_traffic(lane, SATURATE, 0);
    end
    wait_cycles(150);
    hold_all();
    settle(4000);
  endtask

  task automatic run_workload();
    longint merge_start;
    longint merge_end;
    longint time_start;
    longint time_end;
    longint change_start;
    longint slot_start;
    longint qtr_start;
    real merge_rate;
    real west_rate;
    real change_rate;
    real trace_rate;
    bit [31:0] data;
    bit [31:0] overflow;
    longint total_events;

    step("every lane at 800 MHz, trigger 0 on every change, stream history");
    for (int lane = 0; lane < LANES; lane++) begin
      lane_period[lane] = fastest_lane;
      model.loss_allowed[lane] = 1'b1;
    end
    lanes_up(8'hFF);
    set_trigger(0, 8'hFF, 8'h01, 1, 0);
    set_history(1'b1, 1'b0, 0, 0);
    model.trace_complete = 1'b0;
    model.trig_tracking = 1'b0;

    step("lanes 0 to 3 saturated and older than idle lanes 4 to 7");
    for (int lane = 0; lane < 4; lane++) begin
      set_traffic(lane, SATURATE, 0);
    end
    wait_cycles(300);
    reg_read(REG_MERGE_COUNT, data);
    merge_start = longint'(data);
    read_time(time_start);
    wait_cycles(3000);
    reg_read(REG_MERGE_COUNT, data);
    merge_end = longint'(data);
    read_time(time_end);
    west_rate = real'(merge_end - merge_start) / real'(time_end - time_start);
    step($sformatf("merge events per cycle from the west lanes alone: %0.4f", west_rate));

    step("every lane saturated");
    for (int lane = 4; lane < LANES; lane++) begin
      set_traffic(lane, SATURATE, 0);
    end
    wait_cycles(300);
    reg_read(REG_MERGE_COUNT, data);
    merge_start = longint'(data);
    read_time(time_start);
    change_start = trig_pulses[0];
    slot_start = model.trace_valid_slots;
    qtr_start = qtr_cycles;
    wait_cycles(10400);
    reg_read(REG_MERGE_COUNT, data);
    merge_end = longint'(data);
    read_time(time_end);
    merge_rate = real'(merge_end - merge_start) / real'(time_end - time_start);
    change_rate = real'(trig_pulses[0] - change_start) / real'(time_end - time_start);
    trace_rate = real'(model.trace_valid_slots - slot_start) / real'(qtr_cycles - qtr_start);
    step($sformatf("%0d cycles measured", time_end - time_start));
    $display("FIGURE merge_events_per_cycle %0.4f", merge_rate);
    $display("FIGURE change_events_per_cycle %0.4f", change_rate);
    $display("FIGURE trace_events_per_qtr_cycle %0.4f", trace_rate);
    if (west_rate < 0.999) begin
      error($sformatf("merge delivers %0.4f events per cycle from one side", west_rate));
    end
    if (merge_rate < 0.999) begin
      error($sformatf("merge delivers %0.4f events per cycle", merge_rate));
    end
    if (trace_rate < 1.998) begin
      error($sformatf("trace carries %0.4f events per clk_qtr cycle", trace_rate));
    end
    if (change_rate < 0.5) begin
      error($sformatf("only %0.4f change events per cycle leave the merge under overload", change_rate));
    end

    step("stop and drain");
    hold_all();
    wait_cycles(500);
    drain(200);
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_accounting(lane);
      expect_read(lane_address(lane, LATE_COUNT), 0, "LATE_COUNT under overload");
      if (model.sent_changes[lane] == 0) begin
        error($sformatf("no change event of lane %0d reached the trace", lane));
      end
    end
    if (model.trace_changes * 2 < model.trace_events) begin
      error($sformatf("only %0d of %0d traced events are changes", model.trace_changes, model.trace_events));
    end
    reg_read(REG_MERGE_COUNT, data);
    total_events = longint'(data);
    reg_read(REG_HIST_OVERFLOW, overflow);
    step($sformatf("%0d events left the merge, %0d reached the trace, %0d pairs overwritten", total_events,
                   model.trace_valid_slots, overflow));
    if (model.trace_valid_slots + 2 * longint'(overflow) < total_events
        || model.trace_valid_slots + 2 * longint'(overflow) > total_events + 2) begin
      error("traced and overwritten events do not add up to the merged events");
    end
    expect_read(trig_address(0, TRIG_COUNT), 32'(trig_pulses[0]), "TRIG_COUNT 0");
    data = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      bit [31:0] events;
      reg_read(lane_address(lane, EVENT_COUNT), events);
      data += events;
    end
    if (longint'(data) != trig_pulses[0]) begin
      error($sformatf("%0d change events sent, %0d pulses of trigger 0", data, trig_pulses[0]));
    end
  endtask

  task automatic run_overload();
    step("four lanes saturated into a frozen capture, with exact DROP accounting");
    for (int lane = 0; lane < LANES; lane++) begin
      lane_period[lane] = lane < 5 ? fastest_lane : 20.0;
    end
    lanes_up(8'h1F);
    mark_qualifier(4, 7);
    set_trigger(1, 8'h10, 8'h80, 1, 0);
    set_history(1'b1, 1'b1, 8'h02, 300);
    for (int lane = 0; lane < 4; lane++) begin
      model.loss_allowed[lane] = 1'b1;
      model.resync_pending[lane] = 1'b1;
      set_traffic(lane, SATURATE, 0);
    end
    wait_cycles(1500);
    present(4, marked(4, 1));
    wait_cycles(600);
    hold_all();
    drain(200);
    if (model.capture_ends != 1) begin
      error($sformatf("%0d capture ends seen", model.capture_ends));
    end
    expect_read(REG_HIST_STATUS, 32'h1, "HIST_STATUS after the capture");
    model.discard_pending();
    for (int lane = 0; lane < 4; lane++) begin
      check_lane_accounting(lane);
      expect_read(lane_address(lane, LATE_COUNT), 0, "LATE_COUNT under overload");
    end
    expect_read(trig_address(1, TRIG_COUNT), 1, "TRIG_COUNT 1");

    step("late events: HB_DELAY and COMPENSATION 0 on lane 2, beside saturated lane 3");
    set_trigger(1, 8'h00, 8'h00, 0, 0);
    set_trigger(2, 8'h04, 8'h01, 1, 0);
    set_history(1'b1, 1'b0, 0, 0);
    model.restart_coincidence();
    for (int lane = 0; lane < LANES; lane++) begin
      model.resync_pending[lane] = 1'b0;
      model.loss_allowed[lane] = 1'b0;
    end
    model.capture_events = 0;
    reg_write(lane_address(2, COMPENSATION), 0);
    reg_write(lane_address(2, HB_DELAY), 0);
    model.late_allowed[2] = 1'b1;
    wait_cycles(100);

    // Lane 3's changes fall between each late event's own stamp and the bound it is clamped to, so a late
    // event sent with its own stamp, or a bound that moves back, breaks the merge order
    set_traffic(3, SATURATE, 0);
    for (int number = 0; number < 10; number++) begin
      present(2, marked(2, number));
      wait_cycles(40);
    end
    hold_all();
    settle(500);
    if (model.late_seen[2] != 10) begin
      error($sformatf("%0d of 10 events late with HB_DELAY 0", model.late_seen[2]));
    end
    expect_read(lane_address(2, LATE_COUNT), 32'(model.late_seen[2]), "LATE_COUNT");
    expect_read(trig_address(2, TRIG_COUNT), 0, "TRIG_COUNT of late events");

    step("settings restored, no more late events");
    set_lane_clock(2, fastest_lane);
    wait_cycles(100);
    model.late_allowed[2] = 1'b0;
    for (int number = 10; number < 15; number++) begin
      present(2, marked(2, number));
      wait_cycles(20);
    end
    settle(500);
    expect_read(trig_address(2, TRIG_COUNT), 5, "TRIG_COUNT after the late events");

    // Send pairs of changes on successive edges, with five quiet edges after each, so that the lane is empty when
    // each pair arrives and both are late. Their rate stays below the trace rate of 0.5 events per cycle, so
    // the trace shows every one.
    step("LATE_COUNT past 2,048: pairs of changes on lane 2 with HB_DELAY and COMPENSATION 0");
    set_trigger(2, 8'h00, 8'h00, 0, 0);
    reg_write(lane_address(2, COMPENSATION), 0);
    reg_write(lane_address(2, HB_DELAY), 0);
    port_idle();
    model.late_allowed[2] = 1'b1;
    lane_mode[2] = HOLD;
    for (int pair = 0; pair < 1500 && model.late_seen[2] < 2100; pair++) begin
      lane_hold[2] = marked(2, 100 + 2 * pair);
      lane_wait_edges(2, 1);
      lane_hold[2] = marked(2, 101 + 2 * pair);
      lane_wait_edges(2, 6);
    end
    settle(1000);
    step($sformatf("%0d late events on lane 2 in all", model.late_seen[2]));
    if (model.late_seen[2] < 2100) begin
      error($sformatf("only %0d late events on lane 2, too few to carry LATE_COUNT past 2,048", model.late_seen[2]));
    end
    expect_read(lane_address(2, LATE_COUNT), 32'(model.late_seen[2]), "LATE_COUNT past 2,048");
    set_lane_clock(2, fastest_lane);
    wait_cycles(100);
    model.late_allowed[2] = 1'b0;

    step("a 50 MHz lane with HB_DELAY 60 beside a saturated lane");
    set_trigger(2, 8'h00, 8'h00, 0, 0);
    for (int lane = 1; lane < 5; lane++) begin
      disable_lane(lane);
    end
    lane_period[7] = 20.0;
    set_lane_clock(7, 20.0);
    enable_lane(7);
    wait_cycles(80);
    snapshot_counters();
    model.loss_allowed[0] = 1'b1;
    set_traffic(0, SATURATE, 0);
    wait_cycles(1200);
    hold_all();
    settle(3000);
    if (model.drop_sum[0] == 0) begin
      error("the fast lane lost nothing beside a 50 MHz lane");
    end
    check_lane_counters(0);
    check_lane_accounting(0);

    step("a lane reset while the fast lane is losing changes");
    snapshot_counters();
    set_traffic(0, SATURATE, 0);
    for (int pulse = 0; pulse < 8; pulse++) begin
      wait_cycles(150 + 23 * pulse);
      lrst_n[0] = 1'b0;
      lane_wait_edges(0, 3);
      lrst_n[0] = 1'b1;
    end
    wait_cycles(300);
    hold_all();
    settle(3000);
    check_lane_counters(0);
  endtask

  task automatic run_core_reset();
    bit [31:0] data;
    longint now_value;

    step("traffic with lane 3 stopped holding events, lane 2 at 100 MHz and lane 4 at 50 MHz");
    for (int lane = 0; lane < LANES; lane++) begin
      lane_period[lane] = random_period();
    end
    lane_period[2] = 10.0;
    lane_period[3] = fastest_lane;
    lane_period[4] = 20.0;
    set_history(1'b1, 1'b0, 0, 0);
    lanes_up(8'hFF);
    reg_write(lane_address(5, HB_DELAY), 255);
    port_idle();
    set_traffic(0, RANDOM, 5);
    set_traffic(1, RANDOM, 5);
    for (int number = 0; number < 5; number++) begin
      present(3, marked(3, number));
      present(2, marked(2, number));
    end
    lane_running[3] = 1'b0;
    ready_percent = 0;
    wait_cycles(200);

    step("core reset for 5 ns while trace_tvalid is high, at a cfg_ack");
    if (trace_tvalid !== 1'b1) begin
      error("trace_tvalid is not high before the reset");
    end
    fork
      begin
        bit [31:0] unused;
        reg_read(REG_ID, unused);
      end
      begin
        do begin
          @(negedge clk_core);
        end while (!(qtr_phase && cfg_ack));
        core_rst_n = 1'b0;
      end
    join
    wait_cycles(5);
    core_rst_n = 1'b1;

    step("lane writes in the first cycles after the reset, to stopped lane 3 and 50 MHz lane 4, read back at once");
    reg_write(lane_address(3, QUAL_BASE + QUAL_MATCH_LO), 32'hC2C2_0003);
    reg_write(lane_address(4, CAPTURE_MASK_HI), 32'h0000_0000);
    reg_read(lane_address(4, LANE_STATUS), data);
    if (data[1] !== 1'b0) begin
      error($sformatf("lane 4 status %h, so its write did not fall before config_ready", data));
    end
    expect_read(lane_address(3, QUAL_BASE + QUAL_MATCH_LO), 32'hC2C2_0003, "lane 3 QUAL_MATCH_LO written just after the reset");
    expect_read(lane_address(4, CAPTURE_MASK_HI), 32'h0000_0000, "lane 4 CAPTURE_MASK_HI written just after the reset");
    reg_write(lane_address(4, CAPTURE_MASK_LO), 32'h0000_FFFF);
    expect_read(lane_address(4, CAPTURE_MASK_LO), 32'h0000_FFFF, "lane 4 CAPTURE_MASK_LO written just after the reset");
    reg_write(trig_address(0, TRIG_WINDOW), 32'h55);
    expect_read(trig_address(0, TRIG_WINDOW), 32'h55, "TRIG_WINDOW written just after the reset");
    read_time(now_value);
    if (now_value > 200) begin
      error($sformatf("timebase at %0d shortly after the reset", now_value));
    end

    step("lane 3 stopped keeps config_ready low, takes writes, and its enable waits for its clock");
    ready_percent = 100;
    lane_wait_edges(2, 12);
    expect_read(lane_address(2, LANE_STATUS), 32'h6, "lane 2 status after the reset");
    reg_read(lane_address(3, LANE_STATUS), data);
    if (data[1:0] !== 2'b01) begin
      error($sformatf("lane 3 status %h with its clock stopped after a core reset", data));
    end
    reg_write(lane_address(3, HB_DELAY), 99);
    reg_write(lane_address(3, LANE_CTRL), 1);
    expect_read(lane_address(3, HB_DELAY), 99, "lane 3 HB_DELAY while config_ready is 0");
    expect_read(lane_address(3, LANE_CTRL), 1, "lane 3 LANE_CTRL while config_ready is 0");
    wait_cycles(300);
    reg_read(lane_address(3, LANE_STATUS), data);
    if (data[2:0] !== 3'b001) begin
      error($sformatf("lane 3 status %h after its clock stopped for 300 cycles", data));
    end
    wait_cycles(300);
    expect_read(REG_HIST_STATUS, 0, "HIST_STATUS after the reset");
    lane_running[3] = 1'b1;
    wait_lane_status(3, 1, 1'b1, 40);
    wait_lane_status(3, 0, 1'b1, 40);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(lane_address(lane, LANE_CTRL), lane == 3, "LANE_CTRL after the reset");
      expect_read(lane_address(lane, COMPENSATION), 0, "COMPENSATION after the reset");
      expect_read(lane_address(lane, HB_DELAY), lane == 3 ? 99 : HB_DELAY_RESET, "HB_DELAY after the reset");
      expect_read(lane_address(lane, EVENT_COUNT), 0, "EVENT_COUNT after the reset");
    end
    expect_read(lane_address(4, CAPTURE_MASK_LO), 32'h0000_FFFF, "lane 4 CAPTURE_MASK_LO after config_ready");

    step("lane 4 forms events under the capture mask written just after the reset");
    set_history(1'b1, 1'b0, 0, 0);
    lanes_up(8'h10);
    present(4, 64'h0123_4567_89AB_0000);
    present(4, 64'hFEDC_BA98_7654_0000);
    present(4, 64'hFEDC_BA98_7654_00C2);
    settle(400);
    expect_read(lane_address(4, EVENT_COUNT), 1, "lane 4 EVENT_COUNT under its capture mask");
    reg_write(lane_address(4, LANE_CTRL), 0);
    wait_lane_status(4, 0, 1'b0, 40);
    reg_write(lane_address(4, CAPTURE_MASK_LO), 32'hFFFF_FFFF);
    reg_write(lane_address(4, CAPTURE_MASK_HI), 32'hFFFF_FFFF);

    step("no event from before the reset, and every lane works again");
    set_history(1'b1, 1'b0, 0, 0);
    lanes_up(8'hFF);
    wait_cycles(400);
    for (int lane = 0; lane < LANES; lane++) begin
      set_traffic(lane, RANDOM, 4);
    end
    wait_cycles(1500);

    step("slow lane clocks with events held back by lane 5");
    for (int lane = 0; lane < LANES; lane++) begin
      set_traffic(lane, HOLD, 0);
      disable_lane(lane);
      lane_period[lane] = 10.0 + 1.25 * real'(lane);
    end
    lanes_up(8'hFF);
    reg_write(lane_address(5, HB_DELAY), 255);
    for (int lane = 0; lane < LANES; lane++) begin
      set_traffic(lane, RANDOM, 30);
    end
    wait_cycles(600);

    step("core reset in mid-traffic with a longer pulse");
    @(negedge clk_core);
    core_rst_n = 1'b0;
    wait_cycles(20);
    core_rst_n = 1'b1;
    reg_write(qual_address(7, 5, QUAL_MASK_LO), 32'h5555_0000);
    expect_read(qual_address(7, 5, QUAL_MASK_LO), 32'h5555_0000, "lane 7 QUAL_MASK_LO written just after the reset");
    expect_read(REG_HIST_CTRL, 0, "HIST_CTRL after the reset");
    wait_cycles(8 * 19 + 8 + 16);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(lane_address(lane, LANE_STATUS), 32'h6, "LANE_STATUS 8 lclk and 8 core cycles after a core reset");
    end
    set_history(1'b1, 1'b0, 0, 0);
    lanes_up(8'hFF);
    wait_cycles(1500);
    hold_all();
    settle(3000);
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_counters(lane);
    end
  endtask

  task automatic run_lane_reset();
    bit [31:0] data;
    bit [31:0] id;

    step("traffic on every lane, lane 0 at 50 MHz");
    for (int lane = 0; lane < LANES; lane++) begin
      lane_period[lane] = random_period();
    end
    lane_period[0] = 20.0;
    set_history(1'b1, 1'b0, 0, 0);
    lanes_up(8'hFF);
    for (int lane = 0; lane < LANES; lane++) begin
      set_traffic(lane, RANDOM, lane == 0 ? 40 : 5);
    end
    wait_cycles(500);

    for (int lane = 0; lane < LANES; lane++) begin
      step($sformatf("lane %0d reset in mid-traffic, then a change and a register read at once", lane));
      wait_cycles(int'($urandom_range(300, 100)));
      if (lane == 0) begin
        @(posedge lclk[0]);
        #15.0;
        lrst_n[0] = 1'b0;
        #23.0;
      end else begin
        @(posedge lclk[lane]);
        #(lane_period[lane] / 2.0);
        lrst_n[lane] = 1'b0;
        #(lane_period[lane] * real'($urandom_range(6, 2)));
      end
      lrst_n[lane] = 1'b1;
      fork
        expect_read(lane_address(lane, COMPENSATION), lane_compensation(lane_period[lane]), "COMPENSATION after a lane reset");
        begin
          lane_hold[lane] = marked(lane, 100);
          lane_mode[lane] = HOLD;
        end
      join
      lane_wait_edges(lane, 14);
      set_traffic(lane, RANDOM, lane == 0 ? 40 : 5);
      expect_read(lane_address(lane, LANE_CTRL), 1, "LANE_CTRL after a lane reset");
    end
    wait_cycles(300);
    hold_all();
    settle(3000);
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_counters(lane);
    end

    step("a reset pulse between two lclk edges, and one over four edges, on every lane");
    hold_all();
    for (int lane = 0; lane < LANES; lane++) begin
      disable_lane(lane);
      lane_period[lane] = 10.0;
    end
    lanes_up(8'hFF);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int width = 0; width < 2; width++) begin
        @(posedge lclk[lane]);
        #2.0;
        lane_hold[lane] = marked(lane, 200 + 20 * width);
        lrst_n[lane] = 1'b0;
        #(width == 0 ? 3.0 : 40.0);
        lrst_n[lane] = 1'b1;

        // Change the bus for each of the edges 1 to 5 after the release, none of which may form an event
        for (int number = 1; number < 5; number++) begin
          @(posedge lclk[lane]);
          lane_hold[lane] = marked(lane, 200 + 20 * width + number);
        end
        lane_wait_edges(lane, 10);
        present(lane, marked(lane, 210 + 20 * width));
      end
    end
    settle(1000);

    step("a reset of each busy lane while its marker is pending, at every phase of its 10 ns clock");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int delay = 0; delay < 10; delay++) begin
        wait_lane_sync_idle();
        set_traffic(lane, SATURATE, 0);
        wait_cycles(40);
        reg_write(REG_SYNC_ID, 32'hC0DE_0200 + 32'(lane * 16 + delay));
        port_idle();
        wait_cycles(delay);
        lrst_n[lane] = 1'b0;
        wait_cycles(3);
        lrst_n[lane] = 1'b1;
        hold_all();
        settle(1000);
      end
    end

    step("a marker written just after a reset of each busy lane, at every phase of its 10 ns clock");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int delay = 0; delay < 12; delay++) begin
        wait_lane_sync_idle();
        set_traffic(lane, SATURATE, 0);
        wait_cycles(40);
        lrst_n[lane] = 1'b0;
        fork
          begin
            wait_cycles(3);
            lrst_n[lane] = 1'b1;
          end
          begin
            wait_cycles(delay);
            reg_write(REG_SYNC_ID, 32'hC0DE_0400 + 32'(lane * 16 + delay));
            port_idle();
          end
        join
        model.marker_after_reset(lane);
        hold_all();
        settle(1000);
      end
    end

    step("every lane held in reset shows it in LANE_STATUS");
    hold_all();
    lrst_n = '0;
    wait_cycles(100);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(lane_address(lane, LANE_STATUS), data);
      if (data[3] !== 1'b1) begin
        error($sformatf("lane %0d status %h in lane reset", lane, data));
      end
    end
    lrst_n = '1;
    wait_cycles(200);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(lane_address(lane, LANE_STATUS), data);
      if (data[3] !== 1'b0) begin
        error($sformatf("lane %0d status %h after its lane reset", lane, data));
      end
    end
    settle(1000);

    step("lane 3 reset with a steady bus after an odd number of markers");
    for (int number = 0; number < 3; number++) begin
      id = 32'hC0DE_0000 + 32'(number);
      reg_read(REG_SYNC_STATUS, data);
      reg_write(REG_SYNC_ID, id);
      sync_written(id);
      settle(1000);
    end
    present(3, marked(3, 7));
    wait_cycles(100);
    lrst_n[3] = 1'b0;
    lane_wait_edges(3, 3);
    lrst_n[3] = 1'b1;
    lane_wait_edges(3, 20);
    settle(500);
    check_lane_counters(3);

    step("lane 0 reset while its marker is pending");
    reg_write(REG_SYNC_ID, 32'hC0DE_0100);
    port_idle();
    lrst_n[0] = 1'b0;
    wait_cycles(3);
    lrst_n[0] = 1'b1;
    sync_written(32'hC0DE_0100);
    settle(1000);
    expect_read(REG_SYNC_STATUS, 0, "SYNC_STATUS after the lane reset");
  endtask

  // Hold a burst of one lane behind the others' large HB_DELAY, disable that lane, then write a marker.
  // The burst leaves the merge back to back when the bounds pass it, so the marker must wait for its last event.
  task automatic markers_behind_held();
    for (int lane = 0; lane < LANES; lane++) begin
      set_traffic(lane, HOLD, 0);
      disable_lane(lane);
      lane_period[lane] = fastest_lane;
    end
    lanes_up(8'hFF);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(lane_address(lane, HB_DELAY), 255);
    end
    port_idle();
    wait_cycles(300);
    for (int lane = 0; lane < LANES; lane++) begin
      wait_lane_sync_idle();
      set_traffic(lane, SATURATE, 0);
      lane_wait_edges(lane, 12);
      hold_all();
      disable_lane(lane);
      reg_write(REG_SYNC_ID, 32'h1111_0100 + 32'(lane));
      port_idle();
      settle(1500);
      enable_lane(lane);
    end
  endtask

  // Wait until no marker is pending, so that the next SYNC_ID write is accepted
  task automatic wait_lane_sync_idle();
    bit [31:0] data;
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(REG_SYNC_STATUS, data);
      if (data[7:0] == 0) begin
        return;
      end
    end
    error($sformatf("markers still pending: %h", data[7:0]));
  endtask

  // Check that a SYNC_ID write was accepted
  task automatic sync_written(bit [31:0] id);
    bit [31:0] data;
    longint now_value;
    reg_read(REG_SYNC_ID, data);
    if (data != id) begin
      error($sformatf("SYNC_ID reads %h after writing %h", data, id));
    end
    reg_read(REG_SYNC_TIME_LO, data);
    read_time(now_value);
    if (longint'(data) > now_value) begin
      error($sformatf("SYNC_TIME %0d, read at time %0d", data, now_value));
    end
  endtask

  task automatic run_clock_stop();
    bit [31:0] data;
    longint stop_cycle [LANES];
    longint latest;
    step("lane 0 saturated beside a stopped lane 1");
    for (int lane = 0; lane < LANES; lane++) begin
      lane_period[lane] = lane == 0 ? fastest_lane : 2.0;
    end
    set_history(1'b1, 1'b0, 0, 0);
    lanes_up(8'h03);
    lane_running[1] = 1'b0;
    wait_cycles(400);
    expect_read(lane_address(1, LANE_STATUS), 32'h3, "status of a stopped lane");
    set_traffic(0, SATURATE, 0);
    wait_cycles(1500);
    hold_all();
    settle(3000);

    step("lane 0 saturated beside a disabled lane 1");
    lane_running[1] = 1'b1;
    disable_lane(1);
    set_traffic(0, SATURATE, 0);
    wait_cycles(1500);
    hold_all();
    settle(3000);

    step("lane 0 saturated beside lane 1 at 500 MHz with light traffic");
    lanes_up(8'h02);
    set_traffic(1, RANDOM, 2);
    set_traffic(0, SATURATE, 0);
    wait_cycles(1500);
    hold_all();
    settle(3000);

    step("lane 0 saturated beside seven 500 MHz lanes with light traffic");
    lanes_up(8'hFC);
    for (int lane = 1; lane < LANES; lane++) begin
      set_traffic(lane, RANDOM, 2);
    end
    set_traffic(0, SATURATE, 0);
    wait_cycles(1500);
    hold_all();
    settle(3000);
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_counters(lane);
    end

    step("a marker while lane 1 is stopped");
    lane_running[1] = 1'b0;
    wait_cycles(400);
    reg_write(REG_SYNC_ID, 32'h5707_0001);
    sync_written(32'h5707_0001);
    settle(1000);
    lane_running[1] = 1'b1;

    step("markers recorded just before lane 0's clock stops");
    model.late_allowed[0] = 1'b1;
    for (int offset = 0; offset < 6; offset++) begin
      wait_lane_sync_idle();
      set_traffic(0, SATURATE, 0);
      wait_cycles(40);
      reg_write(REG_SYNC_ID, 32'h5707_0010 + 32'(offset));
      port_idle();
      lane_wait_edges(0, offset);
      model.clock_stopped(0);
      lane_running[0] = 1'b0;
      hold_all();
      wait_cycles(400);
      lane_running[0] = 1'b1;
      lane_wait_edges(0, 8);
      settle(1000);
    end
    model.late_allowed[0] = 1'b0;

    step("every lane clock stopped in turn: lclk active for 256 cycles, then status, and markers from the core side");
    lanes_up(8'hFC);
    hold_all();
    wait_cycles(40);
    port_idle();

    // Stop the clocks 24 cycles apart, longer than a register read, so that each lane's read lands 215 to 245
    // cycles after its own stop
    for (int lane = 0; lane < LANES; lane++) begin
      lane_running[lane] = 1'b0;
      model.clock_stopped(lane);
      stop_cycle[lane] = cycle;
      wait_cycles(24);
    end

    // Read each lane while its last edge is still within 256 cycles
    latest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      while (cycle < stop_cycle[lane] + 215) begin
        wait_cycles(1);
      end
      reg_read(lane_address(lane, LANE_STATUS), data);
      if (cycle > stop_cycle[lane] + 245) begin
        error($sformatf("lane %0d status read %0d cycles after its clock stopped, too late for the check",
                        lane, cycle - stop_cycle[lane]));
      end else if (data !== 32'h7) begin
        error($sformatf("lane %0d status %h %0d cycles after its clock stopped", lane, data, cycle - stop_cycle[lane]));
      end
      latest = cycle - stop_cycle[lane] > latest ? cycle - stop_cycle[lane] : latest;
    end
    step($sformatf("lclk active still read 1 on every lane, the last read ending %0d cycles after its stop", latest));
    wait_cycles(300);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(lane_address(lane, LANE_STATUS), 32'h3, "LANE_STATUS with the clock stopped");
    end
    wait_lane_sync_idle();
    reg_write(REG_SYNC_ID, 32'h5707_0020);
    sync_written(32'h5707_0020);
    settle(1000);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_running[lane] = 1'b1;
    end
    wait_cycles(40);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(lane_address(lane, LANE_STATUS), 32'h7, "LANE_STATUS with the clock running again");
    end
    for (int lane = 2; lane < LANES; lane++) begin
      disable_lane(lane);
    end

    step("clock stops with a change in each lclk pipeline stage");
    for (int lane = 2; lane < LANES; lane++) begin
      disable_lane(lane);
    end
    mark_qualifier(1, 0);
    disable_lane(0);
    mark_qualifier(0, 0);
    enable_lane(0);
    set_trigger(0, 8'h03, 8'h01, 2, 10);
    model.restart_coincidence();
    model.late_allowed[0] = 1'b1;
    for (int stage = 0; stage < 6; stage++) begin
      present(0, marked(0, stage));
      lane_wait_edges(0, stage);
      lane_running[0] = 1'b0;
      wait_cycles(600);
      lane_running[0] = 1'b1;
      lane_wait_edges(0, 3);
      present(1, marked(1, stage));
      wait_cycles(100);
    end
    settle(1000);
    expect_read(trig_address(0, TRIG_COUNT), 0, "TRIG_COUNT after clock stops");

    step("the same two lanes within the window do fire");
    model.late_allowed[0] = 1'b0;
    present(0, marked(0, 50));
    present(1, marked(1, 50));
    settle(300);
    expect_read(trig_address(0, TRIG_COUNT), 1, "TRIG_COUNT after a coincidence");
  endtask

  task automatic run_sync();
    bit [31:0] data;
    bit [31:0] sync_time;
    longint now_value;

    step("a marker in light traffic");
    for (int lane = 0; lane < LANES; lane++) begin
      lane_period[lane] = random_period();
    end
    lane_period[6] = 20.0;
    set_history(1'b1, 1'b0, 0, 0);
    lanes_up(8'hFF);
    for (int lane = 0; lane < LANES; lane++) begin
      set_traffic(lane, RANDOM, 3);
    end
    wait_cycles(200);
    read_time(now_value);
    reg_write(REG_SYNC_ID, 32'h1111_0001);
    sync_written(32'h1111_0001);
    reg_read(REG_SYNC_TIME_LO, sync_time);
    if (longint'(sync_time) < now_value || longint'(sync_time) > now_value + 80) begin
      error($sformatf("SYNC_TIME %0d, the write came after time %0d", sync_time, now_value));
    end
    expect_read(REG_SYNC_TIME_HI, 0, "SYNC_TIME_HI");
    read_time(now_value);
    reg_read(REG_SYNC_ELAPSED, data);
    if (longint'(data) < now_value - longint'(sync_time) || longint'(data) > now_value - longint'(sync_time) + 80) begin
      error($sformatf("SYNC_ELAPSED %0d at time %0d, marker at %0d", data, now_value, sync_time));
    end
    settle(2000);
    expect_read(REG_SYNC_STATUS, 0, "SYNC_STATUS after every lane sent its marker");

    step("a second marker while the 50 MHz lane still holds the first");
    reg_write(REG_SYNC_ID, 32'h1111_0002);
    reg_write(REG_SYNC_ID, 32'h1111_0003);
    port_idle();
    model.cancel_sync(32'h1111_0003);
    reg_read(REG_SYNC_STATUS, data);
    if (data[31:16] != 1) begin
      error($sformatf("SYNC_LOST %0d after a write while pending", data[31:16]));
    end
    sync_written(32'h1111_0002);
    settle(2000);

    step("markers for a disabled, a stopped and a reset lane");
    disable_lane(1);
    set_traffic(2, HOLD, 0);
    lane_wait_edges(2, 4);
    lane_running[2] = 1'b0;
    wait_cycles(400);
    lrst_n[4] = 1'b0;
    wait_cycles(10);
    reg_write(REG_SYNC_ID, 32'h1111_0004);
    sync_written(32'h1111_0004);
    settle(2000);
    lrst_n[4] = 1'b1;
    lane_running[2] = 1'b1;
    enable_lane(1);
    hold_all();
    settle(1000);
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_counters(lane);
    end

    step("markers from disabled lanes follow the events they hold");
    markers_behind_held();

    step("markers written just before a busy lane is disabled");
    for (int lane = 0; lane < LANES; lane++) begin
      disable_lane(lane);
      lane_period[lane] = 12.5 + 2.5 * real'(lane % 4);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane_clock(lane, lane_period[lane]);
      for (int delay = 0; delay < 3; delay++) begin
        wait_lane_sync_idle();
        enable_lane(lane);
        wait_cycles(int'(lane_hb_delay(lane_period[lane])) + 10);
        set_traffic(lane, SATURATE, 0);
        wait_cycles(40);
        reg_write(REG_SYNC_ID, 32'h1111_0200 + 32'(lane * 4 + delay));
        wait_cycles(4 * delay);
        reg_write(lane_address(lane, LANE_CTRL), 0);
        port_idle();
        model.marker_either_side(lane);
        hold_all();
        settle(1500);
      end
    end

    step("a marker against full FIFOs on seven saturated lanes");
    for (int lane = 0; lane < LANES; lane++) begin
      disable_lane(lane);
      lane_period[lane] = fastest_lane;
    end
    lanes_up(8'hFF);
    mark_qualifier(7, 7);
    disable_lane(7);
    mark_qualifier(7, 7);
    enable_lane(7);
    set_trigger(1, 8'h80, 8'h80, 1, 0);
    set_history(1'b1, 1'b1, 8'h02, 100);
    model.capture_events = 0;
    model.trig_tracking = 1'b0;
    for (int lane = 0; lane < 7; lane++) begin
      model.loss_allowed[lane] = 1'b1;
      model.resync_pending[lane] = 1'b1;
      set_traffic(lane, SATURATE, 0);
    end
    wait_cycles(500);
    reg_write(REG_SYNC_ID, 32'h1111_0005);
    sync_written(32'h1111_0005);
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(REG_SYNC_STATUS, data);
      if (data[7:0] == 0) begin
        break;
      end
    end
    if (data[7:0] != 0) begin
      error($sformatf("markers still pending under overload: %h", data[7:0]));
    end
    present(7, marked(7, 1));
    wait_cycles(300);
    hold_all();
    drain(200);
    if (model.capture_ends != 1) begin
      error($sformatf("%0d capture ends seen", model.capture_ends));
    end
    if (model.outstanding_syncs() != 0) begin
      error("a marker is missing from the capture");
      model.report_outstanding();
    end
    model.discard_pending();
  endtask

  // Fire trigger 0 from one lane while every other lane is idle in turn: disabled, stopped, then in lane reset
  task automatic idle_neighbours(int firing);
    for (int lane = 0; lane < LANES; lane++) begin
      disable_lane(lane);
      lane_period[lane] = lane == firing ? fastest_lane : 2.0;
    end
    for (int trigger = 0; trigger < TRIGGERS; trigger++) begin
      set_trigger(trigger, 8'h00, 8'h00, 0, 0);
    end
    set_trigger(0, 8'(1 << firing), 8'h80, 1, 0);
    model.restart_coincidence();
    lanes_up(8'(1 << firing));
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != firing) begin
        reg_write(lane_address(lane, HB_DELAY), 200);
      end
    end
    port_idle();
    model.trig_latency_bound = lane_hb_delay(fastest_lane) + 24 + 1;

    // Fire beside disabled lanes
    fire_lane(firing);

    // Fire beside stopped lanes
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != firing) begin
        enable_lane(lane);
        lane_running[lane] = 1'b0;
        model.clock_stopped(lane);
      end
    end
    wait_cycles(300);
    fire_lane(firing);

    // Fire beside lanes held in reset
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != firing) begin
        lrst_n[lane] = 1'b0;
        lane_running[lane] = 1'b1;
      end
    end
    wait_cycles(300);
    fire_lane(firing);
    lrst_n = '1;
    model.trig_latency_bound = 0;
    wait_cycles(40);
  endtask

  task automatic fire_lane(int lane);
    for (int number = 0; number < 3; number++) begin
      present(lane, pattern_value(lane, 5000 + number));
      wait_cycles(30);
    end
    settle(300);
  endtask

  // Walk a one through every bit around a base value, with every qualifier matching the base exactly
  task automatic walk_qualifiers();
    bit [63:0] base;
    for (int lane = 0; lane < LANES; lane++) begin
      disable_lane(lane);
      lane_period[lane] = fastest_lane;
    end
    for (int trigger = 0; trigger < TRIGGERS; trigger++) begin
      set_trigger(trigger, 8'h00, 8'h00, 0, 0);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      base = {$urandom, $urandom};
      for (int pass = 0; pass < 2; pass++) begin
        for (int qualifier = 0; qualifier < QUALIFIERS; qualifier++) begin
          reg_write(qual_address(lane, qualifier, QUAL_MASK_LO), 32'hFFFF_FFFF);
          reg_write(qual_address(lane, qualifier, QUAL_MASK_HI), 32'hFFFF_FFFF);
          reg_write(qual_address(lane, qualifier, QUAL_MATCH_LO), base[31:0]);
          reg_write(qual_address(lane, qualifier, QUAL_MATCH_HI), base[63:32]);
        end
        set_lane_clock(lane, fastest_lane);
        enable_lane(lane);
        present(lane, base);
        for (int position = 0; position < 64; position++) begin
          present(lane, base ^ (64'h1 << position));
          present(lane, base);
        end
        disable_lane(lane);
        base = ~base;
      end
    end
    settle(2000);
  endtask

  // Qualifier q hits on a low byte of q, and each filter bit alone must pass exactly its own qualifier's value
  task automatic walk_filters();
    for (int lane = 0; lane < LANES; lane++) begin
      disable_lane(lane);
      for (int qualifier = 0; qualifier < QUALIFIERS; qualifier++) begin
        reg_write(qual_address(lane, qualifier, QUAL_MASK_LO), 32'hFF);
        reg_write(qual_address(lane, qualifier, QUAL_MASK_HI), 0);
        reg_write(qual_address(lane, qualifier, QUAL_MATCH_LO), 32'(qualifier));
        reg_write(qual_address(lane, qualifier, QUAL_MATCH_HI), 0);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int filter = 0; filter < QUALIFIERS; filter++) begin
        disable_lane(lane);
        reg_write(lane_address(lane, FILTER_MASK), 32'h1 << filter);
        enable_lane(lane);
        for (int low = 0; low <= QUALIFIERS; low++) begin
          present(lane, {8'hC0 | 8'(lane), 8'(filter), 40'h0, 8'(low)});
        end
      end
      disable_lane(lane);
      reg_write(lane_address(lane, FILTER_MASK), 0);
    end
    settle(1000);
  endtask

  // TRIG_CTRL writes against hits in flight. Trigger 0 goes from lane 0's qualifier 0 with two lanes to
  // qualifier 1 with one, trigger 4 from lanes 0 and 1 on qualifier 0 with three lanes to qualifier 1 with two.
  // Lane 0 hits qualifier 0, and lane 1 hits qualifier 1 just after it and again after the write, so neither setting
  // alone fires. A pulse of trigger 0 means that one event mixed the settings, and one of trigger 4 that lane
  // 0's old hit counted for the new setting. Trigger 2 fires on every hit of lane 0, and its pulse dates the hit.
  task automatic trigger_write_sweep();
    int offset;
    int delay;
    int base;
    int launch;
    int total;
    bit picked;
    bit tried [int];
    int spread_order [5] = '{0, 1, -1, 2, -2};
    int launch_order [7] = '{0, -1, 1, -2, 2, -3, 3};
    int written;
    longint pulse_before;
    bit [31:0] count_before [2];
    bit reached [2][int];
    int watched [2] = '{0, 4};
    bit [31:0] old_setting [2] = '{{12'h0, 4'd2, 8'h01, 8'h01}, {12'h0, 4'd3, 8'h01, 8'h03}};
    bit [31:0] new_setting [2] = '{{12'h0, 4'd1, 8'h02, 8'h01}, {12'h0, 4'd2, 8'h02, 8'h03}};

    for (int lane = 0; lane < 2; lane++) begin
      disable_lane(lane);
      mark_qualifier(lane, 0);
      mark_qualifier(lane, 1, MARK_OTHER);
      enable_lane(lane);
    end
    lane_period[2] = fastest_lane;
    set_lane_clock(2, fastest_lane);
    enable_lane(2);
    for (int trigger = 0; trigger < TRIGGERS; trigger++) begin
      set_trigger(trigger, 8'h00, 8'h00, 0, trigger == 0 || trigger == 4 ? 255 : 0);
    end
    set_trigger(2, 8'h01, 8'h01, 1, 0);
    model.restart_coincidence();
    for (int index = 0; index < 2; index++) begin
      reg_read(trig_address(watched[index], TRIG_COUNT), count_before[index]);
    end

    // The hits leave the root once idle lane 2's bound, now - 5 - HB_DELAY, has passed them, so each step of
    // lane 2's HB_DELAY moves them by one core cycle against the write. The write acts at one edge of its
    // access, 3 to 11 cycles before its acknowledge is sampled, so pulses from 12 cycles before to 3 after
    // the acknowledge find the hit in each stage, and before and after them, for every such edge.
    // The hit's distance to the acknowledge follows HB_DELAY plus lane 0's launch only roughly: lane 0's hit is
    // taken at its own clock's edges, and the simulator rounds the half periods at the 1.2 GHz grade, so one
    // pair of settings can miss a distance that its neighbours step over. Each attempt takes the untried pair
    // of HB_DELAY and launch (lane 0 held 0 to 3 core cycles later, the write kept at its edge of the
    // clk_qtr period) whose sum the last miss asks for, and then the sums next to it.
    base = -24;
    for (int index = 0; index < 2; index++) begin
      written = watched[index];
      for (int wanted = -12; wanted <= 3; wanted++) begin
        tried.delete();
        launch = 1;
        delay = wanted - base - launch;
        for (int attempt = 0; attempt < 8 && !reached[index].exists(wanted); attempt++) begin
          if (attempt > 0) begin
            total = delay + launch + wanted - offset;
            picked = 1'b0;
            foreach (spread_order[spread]) begin
              foreach (launch_order[step]) begin
                if (!picked && launch + launch_order[step] inside {[0:3]}
                    && total + spread_order[spread] - launch - launch_order[step] >= 6
                    && !tried.exists(4 * (total + spread_order[spread] - launch - launch_order[step])
                                     + launch + launch_order[step])) begin
                  picked = 1'b1;
                  launch = launch + launch_order[step];
                  delay = total + spread_order[spread] - launch;
                end
              end
            end
            if (!picked) break;
          end else if (delay < 6) begin
            launch = launch + delay - 6 < 0 ? 0 : launch + delay - 6;
            delay = 6;
          end
          tried[4 * delay + launch] = 1'b1;
          reg_write(lane_address(2, HB_DELAY), delay);
          reg_write(trig_address(written, TRIG_CTRL), old_setting[index]);
          port_idle();
          wait_cycles(40);
          pulse_before = last_pulse[2];
          do begin
            @(negedge clk_core);
          end while (!qtr_phase);
          @(posedge clk_core);
          wait_cycles(launch);
          lane_hold[0] = marked(0, 400 + wanted);
          wait_cycles(2);
          lane_hold[1] = marked(1, 500 + wanted, MARK_OTHER);
          wait_cycles(26 - launch);
          reg_write(trig_address(written, TRIG_CTRL), new_setting[index]);
          port_idle();
          present(1, marked(1, 400 + wanted, MARK_OTHER));
          settle(300);
          if (last_pulse[2] == pulse_before) begin
            error("lane 0's hit did not fire trigger 2");
            break;
          end
          offset = int'(last_pulse[2] - control_ack[written]);
          reached[index][offset] = 1'b1;
          base = offset - delay - launch;
        end
        if (!reached[index].exists(wanted)) begin
          error($sformatf("no hit of lane 0 pulsed %0d cycles after a write to trigger %0d", wanted, written));
        end
      end
      step($sformatf("trigger %0d: hits of lane 0 pulsed from 12 cycles before to 3 after the write's acknowledge",
                     written));
    end
    for (int index = 0; index < 2; index++) begin
      expect_read(trig_address(watched[index], TRIG_COUNT), count_before[index],
                  $sformatf("TRIG_COUNT of trigger %0d after writes against hits in flight", watched[index]));
    end
    disable_lane(2);
  endtask

  // A lone hit of lane 0, then hits of lane 1 at multiples of the 256-cycle epoch plus 100 cycles, with the
  // window at 255. None may fire. With nothing else leaving the root, the gap between events expires the hit.
  // With lane 2 changing every 100 cycles, the epoch bits must expire it before their own count wraps.
  task automatic epoch_multiples();
    int multiples [6] = '{1, 2, 3, 4, 5, 8};
    bit [31:0] count_before;
    longint start;
    bit filling;

    for (int trigger = 0; trigger < TRIGGERS; trigger++) begin
      set_trigger(trigger, 8'h00, 8'h00, 0, 0);
    end
    set_trigger(3, 8'h03, 8'h01, 2, 255);
    lane_period[2] = fastest_lane;
    set_lane_clock(2, fastest_lane);
    enable_lane(2);
    model.restart_coincidence();
    reg_read(trig_address(3, TRIG_COUNT), count_before);

    // Hits alone, four and eight epochs apart
    for (int index = 3; index < 6; index += 2) begin
      present(0, marked(0, 600 + index));
      start = cycle;
      wait (cycle >= start + 256 * multiples[index] + 100);
      present(1, marked(1, 600 + index));
      wait_cycles(300);
    end
    settle(300);

    // Hits with lane 2 changing every 100 cycles, one to eight epochs after the lone hit
    filling = 1'b1;
    fork
      begin
        for (int number = 0; filling; number++) begin
          lane_hold[2] = pattern_value(2, 7000 + number);
          wait_cycles(100);
        end
      end
      begin
        present(0, marked(0, 610));
        start = cycle;
        foreach (multiples[index]) begin
          wait (cycle >= start + 256 * multiples[index] + 100);
          present(1, marked(1, 610 + index));
        end
        wait_cycles(100);
        filling = 1'b0;
      end
    join
    settle(300);
    expect_read(trig_address(3, TRIG_COUNT), count_before, "TRIG_COUNT after hits whole epochs apart");
    if (model.pulses_predicted[3] != 0) begin
      error("the model fired on hits whole epochs apart");
    end
    disable_lane(2);
  endtask

  task automatic run_triggers();
    bit [7:0] lanes;
    bit [7:0] qualifiers;

    step("a one-cycle pulse on lane 0 and a hit on lane 1 inside the window");
    for (int lane = 0; lane < LANES; lane++) begin
      lane_period[lane] = lane < 2 ? fastest_lane : 20.0;
    end
    mark_qualifier(0, 0);
    mark_qualifier(1, 0);
    set_history(1'b1, 1'b0, 0, 0);
    lanes_up(8'h03);
    set_trigger(0, 8'h03, 8'h01, 2, 60);
    model.trig_latency_bound = lane_hb_delay(fastest_lane) + 24 + 1;
    wait_cycles(100);
    present(0, marked(0, 1));
    present(0, marked(0, 1) ^ 64'hFF00_0000_0000_0000);
    reg_write(REG_SYNC_ID, 32'h7716_0001);
    wait_cycles(14);
    present(1, marked(1, 1));
    settle(300);
    expect_read(trig_address(0, TRIG_COUNT), 1, "TRIG_COUNT of the pulse case");
    if (model.pulses_predicted[0] != 1) begin
      error("the pulse case did not fire in the model");
    end

    step("a late hit on lane 0 and a hit on lane 1 inside the window do not fire");
    reg_write(lane_address(0, COMPENSATION), 0);
    reg_write(lane_address(0, HB_DELAY), 0);
    model.late_allowed[0] = 1'b1;
    wait_cycles(50);
    present(0, marked(0, 4));
    wait_cycles(30);
    present(1, marked(1, 4));
    settle(300);
    if (model.late_seen[0] == 0) begin
      error("no late event to test the triggers with");
    end
    expect_read(trig_address(0, TRIG_COUNT), 1, "TRIG_COUNT after a late hit");
    set_lane_clock(0, fastest_lane);
    wait_cycles(50);
    model.late_allowed[0] = 1'b0;

    step("window edges and lane counts");
    set_trigger(1, 8'h03, 8'h01, 3, 255);
    set_trigger(2, 8'h01, 8'h01, 1, 0);
    set_trigger(3, 8'h03, 8'h00, 1, 255);
    wait_cycles(300);
    present(0, marked(0, 2));
    wait_cycles(200);
    present(1, marked(1, 2));
    wait_cycles(300);
    settle(300);
    sync_written(32'h7716_0001);
    model.trig_latency_bound = 0;

    step("TRIG_CTRL writes while a hit is in each stage of the coincidence unit");
    trigger_write_sweep();

    step("a lone hit, then hits of another lane whole epochs later, never fire");
    epoch_multiples();

    step("disabled, stopped and reset lanes hold nobody back");
    idle_neighbours(0);
    idle_neighbours(7);

    step("every qualifier bit on every lane");
    walk_qualifiers();

    step("every filter bit on every lane");
    walk_filters();

    step("random triggers and qualifiers on every lane");
    for (int lane = 0; lane < LANES; lane++) begin
      lane_period[lane] = random_period();
    end
    for (int lane = 0; lane < 2; lane++) begin
      disable_lane(lane);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int qualifier = 0; qualifier < QUALIFIERS; qualifier++) begin
        bit [31:0] mask;
        mask = (32'h1 << $urandom_range(31, 0)) | (32'h1 << $urandom_range(31, 0));
        reg_write(qual_address(lane, qualifier, QUAL_MASK_LO), mask);
        reg_write(qual_address(lane, qualifier, QUAL_MASK_HI), 0);
        reg_write(qual_address(lane, qualifier, QUAL_MATCH_LO), $urandom & mask);
      end
    end
    for (int trigger = 0; trigger < TRIGGERS; trigger++) begin
      lanes = 8'($urandom);
      qualifiers = 8'($urandom);
      set_trigger(trigger, lanes, qualifiers, int'($urandom_range(4, 1)), trigger == 7 ? 255 : int'($urandom_range(120, 0)));
    end
    lanes_up(8'hFF);
    for (int lane = 0; lane < LANES; lane++) begin
      set_traffic(lane, RANDOM, int'(3.0 * lane_period[lane]) + 1);
    end
    wait_cycles(3000);
    hold_all();
    settle(3000);
    check_trigger_counts();
    step($sformatf("%0d trigger cycles matched the model", model.pulses_matched));
    if (model.pulses_matched < 20) begin
      error("too few trigger pulses to judge");
    end
  endtask

  task automatic run_history();
    bit [31:0] data;
    longint slots;

    step("an odd number of events and then silence, in stream mode");
    for (int lane = 0; lane < LANES; lane++) begin
      lane_period[lane] = lane == 0 ? fastest_lane : 20.0;
    end
    mark_qualifier(0, 7);
    set_trigger(1, 8'h01, 8'h80, 1, 0);
    set_history(1'b1, 1'b0, 0, 0);
    lanes_up(8'h01);
    wait_cycles(100);
    for (int number = 0; number < 3; number++) begin
      present(0, pattern_value(0, 1000 + number));
      lane_wait_edges(0, 2);
    end
    settle(200);
    if (model.trace_half_pairs == 0) begin
      error("the lone last event was not sent as a half pair");
    end

    step("an odd capture that freezes on a lone event");
    set_history(1'b1, 1'b1, 8'h02, 4);
    model.capture_events = 0;
    for (int number = 0; number < 6; number++) begin
      present(0, pattern_value(0, 2000 + number));
    end
    present(0, marked(0, 1));
    for (int number = 0; number < 7; number++) begin
      present(0, pattern_value(0, 3000 + number));
    end
    wait_cycles(200);
    drain(100);
    if (model.capture_ends != 1 || model.capture_events != 11) begin
      error($sformatf("capture of %0d events with %0d ends, expected 11 and 1", model.capture_events, model.capture_ends));
    end
    expect_read(REG_HIST_STATUS, 32'h1, "HIST_STATUS after the capture");
    model.discard_pending();

    step("sparse events in capture mode fill whole pairs, and 2,100 of them fill the ring");
    set_history(1'b1, 1'b1, 8'h02, 0);
    model.capture_events = 0;
    model.capture_ends = 0;
    model.resync_pending[0] = 1'b1;
    slots = model.trace_half_pairs;
    for (int number = 0; number < 2099; number++) begin
      present(0, pattern_value(0, 4000 + number));
      wait_cycles(16);
      if (number == 59) begin
        reg_read(REG_HIST_STATUS, data);
        if (data[26:16] != 30) begin
          error($sformatf("60 sparse events hold %0d pairs", data[26:16]));
        end
      end
    end
    present(0, marked(0, 2));
    wait_cycles(100);
    drain(200);
    if (model.capture_events != 2048 || model.trace_half_pairs != slots) begin
      error($sformatf("sparse capture sent %0d events in %0d half pairs", model.capture_events,
                      model.trace_half_pairs - slots));
    end
    model.discard_pending();

    step("capture across a wrap with trace_tready stalls");
    set_history(1'b1, 1'b1, 8'h02, 500);
    model.capture_events = 0;
    model.capture_ends = 0;
    for (int lane = 1; lane < 4; lane++) begin
      lane_period[lane] = 1.6;
    end
    lanes_up(8'h0E);
    for (int lane = 0; lane < 4; lane++) begin
      model.resync_pending[lane] = 1'b1;
      set_traffic(lane, RANDOM, 30);
    end
    ready_percent = 0;
    wait_cycles(2500);
    present(0, marked(0, 3));
    set_traffic(0, RANDOM, 30);
    wait_cycles(1500);
    ready_percent = 40;
    hold_all();
    wait_cycles(3000);
    ready_percent = 100;
    drain(200);
    if (model.capture_ends != 1) begin
      error($sformatf("%0d capture ends after the wrap", model.capture_ends));
    end
    if (model.capture_events < 2047) begin
      error($sformatf("a wrapped capture sent only %0d events", model.capture_events));
    end
    model.discard_pending();

    step("stream mode overtaken while trace_tready is low");
    for (int lane = 0; lane < 4; lane++) begin
      model.resync_pending[lane] = 1'b0;
    end
    set_history(1'b1, 1'b0, 0, 0);
    model.trace_complete = 1'b0;
    reg_read(REG_HIST_OVERFLOW, data);
    ready_percent = 0;
    for (int lane = 0; lane < 4; lane++) begin
      model.loss_allowed[lane] = 1'b1;
      set_traffic(lane, RANDOM, 50);
    end
    wait_cycles(2200);
    for (int lane = 1; lane < 4; lane++) begin
      set_traffic(lane, HOLD, 0);
    end
    set_traffic(0, SATURATE, 0);
    watch_pairs_held(1026, 60);
    reg_read(REG_HIST_STATUS, data);
    if (data[26:16] < 1024 || data[26:16] > 1026 || data[1:0] != 2'b10) begin
      error($sformatf("HIST_STATUS %h with a full ring in stream mode", data));
    end
    ready_percent = 100;
    hold_all();
    wait_cycles(200);
    drain(200);
    reg_read(REG_HIST_OVERFLOW, data);
    if (data == 0) begin
      error("no pair counted as overwritten");
    end
    model.discard_pending();
    model.trace_complete = 1'b1;

    step("capture mode with no freeze trigger records and never sends");
    set_history(1'b1, 1'b1, 8'h00, 0);
    slots = model.trace_beats;
    set_traffic(1, RANDOM, 20);
    wait_cycles(300);
    hold_all();
    wait_cycles(200);
    reg_read(REG_HIST_STATUS, data);
    if (data[0] !== 1'b0 || data[26:16] == 0 || model.trace_beats != slots) begin
      error($sformatf("capture without a freeze trigger: status %h, %0d beats sent", data, model.trace_beats - slots));
    end
    model.discard_pending();

    step("the same with lane 0 saturated, so that the ring wraps");
    set_history(1'b1, 1'b1, 8'h00, 0);
    set_traffic(0, SATURATE, 0);
    wait_cycles(2600);
    watch_pairs_held(1024, 120);
    hold_all();
    wait_cycles(100);
    if (model.trace_beats != slots) begin
      error($sformatf("capture without a freeze trigger sent %0d beats", model.trace_beats - slots));
    end
    model.discard_pending();

    step("HIST_RESTART while a beat waits on the port");
    set_history(1'b1, 1'b0, 0, 0);
    model.order_seen = 1'b0;
    ready_percent = 0;
    set_traffic(1, RANDOM, 20);
    wait_cycles(300);
    hold_all();
    wait_cycles(200);
    if (trace_tvalid !== 1'b1) begin
      error("no beat waits before the restart");
    end
    model.make_optional();
    reg_write(REG_HIST_RESTART, 1);
    port_idle();
    slots = model.trace_valid_slots;
    ready_percent = 100;
    wait_cycles(200);
    if (model.trace_valid_slots - slots > 2) begin
      error($sformatf("%0d events of the old contents sent after the restart", model.trace_valid_slots - slots));
    end
    expect_read(REG_HIST_STATUS, 0, "HIST_STATUS after a restart");
    model.discard_pending();

    step("restart in stream mode");
    set_history(1'b1, 1'b0, 0, 0);
    model.order_seen = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      set_traffic(lane, RANDOM, 10);
    end
    wait_cycles(500);
    hold_all();
    settle(2000);
  endtask

  // Read HIST_STATUS again and again while the ring wraps. The reads start on clk_qtr, and the extra wait of 0 to
  // 7 cycles moves each one against the pair writes, which follow the events and clk_half.
  task automatic watch_pairs_held(int limit, int reads);
    bit [31:0] data;
    int held;
    int highest;
    int at_limit;
    highest = 0;
    at_limit = 0;
    for (int index = 0; index < reads; index++) begin
      reg_read(REG_HIST_STATUS, data);
      held = int'(data[26:16]);
      if (held > limit) begin
        error($sformatf("HIST_STATUS %h: %0d pairs held, more than %0d", data, held, limit));
      end
      if (data[1] != (held != 0)) begin
        error($sformatf("HIST_STATUS %h: drain busy does not follow pairs held", data));
      end
      highest = held > highest ? held : highest;
      at_limit += int'(held == limit);
      wait_cycles(index % 8);
    end
    if (highest < limit) begin
      error($sformatf("pairs held reached only %0d of %0d while the ring wrapped", highest, limit));
    end
    step($sformatf("%0d reads of HIST_STATUS while the ring wrapped: pairs held at most %0d, %0d reads at %0d", reads,
                   highest, at_limit, limit));
  endtask

  // Change the bus of the next few lanes after the fast one, each at its next lclk edge
  task automatic change_neighbours(int fast, int count, inout int next, inout int unsigned serial);
    for (int index = 0; index < count; index++) begin
      if (next == fast) begin
        next = (next + 1) % LANES;
      end
      lane_hold[next] = pattern_value(next, 20000 + serial);
      serial++;
      next = (next + 1) % LANES;
    end
  endtask

  // Saturate the fast lane while its neighbours send bursts, then check its losses against the model.
  // With a marker gap, a SYNC_ID write every gap cycles spends the whole allowance of 7. A gap of 304 moves
  // each marker one step on in the fast lane's five-cycle pattern of edges, because writes start on clk_qtr.
  task automatic neighbour_phase(int fast, int burst, int shortest, int longest, bit bucket, bit losing,
                                 int marker_gap = 0);
    int unsigned serial;
    int next;
    int gap;
    int count;
    int available;
    int elapsed;
    int markers;
    longint written;
    longint next_marker;
    real tokens;
    bit [31:0] status;
    bit [31:0] lost_markers;
    bit [31:0] overflow_before;
    bit [31:0] overflow;
    longint lost_before;
    longint formed_before;
    longint sent_before;
    serial = 0;
    next = (fast + 1) % LANES;
    tokens = real'(burst);
    markers = 0;
    reg_read(REG_HIST_OVERFLOW, overflow_before);
    if (marker_gap != 0) begin
      reg_read(REG_SYNC_STATUS, status);
      lost_markers = status[31:16];
    end
    snapshot_counters();
    lost_before = model.drop_sum[fast];
    formed_before = model.required_changes[fast];
    sent_before = model.sent_changes[fast];
    model.loss_allowed[fast] = losing;
    model.rule_lane = fast;
    model.rule_stamps.delete();
    model.rule_watch = marker_gap != 0;
    set_traffic(fast, SATURATE, 0);
    elapsed = 0;
    next_marker = cycle + 100;

    // Keep each phase short enough for the history ring to hold what the trace cannot yet carry
    while (elapsed < 2800) begin
      if (marker_gap != 0 && cycle >= next_marker) begin
        written = cycle;
        write_marker(32'h5E70_0000 + 32'(fast * 'h100 + markers));
        markers++;
        next_marker += longint'(marker_gap);
        elapsed += int'(cycle - written);

        // Start the allowance again from empty 10 cycles after the acknowledge, the latest stamp of the marker
        tokens = -1.0;
      end
      count = burst;
      if (bucket) begin
        available = tokens < 0.0 ? 0 : int'($floor(tokens));
        count = $urandom_range(1, 0) ? available : int'($urandom_range(available, 0));
      end

      // Hold bursts back for 80 cycles before a marker, so that the allowance is full when it is written
      if (marker_gap != 0 && cycle + 80 > next_marker) begin
        count = 0;
      end
      tokens -= real'(count);
      change_neighbours(fast, count, next, serial);
      gap = int'($urandom_range(longest, shortest));
      if (marker_gap != 0 && cycle + longint'(gap) > next_marker) begin
        gap = int'(next_marker - cycle);
      end
      wait_cycles(gap);
      elapsed += gap;
      tokens += 0.1 * real'(gap);
      if (tokens > real'(burst)) begin
        tokens = real'(burst);
      end
    end
    hold_all();
    settle(4000);
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_counters(lane);
    end
    check_lane_accounting(fast);
    reg_read(REG_HIST_OVERFLOW, overflow);
    if (overflow != overflow_before) begin
      error($sformatf("%0d pairs overwritten, so the trace is not complete", overflow - overflow_before));
    end
    step($sformatf("lane %0d formed %0d changes in this phase and lost %0d of them", fast,
                   model.required_changes[fast] - formed_before, model.drop_sum[fast] - lost_before));
    if (losing && model.drop_sum[fast] == lost_before) begin
      error("the bursts beyond the depth rule lost nothing");
    end

    // Check the markers and the stimulus against the rule, in the stamps that the trace carried
    if (marker_gap != 0) begin
      reg_read(REG_SYNC_STATUS, status);
      if (status[31:16] != lost_markers) begin
        error($sformatf("SYNC_LOST moved from %0d to %0d", lost_markers, status[31:16]));
      end
      if (model.sent_changes[fast] - sent_before != model.required_changes[fast] - formed_before) begin
        error($sformatf("lane %0d sent %0d of its %0d changes beside %0d markers", fast,
                        model.sent_changes[fast] - sent_before, model.required_changes[fast] - formed_before,
                        markers));
      end
      step($sformatf("%0d markers, every one accepted; lane %0d sent %0d changes", markers, fast,
                     model.sent_changes[fast] - sent_before));
      check_rule_stimulus(burst);
    end
    model.rule_watch = 1'b0;
    model.loss_allowed[fast] = 1'b0;
  endtask

  // Write one marker, which must find no marker pending
  task automatic write_marker(bit [31:0] id);
    bit [31:0] status;
    reg_read(REG_SYNC_STATUS, status);
    if (status[7:0] != 0) begin
      error($sformatf("marker %h: SYNC_STATUS %h before the write", id, status));
      return;
    end
    reg_write(REG_SYNC_ID, id);
    port_idle();
  endtask

  // The other lanes' events, markers included, must stay within burst + tau/10 in every tau cycles
  task automatic check_rule_stimulus(int burst);
    int size;
    int worst_count;
    longint worst_first;
    longint worst_last;
    real worst;
    real excess;
    size = model.rule_stamps.size();
    worst = -1.0e9;
    worst_count = 0;
    worst_first = 0;
    worst_last = 0;
    for (int first = 0; first < size; first++) begin
      for (int last = first; last < size; last++) begin
        excess = real'(last - first + 1) - real'(burst)
                 - 0.1 * real'(model.rule_stamps[last] - model.rule_stamps[first] + 1);
        if (excess > worst) begin
          worst = excess;
          worst_count = last - first + 1;
          worst_first = model.rule_stamps[first];
          worst_last = model.rule_stamps[last];
        end
      end
    end
    if (worst > 0.0) begin
      error($sformatf("the stimulus broke the depth rule: %0d events stamped %0d to %0d", worst_count, worst_first,
                      worst_last));
    end else begin
      step($sformatf("the other lanes sent %0d events, and the fullest window held %0d, stamped %0d to %0d", size,
                     worst_count, worst_first, worst_last));
    end
  endtask

  task automatic run_depth_rule();
    step("lane 0 at 800 MHz beside seven 500 MHz lanes, each with the recommended settings");
    lane_period[0] = fastest_lane;
    for (int lane = 1; lane < LANES; lane++) begin
      lane_period[lane] = 2.0 * period_ns;
    end
    set_history(1'b1, 1'b0, 0, 0);
    lanes_up(8'hFF);

    step("beyond the rule: the seven neighbours change on one edge, on average every 36 cycles");
    neighbour_phase(0, 7, 1, 71, 1'b0, 1'b1);

    step("inside the rule: the seven neighbours change on one edge every 70 cycles");
    neighbour_phase(0, 7, 70, 70, 1'b0, 1'b0);

    step("inside the rule: lane 5 at 800 MHz, random bursts of up to 7 at 0.1 events per cycle");
    disable_lane(0);
    disable_lane(5);
    lane_period[0] = 2.0 * period_ns;
    lane_period[5] = fastest_lane;
    lanes_up(8'h21);
    neighbour_phase(5, 7, 3, 40, 1'b1, 1'b0);

    step("inside the rule with markers: lane 2 at 800 MHz, a marker every 304 cycles among random bursts");
    marker_lanes(2);
    neighbour_phase(2, 7, 3, 40, 1'b1, 1'b0, 304);

    step("inside the rule with markers: lane 7, which loses every tie, at 800 MHz");
    marker_lanes(7);
    neighbour_phase(7, 7, 3, 40, 1'b1, 1'b0, 304);
  endtask

  // Put one lane at the fast clock and the others at two core periods, the recommended settings on each, and
  // place every clock against clk_qtr. The neighbours among lanes 0 to 3 or 4 to 7 with the fast lane see a
  // marker one core cycle after the other four, so that their SYNC events carry two stamps.
  task automatic marker_lanes(int fast);
    for (int lane = 0; lane < LANES; lane++) begin
      disable_lane(lane);
      lane_period[lane] = lane == fast ? fastest_lane : 2.0 * period_ns;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      place_clock(lane, lane == fast ? 0.3 : lane / 4 == fast / 4 ? 1.25 : 0.25);
    end
    lanes_up(8'hFF);
  endtask

  // Move a disabled lane's rising edges to an offset after each clk_qtr edge, in core periods modulo four, by
  // stretching one low phase of its clock
  task automatic place_clock(int lane, real offset);
    realtime reference;
    realtime seen;
    real shift;
    real period;
    real span;
    period = lane_period[lane];
    span = 4.0 * period_ns;
    do begin
      @(negedge clk_core);
    end while (qtr_phase !== 1'b1);
    @(posedge clk_core);
    reference = $realtime;
    @(posedge lclk[lane]);
    seen = $realtime;
    shift = reference + offset * period_ns - seen;
    while (shift < 0.0) begin
      shift += span;
    end
    while (shift >= span) begin
      shift -= span;
    end
    lane_period[lane] = period + 2.0 * shift;
    @(negedge lclk[lane]);
    lane_period[lane] = period;
  endtask

  task automatic run_fifo_wrap();
    real periods [8] = '{fastest_lane, 1.37, 1.93, 2.71, 3.3, 4.1, 6.7, 9.9};
    step("every lane at an unrelated clock, bursts and random traffic");
    for (int lane = 0; lane < LANES; lane++) begin
      lane_period[lane] = periods[lane];
    end
    set_history(1'b1, 1'b0, 0, 0);
    lanes_up(8'hFF);
    for (int lane = 0; lane < LANES; lane++) begin
      model.loss_allowed[lane] = 1'b1;
    end
    for (int round = 0; round < 16; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        set_traffic(lane, ((round + lane) % 3) == 0 ? SATURATE : RANDOM, 20);
      end
      wait_cycles(40);
      for (int lane = 0; lane < LANES; lane++) begin
        set_traffic(lane, RANDOM, int'(4.0 * lane_period[lane]));
      end
      wait_cycles(500);
      if (round % 4 == 3) begin
        step($sformatf("round %0d, %0d events traced", round, model.trace_events));
      end
    end
    hold_all();
    settle(4000);
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_counters(lane);
      if (model.sent_changes[lane] < 24 * 8) begin
        error($sformatf("lane %0d sent only %0d events", lane, model.sent_changes[lane]));
      end
    end
  endtask

  // Test sequence

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "registers";
    end
    $display("%s: seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    fork
      begin
        #(2_000_000.0 * period_ns);
        $display("%s: watchdog expired at cycle %0d", test_name, cycle);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    start_up();
    case (test_name)
      "registers": run_registers();
      "merge_order": run_merge_order();
      "workload": run_workload();
      "overload": run_overload();
      "core_reset": run_core_reset();
      "lane_reset": run_lane_reset();
      "clock_stop": run_clock_stop();
      "sync": run_sync();
      "triggers": run_triggers();
      "history": run_history();
      "fifo_wrap": run_fifo_wrap();
      "depth_rule": run_depth_rule();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    port_idle();
    wait_cycles(50);
    errors += model.errors + master.errors;
    step($sformatf("%0d events traced, %0d errors", model.trace_events, errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
