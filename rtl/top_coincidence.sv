// Coincidence unit
module top_coincidence
  import tea_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   root_valid,
  input  logic [EVENT_WIDTH-1:0] root_event,

  input  logic                   bus_write,
  input  logic [15:2]            bus_addr,
  input  logic [31:0]            bus_wdata,
  output logic [31:0]            bus_rdata,

  output logic [7:0]             fire
);

  localparam int TRIGGERS = 8;

  // Entries keep ten bits of time. Two epoch bits (time[9:8]) let an entry expire
  // once it is two epochs old, so an entry of any age is never mistaken for a recent one.
  localparam int KEPT_WIDTH = 10;

  // configuration
  logic [7:0]  lane_mask [TRIGGERS];
  logic [7:0]  qual_mask [TRIGGERS];
  logic [3:0]  min_lanes [TRIGGERS];
  logic [7:0]  window [TRIGGERS];
  logic [31:0] pulse_count [TRIGGERS];
  logic [7:0]  lane_mask_stage1 [TRIGGERS];
  logic [7:0]  lane_mask_stage2 [TRIGGERS];
  logic [3:0]  min_lanes_stage1 [TRIGGERS];
  logic [3:0]  min_lanes_stage2 [TRIGGERS];
  logic [7:0]  control_write;
  logic [7:0]  window_write;
  logic [7:0]  clear_pending;

  // stage 0, the root output register
  logic [TIME_WIDTH-1:0] root_time;
  logic [TIME_WIDTH-1:0] last_time;
  logic [TIME_WIDTH-1:0] time_step;
  logic                  root_change;
  logic [2:0]            root_lane;
  logic [7:0]            root_hits;

  // stage 1
  logic                  stage1_valid;
  logic                  stage1_change;
  logic                  stage1_jump;
  logic [KEPT_WIDTH-1:0] stage1_time;
  logic [2:0]            stage1_lane;
  logic [7:0]            stage1_hit;
  logic [KEPT_WIDTH-1:0] stage1_threshold [TRIGGERS];

  // stage 2
  logic                  stage2_change;
  logic [7:0]            stage2_recent [TRIGGERS];

  // last-hit times per trigger and lane
  logic [KEPT_WIDTH-1:0] entry_time [TRIGGERS][LANES];
  logic [7:0]            entry_valid [TRIGGERS];
  logic [7:0]            entry_stale [TRIGGERS];
  logic [7:0]            entry_self [TRIGGERS];
  logic [7:0]            entry_recent [TRIGGERS];

  // decode register writes
  always_comb begin
    for (int t = 0; t < TRIGGERS; t++) begin
      control_write[t] = bus_write && bus_addr[15:8] == 8'h01 && bus_addr[7:4] == 4'(t) && bus_addr[3:2] == 2'd0;
      window_write[t] = bus_write && bus_addr[15:8] == 8'h01 && bus_addr[7:4] == 4'(t) && bus_addr[3:2] == 2'd1;
    end
  end

  // Clock each trigger's settings, pulse count and stored times only when they load
  for (genvar trigger = 0; trigger < TRIGGERS; trigger++) begin : trigger_bank
    logic                  control_load;
    logic                  window_load;
    logic                  count_load;
    logic                  control_clock;
    logic                  window_clock;
    logic                  count_clock;
    logic [LANES-1:0]      time_clock;
    logic [7:0]            lane_bits;
    logic [7:0]            qualifier_bits;
    logic [3:0]            lane_count;
    logic [7:0]            window_bits;
    logic [31:0]           pulses;

    assign control_load = !reset_n || control_write[trigger];
    assign window_load = !reset_n || window_write[trigger];
    assign count_load = !reset_n || fire[trigger];

    tea_clock_gate u_control_gate (
      .clk(clk),
      .enable(control_load),
      .test_enable(scan_en),
      .gated_clk(control_clock)
    );

    tea_clock_gate u_window_gate (
      .clk(clk),
      .enable(window_load),
      .test_enable(scan_en),
      .gated_clk(window_clock)
    );

    tea_clock_gate u_count_gate (
      .clk(clk),
      .enable(count_load),
      .test_enable(scan_en),
      .gated_clk(count_clock)
    );

    // hold the trigger settings
    always_ff @(posedge control_clock) begin
      lane_bits <= reset_n ? bus_wdata[7:0] : '0;
      qualifier_bits <= reset_n ? bus_wdata[15:8] : '0;
      lane_count <= reset_n ? bus_wdata[19:16] : '0;
    end

    always_ff @(posedge window_clock) begin
      window_bits <= reset_n ? bus_wdata[7:0] : '0;
    end

    assign lane_mask[trigger] = lane_bits;
    assign qual_mask[trigger] = qualifier_bits;
    assign min_lanes[trigger] = lane_count;
    assign window[trigger] = window_bits;

    // count pulses
    always_ff @(posedge count_clock) begin
      pulses <= reset_n ? pulses + 32'd1 : '0;
    end

    assign pulse_count[trigger] = pulses;

    // update the times, each on a clock that runs only at its lane's hits
    for (genvar lane = 0; lane < LANES; lane++) begin : lane_slot
      logic [KEPT_WIDTH-1:0] stored;

      tea_clock_gate u_gate (
        .clk(clk),
        .enable(entry_self[trigger][lane]),
        .test_enable(scan_en),
        .gated_clk(time_clock[lane])
      );

      always_ff @(posedge time_clock[lane]) begin
        stored <= stage1_time;
      end

      assign entry_time[trigger][lane] = stored;
    end
  end

  // Delay the count settings by two cycles so that every event sees the setting
  // that was current when it left the root, as a whole.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TRIGGERS; t++) begin
      lane_mask_stage1[t] <= lane_mask[t];
      lane_mask_stage2[t] <= lane_mask_stage1[t];
      min_lanes_stage1[t] <= min_lanes[t];
      min_lanes_stage2[t] <= min_lanes_stage1[t];
    end
  end

  // take the fields of the root output register
  assign root_time = root_event[EVENT_TIME_MSB:EVENT_TIME_LSB];
  assign root_lane = root_event[EVENT_LANE_MSB:EVENT_LANE_LSB];
  assign root_hits = root_event[EVENT_HITS_MSB:EVENT_HITS_LSB];
  assign root_change = root_valid && root_event[EVENT_TYPE_MSB:EVENT_TYPE_LSB] == TYPE_CHANGE && !root_event[EVENT_LATE_BIT];
  assign time_step = root_time - last_time;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_time <= '0;
      stage1_valid <= 1'b0;
      stage1_change <= 1'b0;
    end else begin
      if (root_valid) begin
        last_time <= root_time;
      end
      stage1_valid <= root_valid;
      stage1_change <= root_change;
    end
  end

  // A step of 256 or more ages every entry past the largest window.
  always_ff @(posedge clk) begin
    stage1_jump <= time_step[TIME_WIDTH-1:8] != '0;
    stage1_time <= root_time[KEPT_WIDTH-1:0];
    stage1_lane <= root_lane;
    for (int t = 0; t < TRIGGERS; t++) begin
      stage1_hit[t] <= root_change && (root_hits & qual_mask[t]) != '0;
      stage1_threshold[t] <= root_time[KEPT_WIDTH-1:0] - KEPT_WIDTH'(window[t]);
    end
  end

  // compare every time with its trigger's window
  always_comb begin
    for (int t = 0; t < TRIGGERS; t++) begin
      for (int l = 0; l < LANES; l++) begin
        logic [1:0]            epoch_lag;
        logic [KEPT_WIDTH-1:0] margin;
        epoch_lag = stage1_time[KEPT_WIDTH-1:KEPT_WIDTH-2] - entry_time[t][l][KEPT_WIDTH-1:KEPT_WIDTH-2];
        margin = entry_time[t][l] - stage1_threshold[t];
        entry_stale[t][l] = stage1_jump || epoch_lag[1];
        entry_self[t][l] = stage1_hit[t] && stage1_lane == 3'(l);
        entry_recent[t][l] = entry_self[t][l] || (entry_valid[t][l] && !entry_stale[t][l] && !margin[KEPT_WIDTH-1]);
      end
    end
  end

  // A control write clears the trigger's times one cycle late, on the edge at
  // which the last event that saw the old setting updates them.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_pending <= '0;
    end else begin
      clear_pending <= control_write;
    end
  end

  // update the times
  always_ff @(posedge clk) begin
    for (int t = 0; t < TRIGGERS; t++) begin
      if (!reset_n || clear_pending[t]) begin
        entry_valid[t] <= '0;
      end else if (stage1_valid) begin
        entry_valid[t] <= entry_self[t] | (entry_valid[t] & ~entry_stale[t]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_change <= 1'b0;
    end else begin
      stage2_change <= stage1_change;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TRIGGERS; t++) begin
      stage2_recent[t] <= entry_recent[t];
    end
  end

  // count the lanes in each window
  always_ff @(posedge clk) begin
    for (int t = 0; t < TRIGGERS; t++) begin
      if (!reset_n) begin
        fire[t] <= 1'b0;
      end else begin
        fire[t] <= stage2_change && min_lanes_stage2[t] != '0 && $countones(stage2_recent[t] & lane_mask_stage2[t]) >= min_lanes_stage2[t];
      end
    end
  end

  // select read data
  always_comb begin
    bus_rdata = '0;
    for (int t = 0; t < TRIGGERS; t++) begin
      if (bus_addr[15:8] == 8'h01 && bus_addr[7:4] == 4'(t)) begin
        case (bus_addr[3:2])
          2'd0: bus_rdata = {12'd0, min_lanes[t], qual_mask[t], lane_mask[t]};
          2'd1: bus_rdata = {24'd0, window[t]};
          2'd2: bus_rdata = pulse_count[t];
          default: bus_rdata = '0;
        endcase
      end
    end
  end

endmodule
