// Knot-TEA reference model and scoreboard
module tea_ref_model (
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             checking,
  input  logic [7:0]       lclk,
  input  logic [7:0]       lrst_n,
  input  logic [7:0][63:0] cond,
  input  logic             cfg_req,
  input  logic             cfg_we,
  input  logic [15:0]      cfg_addr,
  input  logic [31:0]      cfg_wdata,
  input  logic             cfg_ack,
  input  logic [31:0]      cfg_rdata,
  input  logic [255:0]     trace_tdata,
  input  logic             trace_tvalid,
  input  logic             trace_tlast,
  input  logic             trace_tready,
  input  logic             qtr_phase,
  input  logic [7:0]       trig
);

  import tea_tb_pkg::*;

  // Timing figures of the specification
  localparam int RESET_SYNC_CYCLES = 2;
  localparam int BASE_SPREAD = 8;

  // event classes at a lane edge
  localparam int NONE = 0;
  localparam int OPTIONAL = 1;
  localparam int REQUIRED = 2;

  typedef struct {
    bit [63:0] value;
    bit [7:0] hits;
    longint edge_cycle;
    int lag_low;
    int lag_high;
    bit [7:0] compensation;
    bit optional;
    bit discardable;
    longint serial;
  } change_t;

  typedef struct {
    bit [31:0] id;
    longint time_low;
    longint stamp_low;
    longint stamp_high;
    longint after_serial;
    longint request_serial;
    longint reset_serial;
  } sync_t;

  typedef struct {
    bit [7:0] vector;
    longint stamp;
    int lane;
    longint cycle;
  } pulse_t;

  typedef struct {
    bit [7:0] lane_mask;
    bit [7:0] qual_mask;
    int min_lanes;
    int window;
  } setting_t;

  real period_ns;
  longint cycle;
  int errors;
  bit verbose;

  // core reset and timebase origin
  bit in_reset;
  longint reset_low_cycles;
  longint base_low;
  longint base_high;

  // lane configuration mirror
  bit lane_enable [LANES];
  bit enable_before [LANES];
  realtime enable_from [LANES];
  realtime enable_until [LANES];
  int enable_edges [LANES];
  bit [63:0] capture_mask [LANES];
  bit [7:0] filter_mask [LANES];
  bit [7:0] compensation [LANES];
  bit [63:0] qual_mask [LANES][QUALIFIERS];
  bit [63:0] qual_match [LANES][QUALIFIERS];

  // lane clock side
  longint serial_count;
  real lane_period [LANES];
  realtime last_edge [LANES];
  bit [63:0] previous [LANES];
  int edges_since_release [LANES];
  int edges_since_fall [LANES];
  bit rise_pending [LANES];
  bit fall_pending [LANES];
  longint reset_fall_cycle [LANES];
  longint reset_rise_cycle [LANES];
  longint finished_fall_cycle [LANES];
  bit discarding [LANES];

  // lane expectations and results
  change_t expected [LANES][$];
  sync_t expected_sync [LANES][$];
  longint required_changes [LANES];
  longint optional_changes [LANES];
  longint sent_changes [LANES];
  longint drop_sum [LANES];
  longint late_seen [LANES];
  longint sync_seen [LANES];
  longint skipped [LANES];
  bit loss_allowed [LANES];
  bit resync_pending [LANES];
  bit late_allowed [LANES];
  bit lane_seen [LANES];
  bit [47:0] lane_last_stamp [LANES];
  bit [1:0] lane_last_kind [LANES];
  bit lane_undefined [LANES];

  // stamps of every lane but one, to hold a stimulus to the depth rule
  bit rule_watch;
  int rule_lane;
  longint rule_stamps [$];

  // merged order
  bit trace_complete;
  bit order_seen;
  bit [47:0] order_stamp;
  int order_lane;
  longint trace_events;
  longint trace_changes;
  longint trace_beats;
  longint trace_valid_slots;
  longint trace_half_pairs;
  bit hold_pending;
  bit [255:0] hold_data;
  bit hold_last;
  longint capture_ends;

  // coincidence, with the setting and times from before the last trigger write for events that straddle it
  setting_t trig_setting [TRIGGERS];
  setting_t trig_before [TRIGGERS];
  longint trig_written [TRIGGERS];
  bit trig_settled [TRIGGERS];
  bit trig_cleared [TRIGGERS];
  bit [7:0] trig_unsure;
  bit [47:0] unsure_until [TRIGGERS];
  bit [47:0] last_hit [TRIGGERS][LANES];
  bit last_hit_valid [TRIGGERS][LANES];
  bit [47:0] before_hit [TRIGGERS][LANES];
  bit before_hit_valid [TRIGGERS][LANES];
  bit trig_tracking;
  pulse_t predicted_pulses [$];
  pulse_t observed_pulses [$];
  longint pulses_seen [TRIGGERS];
  longint pulses_predicted [TRIGGERS];
  longint pulses_matched;
  int trig_latency_bound;

  // history
  bit hist_capture;
  bit [7:0] freeze_mask;
  int post_count;
  longint capture_events;
  longint freeze_index;
  bit freeze_seen;

  // register port
  longint request_serial;
  bit request_last;
  longint request_cycle;

  initial begin
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    verbose = $test$plusargs("verbose");
    cycle = 0;
    serial_count = 0;
    errors = 0;
    in_reset = 1'b1;
    reset_low_cycles = 0;
    base_low = 0;
    base_high = 0;
    trace_complete = 1'b1;
    rule_watch = 1'b0;
    rule_lane = 0;
    trace_events = 0;
    trace_changes = 0;
    trace_beats = 0;
    trace_valid_slots = 0;
    trace_half_pairs = 0;
    hold_pending = 1'b0;
    hold_data = '0;
    hold_last = 1'b0;
    capture_ends = 0;
    pulses_matched = 0;
    trig_latency_bound = 0;
    request_last = 1'b0;
    request_serial = 0;
    request_cycle = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_period[lane] = 2.0;
      last_edge[lane] = 0;
      previous[lane] = '0;
      edges_since_release[lane] = 100;
      edges_since_fall[lane] = 100;
      rise_pending[lane] = 1'b0;
      fall_pending[lane] = 1'b0;
      reset_fall_cycle[lane] = 0;
      reset_rise_cycle[lane] = 0;
      finished_fall_cycle[lane] = 0;
      discarding[lane] = 1'b0;
      loss_allowed[lane] = 1'b0;
      late_allowed[lane] = 1'b0;
      resync_pending[lane] = 1'b0;
    end
    for (int trigger = 0; trigger < TRIGGERS; trigger++) begin
      pulses_seen[trigger] = 0;
      pulses_predicted[trigger] = 0;
    end
    clear_state();
  end

  // Report a mismatch
  function automatic void fail(string text);
    errors++;
    $error("model: %s (cycle %0d)", text, cycle);
  endfunction

  // Return every register and expectation to its core reset value
  function automatic void clear_state();
    for (int lane = 0; lane < LANES; lane++) begin
      enable_before[lane] = 1'b0;
      lane_enable[lane] = 1'b0;
      enable_from[lane] = 0;
      enable_until[lane] = 0;
      enable_edges[lane] = 100;
      capture_mask[lane] = '1;
      filter_mask[lane] = '0;
      compensation[lane] = '0;
      for (int qualifier = 0; qualifier < QUALIFIERS; qualifier++) begin
        qual_mask[lane][qualifier] = '0;
        qual_match[lane][qualifier] = '0;
      end
      for (int trigger = 0; trigger < TRIGGERS; trigger++) begin
        last_hit[trigger][lane] = '0;
        last_hit_valid[trigger][lane] = 1'b0;
        before_hit[trigger][lane] = '0;
        before_hit_valid[trigger][lane] = 1'b0;
      end
      expected[lane].delete();
      expected_sync[lane].delete();
      required_changes[lane] = 0;
      optional_changes[lane] = 0;
      sent_changes[lane] = 0;
      drop_sum[lane] = 0;
      late_seen[lane] = 0;
      sync_seen[lane] = 0;
      skipped[lane] = 0;
      lane_seen[lane] = 1'b0;
      lane_last_stamp[lane] = '0;
      lane_last_kind[lane] = CHANGE;
      lane_undefined[lane] = 1'b0;
    end
    for (int trigger = 0; trigger < TRIGGERS; trigger++) begin
      trig_setting[trigger] = '{lane_mask: 8'h00, qual_mask: 8'h00, min_lanes: 0, window: 0};
      trig_before[trigger] = trig_setting[trigger];
      trig_written[trigger] = 0;
      trig_settled[trigger] = 1'b1;
      trig_cleared[trigger] = 1'b0;
      unsure_until[trigger] = '0;
    end
    trig_unsure = '0;
    predicted_pulses.delete();
    observed_pulses.delete();
    trig_tracking = 1'b1;
    order_seen = 1'b0;
    order_stamp = '0;
    order_lane = 0;
    hist_capture = 1'b0;
    freeze_mask = '0;
    post_count = 0;
    capture_events = 0;
    freeze_index = -1;
    freeze_seen = 1'b0;
  endfunction

  // Count core cycles and follow the core reset
  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (!core_rst_n) begin
      if (!in_reset) begin
        clear_state();
        for (int trigger = 0; trigger < TRIGGERS; trigger++) begin
          pulses_seen[trigger] = 0;
          pulses_predicted[trigger] = 0;
        end
        hold_pending = 1'b0;
        if (verbose) begin
          $display("model: core reset at cycle %0d", cycle);
        end
      end
      in_reset = 1'b1;
      reset_low_cycles++;
    end else if (in_reset) begin
      in_reset = 1'b0;
      reset_low_cycles = 0;
      base_low = cycle - 1;
      base_high = cycle + RESET_SYNC_CYCLES + BASE_SPREAD;
    end
  end

  // Outputs stay low while the core reset is applied
  always @(negedge clk_core) begin
    if (checking && in_reset && reset_low_cycles >= 3) begin
      if (trig != 0) begin
        fail($sformatf("trig %b during core reset", trig));
      end
      if (trace_tvalid) begin
        fail("trace_tvalid during core reset");
      end
      if (cfg_ack) begin
        fail("cfg_ack during core reset");
      end
    end
  end

  // Stamp of an expected change, as a range of timebase values
  function automatic void change_window(change_t item, output longint low, output longint high);
    low = item.edge_cycle - base_high - item.lag_high + longint'(item.compensation);
    high = item.edge_cycle - base_low - item.lag_low + longint'(item.compensation);
  endfunction

  // Narrow the timebase origin with one observed stamp
  function automatic void learn_base(longint reference, int lag_low, int lag_high, longint stamp, string what);
    longint low;
    longint high;
    low = reference - lag_high - stamp;
    high = reference - lag_low - stamp;
    if (high < base_low || low > base_high) begin
      fail($sformatf("%s stamp %0d is outside its window (origin %0d..%0d, stamp would need %0d..%0d)", what, stamp,
                     base_low, base_high, low, high));
      return;
    end
    if (low > base_low) begin
      base_low = low;
    end
    if (high < base_high) begin
      base_high = high;
    end
  endfunction

  // Lag between the capturing edge and the uncompensated stamp, in core cycles
  function automatic void lane_lag(int lane, output int low, output int high);
    real periods;
    periods = lane_period[lane] / period_ns;
    low = int'($floor(periods - 1.0)) - 1;
    high = int'($ceil(periods + 3.0));
  endfunction

  // Whether an edge of the lane can form an event
  function automatic int edge_class(int lane, realtime now);
    bit enabled_certain;
    bit enabled_possible;
    if (now < enable_from[lane]) begin
      enabled_certain = enable_before[lane];
      enabled_possible = enable_before[lane];
    end else if (now > enable_until[lane]) begin
      enabled_certain = lane_enable[lane];
      enabled_possible = lane_enable[lane];
    end else begin
      enabled_certain = enable_before[lane] && lane_enable[lane];
      enabled_possible = enable_before[lane] || lane_enable[lane];
    end
    if (in_reset || !enabled_possible) begin
      return NONE;
    end

    // Lane reset: edges 1 to 5 after the release are the new reference, and 12 on form events
    if (!lrst_n[lane]) begin
      return edges_since_fall[lane] <= 2 ? OPTIONAL : NONE;
    end
    if (edges_since_release[lane] <= 5) begin
      return NONE;
    end
    if (edges_since_release[lane] <= 12) begin
      return OPTIONAL;
    end
    if (edges_since_fall[lane] <= 2) begin
      return OPTIONAL;
    end
    return enabled_certain ? REQUIRED : OPTIONAL;
  endfunction

  // Qualifier hits of one value
  function automatic bit [7:0] hits_of(int lane, bit [63:0] value);
    bit [7:0] hits;
    for (int qualifier = 0; qualifier < QUALIFIERS; qualifier++) begin
      hits[qualifier] = ((value ^ qual_match[lane][qualifier]) & qual_mask[lane][qualifier]) == 0;
    end
    return hits;
  endfunction

  // Lane clock side: capture, change detection and the event decision
  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane
    always @(posedge lclk[lane_index]) begin
      automatic int lane = lane_index;
      automatic bit [63:0] value = cond[lane];
      automatic bit changed;
      automatic int verdict;
      automatic bit [7:0] hits;
      automatic change_t item;
      if (last_edge[lane] > 0 && $realtime - last_edge[lane] < 200.0) begin
        lane_period[lane] = $realtime - last_edge[lane];
      end
      last_edge[lane] = $realtime;

      // Every change from the sixth edge after an enable's acknowledge forms an event
      if (enable_edges[lane] < 100) begin
        enable_edges[lane]++;
      end
      if (lane_enable[lane] && enable_edges[lane] >= 6 && enable_until[lane] > $realtime) begin
        enable_until[lane] = $realtime - 0.001;
      end

      // Number the edges after each lane reset edge
      if (fall_pending[lane]) begin
        edges_since_fall[lane] = 0;
        fall_pending[lane] = 1'b0;
      end
      edges_since_fall[lane]++;
      if (!lrst_n[lane]) begin
        edges_since_release[lane] = 0;
      end else begin
        if (rise_pending[lane]) begin
          edges_since_release[lane] = 0;
          rise_pending[lane] = 1'b0;
        end
        if (edges_since_release[lane] < 100) begin
          edges_since_release[lane]++;
        end
      end
      if (edges_since_fall[lane] > 100) begin
        edges_since_fall[lane] = 100;
      end

      changed = ((value ^ previous[lane]) & capture_mask[lane]) != 0;
      previous[lane] = value;
      if (changed) begin
        verdict = edge_class(lane, $realtime);
        hits = hits_of(lane, value);
        if (filter_mask[lane] != 0 && (hits & filter_mask[lane]) == 0) begin
          verdict = NONE;
        end
        if (verdict != NONE) begin
          item.value = value;
          item.hits = hits;
          item.edge_cycle = cycle;
          lane_lag(lane, item.lag_low, item.lag_high);
          item.compensation = compensation[lane];
          item.optional = verdict == OPTIONAL;
          item.discardable = 1'b0;
          serial_count++;
          item.serial = serial_count;
          expected[lane].push_back(item);
          if (item.optional) begin
            optional_changes[lane]++;
          end else begin
            required_changes[lane]++;
          end
        end
      end
    end

    // Pending events of a lane may be discarded by its reset, as a suffix in lane order
    always @(negedge lrst_n[lane_index]) begin
      fall_pending[lane_index] = 1'b1;
      reset_fall_cycle[lane_index] = cycle;
      discarding[lane_index] = 1'b0;
      for (int position = 0; position < expected_sync[lane_index].size(); position++) begin
        expected_sync[lane_index][position].stamp_low = expected_sync[lane_index][position].time_low - 4;
        expected_sync[lane_index][position].stamp_high += 4000;
        expected_sync[lane_index][position].reset_serial = serial_count;
      end
      for (int position = 0; position < expected[lane_index].size(); position++) begin
        expected[lane_index][position].discardable = !expected[lane_index][position].optional;
        expected[lane_index][position].optional = 1'b1;
      end
    end

    always @(posedge lrst_n[lane_index]) begin
      rise_pending[lane_index] = 1'b1;
      reset_rise_cycle[lane_index] = cycle;
      finished_fall_cycle[lane_index] = reset_fall_cycle[lane_index];
    end
  end

  // Follow register writes as the port acknowledges them
  always @(negedge clk_core) begin
    if (qtr_phase) begin
      if (cfg_req && !request_last) begin
        request_cycle = cycle;
        request_serial = serial_count;
        if (cfg_we && !in_reset) begin
          register_request(cfg_addr & 16'hFFFC, cfg_wdata);
        end
      end
      if (cfg_req && cfg_ack && cfg_we && !in_reset) begin
        register_write(cfg_addr & 16'hFFFC, cfg_wdata);
      end
      if (cfg_req && cfg_ack && !cfg_we && !in_reset) begin
        register_read(cfg_addr & 16'hFFFC, cfg_rdata);
      end
      request_last = cfg_req && !cfg_ack;
    end
  end

  function automatic void register_write(bit [15:0] address, bit [31:0] data);
    int lane;
    int trigger;
    int qualifier;
    bit [15:0] offset;
    if (address[15:12] == 4'h1 && address[11] == 1'b0) begin
      lane = int'(address[10:8]);
      offset = {8'h00, address[7:0]};
      case (offset)
        LANE_CTRL: begin
          if (enable_until[lane] > $realtime) begin
            enable_edges[lane] = 0;
            if (verbose) begin
              $display("model: lane %0d enable %0d acknowledged at cycle %0d", lane, data[0], cycle);
            end
          end
        end
        CAPTURE_MASK_LO: capture_mask[lane][31:0] = data;
        CAPTURE_MASK_HI: capture_mask[lane][63:32] = data;
        FILTER_MASK: filter_mask[lane] = data[7:0];
        COMPENSATION: compensation[lane] = data[7:0];
        default: begin
          if (offset >= QUAL_BASE && offset < QUAL_BASE + 16'h80) begin
            qualifier = int'((offset - QUAL_BASE) >> 4);
            case (offset[3:0])
              4'h0: qual_mask[lane][qualifier][31:0] = data;
              4'h4: qual_mask[lane][qualifier][63:32] = data;
              4'h8: qual_match[lane][qualifier][31:0] = data;
              4'hC: qual_match[lane][qualifier][63:32] = data;
              default: ;
            endcase
          end
        end
      endcase
    end else if (address[15:8] == 8'h01 && address[7] == 1'b0) begin
      trigger = int'(address[6:4]);
      case (address[3:0])
        4'h0: begin
          trigger_written(trigger, 1'b1);
          trig_setting[trigger].lane_mask = data[7:0];
          trig_setting[trigger].qual_mask = data[15:8];
          trig_setting[trigger].min_lanes = int'(data[19:16]);
          for (int lane = 0; lane < LANES; lane++) begin
            last_hit_valid[trigger][lane] = 1'b0;
          end
        end
        4'h4: begin
          trigger_written(trigger, 1'b0);
          trig_setting[trigger].window = int'(data[7:0]);
        end
        default: ;
      endcase
    end else if (address == REG_SYNC_ID) begin
      expect_sync(data, request_cycle - base_high, cycle - base_low);
    end else if (address == REG_HIST_CTRL) begin
      hist_capture = data[1];
      freeze_mask = data[15:8];
    end else if (address == REG_HIST_POST) begin
      post_count = int'(data[10:0]);
    end else if (address == REG_HIST_RESTART) begin
      capture_events = 0;
      freeze_index = -1;
      freeze_seen = 1'b0;
      hold_pending = 1'b0;
    end
  endfunction

  // An enable or disable may take effect from the cycle its request is raised
  function automatic void register_request(bit [15:0] address, bit [31:0] data);
    int lane;
    if (address[15:12] == 4'h1 && address[11] == 1'b0 && address[7:0] == LANE_CTRL[7:0]) begin
      lane = int'(address[10:8]);
      if (lane_enable[lane] != data[0]) begin
        enable_before[lane] = lane_enable[lane];
        lane_enable[lane] = data[0];
        enable_from[lane] = $realtime - period_ns;
        enable_until[lane] = 1.0e15;
        enable_edges[lane] = -1000;
      end
    end
  endfunction

  // A status read settles when the lane's enable has reached lclk
  function automatic void register_read(bit [15:0] address, bit [31:0] data);
    int lane;
    if (address[15:12] == 4'h1 && address[11] == 1'b0 && address[7:0] == LANE_STATUS[7:0]) begin
      lane = int'(address[10:8]);
      if (data[0] == lane_enable[lane] && enable_until[lane] > $realtime) begin
        enable_until[lane] = $realtime;
      end
    end
  endfunction

  // Trace port: take beats, and check that a stalled beat holds
  always @(negedge clk_core) begin
    if (qtr_phase && checking && core_rst_n && !in_reset) begin
      if (hold_pending) begin
        if (!trace_tvalid) begin
          fail("trace_tvalid fell before trace_tready took the beat");
        end else if (trace_tdata != hold_data || trace_tlast != hold_last) begin
          fail("trace beat changed while trace_tready was low");
        end
      end
      hold_pending = trace_tvalid && !trace_tready;
      hold_data = trace_tdata;
      hold_last = trace_tlast;
      if (trace_tvalid && trace_tready) begin
        take_beat(trace_tdata, trace_tlast);
      end
    end
  end

  function automatic void take_beat(bit [255:0] data, bit last);
    event_t older;
    event_t newer;
    older = data[127:0];
    newer = data[255:128];
    trace_beats++;
    if (!older.valid) begin
      fail($sformatf("trace beat with an empty first slot: %h", data));
      return;
    end
    take_event(older);
    if (newer.valid) begin
      take_event(newer);
    end else begin
      trace_half_pairs++;
      if (newer != 0) begin
        fail($sformatf("empty trace slot is not all zero: %h", data[255:128]));
      end
    end
    if (last) begin
      capture_ends++;
      if (verbose) begin
        $display("model: trace_tlast after %0d events of the capture", capture_events);
      end
      check_freeze_point();
    end
  endfunction

  // One event of the merged stream, in root order
  function automatic void take_event(event_t item);
    int lane;
    longint edge_cycle;
    lane = int'(item.lane);
    edge_cycle = 0;
    trace_events++;
    trace_valid_slots++;
    capture_events++;
    if (verbose) begin
      $display("model: trace %s", event_text(item));
    end

    // Check the fixed fields
    if (item.reserved) begin
      fail($sformatf("reserved bit set: %s", event_text(item)));
    end
    if (item.kind == 2'd3) begin
      fail($sformatf("event type 3: %s", event_text(item)));
      return;
    end
    if (item.kind != CHANGE && item.hits != 0) begin
      fail($sformatf("hits on a %s event: %s", kind_name(item.kind), event_text(item)));
    end

    // Check the merged order, by stamp and then by lane
    if (order_seen) begin
      if (stamp_before(item.stamp, order_stamp) || (item.stamp == order_stamp && lane < order_lane)) begin
        fail($sformatf("merge order: %s follows lane %0d stamp %0d", event_text(item), order_lane, order_stamp));
      end
    end
    order_seen = 1'b1;
    order_stamp = item.stamp;
    order_lane = lane;

    // Check the lane's own order
    if (lane_seen[lane] && stamp_before(item.stamp, lane_last_stamp[lane])) begin
      fail($sformatf("lane order: %s follows stamp %0d", event_text(item), lane_last_stamp[lane]));
    end
    // A change registered at the edge that saw a marker goes first, and only such a change has its stamp
    if (lane_seen[lane] && lane_last_kind[lane] == SYNC && item.kind == CHANGE && !item.late
        && item.stamp == lane_last_stamp[lane]) begin
      fail($sformatf("change after the marker of its own edge: %s", event_text(item)));
    end
    lane_seen[lane] = 1'b1;
    lane_last_stamp[lane] = item.stamp;
    lane_last_kind[lane] = item.kind;
    if (rule_watch && lane != rule_lane) begin
      rule_stamps.push_back(longint'(item.stamp));
    end

    // Match the lane's expectation
    late_seen[lane] += longint'(item.late);
    case (item.kind)
      CHANGE: begin
        trace_changes++;
        match_change(lane, item, edge_cycle);
        coincidence(item, edge_cycle);
      end
      SYNC: match_sync(lane, item);
      DROP: match_drop(lane, item);
      default: ;
    endcase
  endfunction

  function automatic void match_change(int lane, event_t item, output longint edge_cycle);
    change_t head;
    longint low;
    longint high;
    edge_cycle = 0;

    // A lane whose lclk-side configuration changed while enabled only has to send well-formed changes
    if (lane_undefined[lane]) begin
      sent_changes[lane]++;
      return;
    end
    forever begin
      if (expected[lane].size() == 0) begin
        fail($sformatf("change event with nothing expected: %s", event_text(item)));
        edge_cycle = 0;
        return;
      end
      head = expected[lane][0];
      if (head.value == item.vector) begin
        break;
      end
      if (!head.optional && (!trace_complete || resync_pending[lane])) begin
        skipped[lane]++;
      end else if (!head.optional) begin
        fail($sformatf("lane %0d: expected change to %h, saw %s", lane, head.value, event_text(item)));
        void'(expected[lane].pop_front());
        edge_cycle = 0;
        return;
      end
      if (head.discardable) begin
        discarding[lane] = 1'b1;
      end
      void'(expected[lane].pop_front());
    end
    void'(expected[lane].pop_front());
    edge_cycle = head.edge_cycle;
    resync_pending[lane] = 1'b0;
    if (head.discardable && discarding[lane]) begin
      fail($sformatf("lane reset discarded events before this one, not only after: %s", event_text(item)));
    end
    if (!head.discardable) begin
      discarding[lane] = 1'b0;
    end
    sent_changes[lane]++;
    if (item.hits != head.hits) begin
      fail($sformatf("hits %h, expected %h: %s", item.hits, head.hits, event_text(item)));
    end
    if (item.late && !late_allowed[lane]) begin
      change_window(head, low, high);
      fail($sformatf("unexpected late event: %s, registered at cycle %0d, stamp window %0d..%0d", event_text(item),
                     head.edge_cycle, low, high));
    end
    if (item.late) begin
      change_window(head, low, high);
      if (longint'(item.stamp) < low) begin
        fail($sformatf("late event stamped before its change: %s", event_text(item)));
      end
    end else begin
      learn_base(head.edge_cycle + longint'(head.compensation), head.lag_low, head.lag_high, longint'(item.stamp),
                 event_text(item));
    end
  endfunction

  function automatic void match_drop(int lane, event_t item);
    int lost;
    change_t first;
    longint low;
    longint high;
    lost = int'(item.vector[15:0]);
    drop_sum[lane] += lost;
    if (lane_undefined[lane]) begin
      return;
    end
    if (!loss_allowed[lane]) begin
      fail($sformatf("unexpected loss: %s", event_text(item)));
    end
    if (lost == 0) begin
      fail($sformatf("drop event without a loss: %s", event_text(item)));
    end
    if (!trace_complete || resync_pending[lane]) begin
      return;
    end

    // A DROP written after a lane reset never reports a loss from before it
    if (reset_rise_cycle[lane] != 0
        && longint'(item.stamp) - longint'(compensation[lane]) > reset_rise_cycle[lane] - base_low + 2
        && longint'(item.vector[63:16]) - longint'(compensation[lane]) < finished_fall_cycle[lane] - base_high
           - longint'($ceil(lane_period[lane] / period_ns)) - 4) begin
      fail($sformatf("DROP after a lane reset reports a loss from before it: %s (reset from time %0d to %0d)",
                     event_text(item), finished_fall_cycle[lane] - base_high, reset_rise_cycle[lane] - base_low));
    end

    // A lane reset discards a loss count not yet reported, so a later DROP counts from a change after the reset
    if (expected[lane].size() != 0 && expected[lane][0].discardable) begin
      for (int position = 0; position < expected[lane].size(); position++) begin
        if (!expected[lane][position].discardable) begin
          change_window(expected[lane][position], low, high);
          if (longint'(item.vector[63:16]) >= low - 2) begin
            repeat (position) begin
              void'(expected[lane].pop_front());
            end
          end
          break;
        end
      end
    end
    for (int count = 0; count < lost; count++) begin
      if (expected[lane].size() == 0) begin
        fail($sformatf("drop event counts %0d, only %0d changes outstanding: %s", lost, count, event_text(item)));
        return;
      end
      if (count == 0) begin
        first = expected[lane][0];
        change_window(first, low, high);
        if (longint'(item.vector[63:16]) < low - 2 || longint'(item.vector[63:16]) > high + 2) begin
          fail($sformatf("first loss time %0d outside %0d..%0d: %s", item.vector[63:16], low, high,
                         event_text(item)));
        end
      end
      void'(expected[lane].pop_front());
    end
  endfunction

  function automatic void match_sync(int lane, event_t item);
    sync_t head;
    sync_seen[lane]++;
    if (item.vector[63:32] != 0) begin
      fail($sformatf("sync event with upper vector bits set: %s", event_text(item)));
    end
    if (expected_sync[lane].size() == 0) begin
      fail($sformatf("sync event with none expected: %s", event_text(item)));
      return;
    end
    head = expected_sync[lane].pop_front();

    // A marker pending at a lane reset follows every event from before the reset that is still sent
    if (head.reset_serial != 0) begin
      for (int position = expected[lane].size() - 1; position >= 0; position--) begin
        if (expected[lane][position].serial <= head.reset_serial) begin
          expected[lane].delete(position);
        end
      end
    end

    // A marker sent by the core side follows every event that the lane already held
    for (int position = 0; position < expected[lane].size(); position++) begin
      if (!expected[lane][position].optional && expected[lane][position].serial <= head.after_serial) begin
        fail($sformatf("marker %h overtook lane %0d's change to %h registered at cycle %0d", head.id, lane,
                       expected[lane][position].value, expected[lane][position].edge_cycle));
        break;
      end
    end
    if (head.id != item.vector[31:0]) begin
      fail($sformatf("sync id %h, expected %h: %s", item.vector[31:0], head.id, event_text(item)));
    end
    if (longint'(item.stamp) < head.stamp_low || longint'(item.stamp) > head.stamp_high) begin
      fail($sformatf("sync stamp outside %0d..%0d: %s", head.stamp_low, head.stamp_high, event_text(item)));
    end
  endfunction

  // A trigger write acts at one edge of its access. Keep the setting and times from before it for the events
  // that may have entered the hit stage before that edge. A second write before the first has settled keeps
  // the oldest setting, so events that straddle two writes are not modelled.
  function automatic void trigger_written(int trigger, bit clears);
    if (trig_settled[trigger]) begin
      trig_before[trigger] = trig_setting[trigger];
      for (int lane = 0; lane < LANES; lane++) begin
        before_hit[trigger][lane] = last_hit[trigger][lane];
        before_hit_valid[trigger][lane] = last_hit_valid[trigger][lane];
      end
      trig_cleared[trigger] = clears;
    end else begin
      trig_cleared[trigger] |= clears;
    end
    trig_written[trigger] = cycle;
    trig_settled[trigger] = 1'b0;
  endfunction

  // Whether a setting fires on an event at a stamp, with one time per lane
  function automatic bit fires(setting_t setting, bit [47:0] stamp, bit [47:0] hit_time [LANES],
                               bit hit_valid [LANES]);
    int count;
    bit [47:0] age;
    if (setting.min_lanes == 0) begin
      return 1'b0;
    end
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      age = stamp - hit_time[lane];
      if (setting.lane_mask[lane] && hit_valid[lane] && !age[47] && age <= 48'(setting.window)) begin
        count++;
      end
    end
    return count >= setting.min_lanes;
  endfunction

  // Leave a trigger's pulses unchecked until its diverging times are older than any window
  function automatic void unsure(int trigger, bit [47:0] stamp);
    trig_unsure[trigger] = 1'b1;
    unsure_until[trigger] = stamp + 48'd256;
  endfunction

  // Coincidence: one time per trigger and lane, updated before the event is tested.
  // An event registered after a trigger write's acknowledge is judged on the new setting. One registered
  // before it may be judged on either, as a whole, so the model judges it on both. Where they differ, or
  // where its hit counts for the new setting only if it is judged on it, that trigger is left unsure.
  function automatic void coincidence(event_t item, longint edge_cycle);
    bit [7:0] vector;
    bit straddles;
    bit old_fires;
    bit new_fires;
    if (item.late) begin
      return;
    end
    vector = '0;
    for (int trigger = 0; trigger < TRIGGERS; trigger++) begin
      straddles = !trig_settled[trigger] && (edge_cycle == 0 || edge_cycle < trig_written[trigger]);
      if (!trig_settled[trigger] && !straddles) begin
        trig_settled[trigger] = 1'b1;
      end
      if (trig_unsure[trigger] && !straddles && !stamp_before(item.stamp, unsure_until[trigger])) begin
        trig_unsure[trigger] = 1'b0;
      end

      // Judge a straddling event on the old setting, with the old times
      old_fires = 1'b0;
      if (straddles) begin
        if ((item.hits & trig_before[trigger].qual_mask) != 0) begin
          before_hit[trigger][item.lane] = item.stamp;
          before_hit_valid[trigger][item.lane] = 1'b1;
        end
        old_fires = fires(trig_before[trigger], item.stamp, before_hit[trigger], before_hit_valid[trigger]);
      end

      // Judge every event on the new setting
      if ((item.hits & trig_setting[trigger].qual_mask) != 0) begin
        last_hit[trigger][item.lane] = item.stamp;
        last_hit_valid[trigger][item.lane] = 1'b1;
        if (straddles && trig_cleared[trigger]) begin
          unsure(trigger, item.stamp);
        end
      end
      new_fires = fires(trig_setting[trigger], item.stamp, last_hit[trigger], last_hit_valid[trigger]);
      if (straddles && old_fires != new_fires) begin
        unsure(trigger, item.stamp);
      end
      vector[trigger] = new_fires && !trig_unsure[trigger];
    end
    if (vector != 0) begin
      for (int trigger = 0; trigger < TRIGGERS; trigger++) begin
        pulses_predicted[trigger] += longint'(vector[trigger]);
      end
      if (trig_tracking) begin
        predicted_pulses.push_back('{vector: vector, stamp: item.stamp, lane: int'(item.lane), cycle: edge_cycle});
      end
      if (hist_capture && !freeze_seen && (vector & freeze_mask) != 0) begin
        freeze_seen = 1'b1;
        freeze_index = capture_events;
      end
    end
    compare_pulses();
  endfunction

  // Trigger pins: every pulse in time order against the predicted pulses in root order
  always @(negedge clk_core) begin
    if (checking && !in_reset && trig != 0) begin
      for (int trigger = 0; trigger < TRIGGERS; trigger++) begin
        pulses_seen[trigger] += longint'(trig[trigger]);
      end
      if (trig_tracking) begin
        observed_pulses.push_back('{vector: trig, stamp: 0, lane: 0, cycle: cycle});
        compare_pulses();
      end
    end
  end

  // Drop pulses that only unsure triggers give
  function automatic void drop_unsure();
    while (observed_pulses.size() > 0 && (observed_pulses[0].vector & ~trig_unsure) == 0) begin
      void'(observed_pulses.pop_front());
    end
    while (predicted_pulses.size() > 0 && (predicted_pulses[0].vector & ~trig_unsure) == 0) begin
      void'(predicted_pulses.pop_front());
    end
  endfunction

  function automatic void compare_pulses();
    pulse_t seen;
    pulse_t want;
    drop_unsure();
    while (observed_pulses.size() > 0 && predicted_pulses.size() > 0) begin
      seen = observed_pulses.pop_front();
      want = predicted_pulses.pop_front();
      pulses_matched++;
      if ((seen.vector & ~trig_unsure) != (want.vector & ~trig_unsure)) begin
        fail($sformatf("trig %b at cycle %0d, expected %b for lane %0d stamp %0d", seen.vector, seen.cycle,
                       want.vector, want.lane, want.stamp));
      end
      if (trig_latency_bound > 0 && want.cycle > 0 && seen.cycle - want.cycle > trig_latency_bound) begin
        fail($sformatf("trig %b %0d cycles after the edge that registered lane %0d's change (bound %0d)", seen.vector,
                       seen.cycle - want.cycle, want.lane, trig_latency_bound));
      end
      drop_unsure();
    end
  endfunction

  // Capture mode: the capture must end exactly the post count after the freezing event
  function automatic void check_freeze_point();
    if (!hist_capture) begin
      fail("trace_tlast in stream mode");
      return;
    end
    if (freeze_seen && capture_events != freeze_index + post_count) begin
      fail($sformatf("capture ended %0d events after the freezing event, expected %0d",
                     capture_events - freeze_index, post_count));
    end
  endfunction

  // Tasks for the tests

  // Expect a SYNC event with this id in every lane, for a write whose SYNC_TIME lies in a range
  function automatic void expect_sync(bit [31:0] id, longint time_low, longint time_high);
    sync_t item;
    bit running;
    for (int lane = 0; lane < LANES; lane++) begin
      running = lane_enable[lane] && enable_until[lane] < $realtime && lrst_n[lane]
                && $realtime - last_edge[lane] < 100.0 * period_ns;
      item.id = id;
      item.time_low = time_low;
      item.after_serial = running ? 0 : request_serial;
      item.request_serial = request_serial;
      item.reset_serial = 0;
      if (running) begin
        item.stamp_low = time_low - 4 + longint'(compensation[lane]);
        item.stamp_high = time_high + longint'($ceil(2.0 * lane_period[lane] / period_ns)) + 3
                          + longint'(compensation[lane]);
      end else begin
        item.stamp_low = time_low - 4;
        item.stamp_high = time_high + 4000;
      end
      expected_sync[lane].push_back(item);
    end
  endfunction

  // Take back the expectation of a write that the block ignored
  task automatic cancel_sync(bit [31:0] id);
    for (int lane = 0; lane < LANES; lane++) begin
      if (expected_sync[lane].size() == 0 || expected_sync[lane][$].id != id) begin
        fail($sformatf("no marker %h to take back in lane %0d", id, lane));
      end else begin
        void'(expected_sync[lane].pop_back());
      end
    end
  endtask

  // Count required events registered before a cycle and not yet traced
  function automatic int outstanding(longint cutoff);
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < expected[lane].size(); position++) begin
        count += int'(!expected[lane][position].optional && expected[lane][position].edge_cycle < cutoff
                      && !lane_undefined[lane]);
      end
      count += expected_sync[lane].size();
    end
    return count;
  endfunction

  function automatic int outstanding_syncs();
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      count += expected_sync[lane].size();
    end
    return count;
  endfunction

  // Forget optional events registered before a cycle that never came
  task automatic drop_optional(longint cutoff);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = expected[lane].size() - 1; position >= 0; position--) begin
        if (expected[lane][position].optional && expected[lane][position].edge_cycle < cutoff) begin
          expected[lane].delete(position);
        end
      end
    end
  endtask

  // A lane whose clock stops sends a pending marker with its bound
  task automatic clock_stopped(int lane);
    for (int position = 0; position < expected_sync[lane].size(); position++) begin
      expected_sync[lane][position].stamp_low = expected_sync[lane][position].time_low - 4;
      expected_sync[lane][position].stamp_high += 4000;
    end
  endtask

  // A marker that reaches a lane as its reset ends may be recorded by the lclk side or sent by the core side
  // with the lane's bound
  task automatic marker_after_reset(int lane);
    for (int position = 0; position < expected_sync[lane].size(); position++) begin
      expected_sync[lane][position].stamp_low = expected_sync[lane][position].time_low - 4;
      expected_sync[lane][position].stamp_high += 4000;
    end
  endtask

  // A lane disabled just after a marker write may send it from either side, after every change registered
  // before that write
  task automatic marker_either_side(int lane);
    for (int position = 0; position < expected_sync[lane].size(); position++) begin
      expected_sync[lane][position].stamp_low = expected_sync[lane][position].time_low - 4;
      expected_sync[lane][position].stamp_high += 4000;
      expected_sync[lane][position].after_serial = expected_sync[lane][position].request_serial;
    end
  endtask

  // Forget what one lane still expects
  task automatic discard_lane(int lane);
    expected[lane].delete();
  endtask

  // Let everything still expected come or not
  task automatic make_optional();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < expected[lane].size(); position++) begin
        expected[lane][position].optional = 1'b1;
      end
    end
  endtask

  // Forget everything still expected, for a point where the trace cannot show it
  task automatic discard_pending();
    for (int lane = 0; lane < LANES; lane++) begin
      expected[lane].delete();
      expected_sync[lane].delete();
    end
  endtask

  // Restart trigger prediction after a gap longer than every window
  task automatic restart_coincidence();
    for (int trigger = 0; trigger < TRIGGERS; trigger++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        last_hit_valid[trigger][lane] = 1'b0;
        before_hit_valid[trigger][lane] = 1'b0;
      end
      trig_settled[trigger] = 1'b1;
    end
    trig_unsure = '0;
    predicted_pulses.delete();
    observed_pulses.delete();
    trig_tracking = 1'b1;
    order_seen = 1'b0;
  endtask

  // Report what is still open
  task automatic report_outstanding();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < expected[lane].size(); position++) begin
        if (!expected[lane][position].optional && position < 8) begin
          $display("model: lane %0d still expects change to %h from cycle %0d", lane, expected[lane][position].value,
                   expected[lane][position].edge_cycle);
        end
      end
      for (int position = 0; position < expected_sync[lane].size(); position++) begin
        $display("model: lane %0d still expects sync %h", lane, expected_sync[lane][position].id);
      end
    end
  endtask

  // Check the trigger pulses once the trace has caught up
  task automatic check_pulses();
    if (!trig_tracking) begin
      return;
    end
    drop_unsure();
    if (observed_pulses.size() != 0 || predicted_pulses.size() != 0) begin
      fail($sformatf("%0d trig pulses not predicted, %0d predicted pulses not seen", observed_pulses.size(),
                     predicted_pulses.size()));
      foreach (predicted_pulses[position]) begin
        $display("model: predicted trig %b for lane %0d stamp %0d", predicted_pulses[position].vector,
                 predicted_pulses[position].lane, predicted_pulses[position].stamp);
      end
      foreach (observed_pulses[position]) begin
        $display("model: observed trig %b at cycle %0d", observed_pulses[position].vector,
                 observed_pulses[position].cycle);
      end
      observed_pulses.delete();
      predicted_pulses.delete();
    end
  endtask

  // Timebase value now, as far as the model knows it
  function automatic longint timebase_low();
    return cycle - base_high;
  endfunction

  function automatic longint timebase_high();
    return cycle - base_low;
  endfunction

  // Narrow the origin with a read of TIME_LO between two cycles
  task automatic learn_time(longint first_cycle, longint last_cycle, longint value);
    learn_base(first_cycle, -int'(last_cycle - first_cycle) - 2, 2, value, "TIME_LO read");
  endtask

endmodule
