// Coincidence unit
module top_coincidence
  import tea_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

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

  // hold the trigger settings
  always_ff @(posedge clk) begin
    for (int t = 0; t < TRIGGERS; t++) begin
      if (!reset_n) begin
        lane_mask[t] <= '0;
        qual_mask[t] <= '0;
        min_lanes[t] <= '0;
        window[t] <= '0;
      end else begin
        if (control_write[t]) begin
          lane_mask[t] <= bus_wdata[7:0];
          qual_mask[t] <= bus_wdata[15:8];
          min_lanes[t] <= bus_wdata[19:16];
        end
        if (window_write[t]) begin
          window[t] <= bus_wdata[7:0];
        end
      end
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
    for (int t = 0; t < TRIGGERS; t++) begin
      for (int l = 0; l < LANES; l++) begin
        if (entry_self[t][l]) begin
          entry_time[t][l] <= stage1_time;
        end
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

  // count pulses
  always_ff @(posedge clk) begin
    for (int t = 0; t < TRIGGERS; t++) begin
      if (!reset_n) begin
        pulse_count[t] <= '0;
      end else if (fire[t]) begin
        pulse_count[t] <= pulse_count[t] + 32'd1;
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
