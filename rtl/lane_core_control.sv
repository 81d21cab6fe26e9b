// Lane core-side control
module lane_core_control #(
  parameter int FOLLOW_HOLD = 3
) (
  input  logic clk_core,
  input  logic core_reset_n,
  input  logic lrst_n,
  input  logic test_mode,
  input  logic acknowledge,
  input  logic busy,
  input  logic activity,
  input  logic active,
  output logic request,
  output logic follow,
  output logic config_ready,
  output logic stopped,
  output logic active_seen,
  output logic reset_seen,
  output logic lane_in_reset
);

  logic       acknowledge_seen;
  logic       busy_seen;
  logic       activity_seen;
  logic       activity_last;
  logic       lane_reset_core_n;
  logic       lane_reset_last;
  logic       lane_reset_fall;
  logic       lane_request;
  logic       handshake_open;
  logic       follow_cause;
  logic [1:0] follow_count;
  logic [7:0] idle_cycles;

  // Synchronize the write-side reports and the raw lane reset
  tea_sync #(
    .STAGES(2),
    .WIDTH(4)
  ) u_report_sync (
    .clk(clk_core),
    .d({acknowledge, busy, activity, active}),
    .q({acknowledge_seen, busy_seen, activity_seen, active_seen})
  );

  tea_reset_sync u_lane_reset_sync (
    .clk(clk_core),
    .rst_n_in(lrst_n),
    .test_mode(test_mode),
    .rst_n_out(lane_reset_core_n)
  );

  always_ff @(posedge clk_core) begin
    lane_reset_last <= lane_reset_core_n;
  end

  assign lane_reset_fall = lane_reset_last && !lane_reset_core_n;

  // Raise a clear request in every core reset cycle and at each lane reset.
  // Setting the request to the inverse of the acknowledge leaves an open request as it is.
  // The request reaches the write side even when lclk is stopped or missed the lane reset pulse.
  // The branch form gives a known request in a four-state start, where the acknowledge is unknown.
  assign handshake_open = request != acknowledge_seen;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n || lane_reset_fall) begin
      if (acknowledge_seen) begin
        request <= 1'b0;
      end else begin
        request <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      lane_request <= 1'b0;
    end else if (lane_reset_fall) begin
      lane_request <= 1'b1;
    end else if (!handshake_open) begin
      lane_request <= 1'b0;
    end
  end

  assign lane_in_reset = !lane_reset_core_n || busy_seen;
  assign reset_seen = lane_in_reset || lane_request;

  // Follow the write pointer during either reset and a few cycles beyond.
  // The hold covers a pointer update that reaches clk_core after the acknowledge.
  // The branch form follows while a write-side report is still unknown in a four-state start.
  always_comb begin
    if (core_reset_n && !handshake_open && !busy_seen && lane_reset_core_n) begin
      follow_cause = 1'b0;
    end else begin
      follow_cause = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (follow_cause) begin
      follow_count <= 2'(FOLLOW_HOLD);
    end else if (follow_count != 2'd0) begin
      follow_count <= follow_count - 2'd1;
    end
  end

  assign follow = follow_cause || (follow_count != 2'd0);

  // Let the enable through once the write side has taken the request and the disable
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      config_ready <= 1'b0;
    end else if (!handshake_open && !active_seen) begin
      config_ready <= 1'b1;
    end
  end

  // Count core cycles since the last lclk edge seen, and call the clock stopped after 256
  always_ff @(posedge clk_core) begin
    activity_last <= activity_seen;
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n || activity_seen != activity_last) begin
      idle_cycles <= 8'd0;
    end else if (idle_cycles != 8'hFF) begin
      idle_cycles <= idle_cycles + 8'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n || activity_seen != activity_last) begin
      stopped <= 1'b0;
    end else if (idle_cycles == 8'hFF) begin
      stopped <= 1'b1;
    end
  end

endmodule
