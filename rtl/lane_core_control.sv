// Lane core-side control
module lane_core_control #(
  parameter int FOLLOW_HOLD = 3
) (
  input  logic       clk_core,
  input  logic       core_reset_n,
  input  logic       lrst_n,
  input  logic       test_mode,
  input  logic       acknowledge,
  input  logic       busy,
  input  logic       activity,
  input  logic       active,
  input  logic [7:0] hb_delay,
  output logic       request,
  output logic       follow,
  output logic       config_ready,
  output logic       config_clear,
  output logic       stopped,
  output logic       active_seen,
  output logic       reset_seen
);

  logic       acknowledge_seen;
  logic       busy_seen;
  logic       activity_seen;
  logic       activity_last;
  logic       lane_reset_core_n;
  logic       handshake_open;
  logic       follow_cause;
  logic [1:0] follow_count;
  logic [7:0] idle_cycles;

  // Synchronize the write-side reports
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

  assign reset_seen = !lane_reset_core_n || busy_seen;

  // Raise a new request in every core reset cycle that finds the last one acknowledged.
  // The branch form gives a known request in a four-state start, where the acknowledge is unknown.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      if (acknowledge_seen) begin
        request <= 1'b0;
      end else begin
        request <= 1'b1;
      end
    end
  end

  assign handshake_open = request != acknowledge_seen;

  // Follow the write pointer during either reset and a few cycles beyond.
  // The hold covers a pointer update that reaches clk_core after the report that ends the reset.
  assign follow_cause = !core_reset_n || handshake_open || busy_seen;

  always_ff @(posedge clk_core) begin
    if (follow_cause) begin
      follow_count <= 2'(FOLLOW_HOLD);
    end else if (follow_count != 2'd0) begin
      follow_count <= follow_count - 2'd1;
    end
  end

  assign follow = follow_cause || (follow_count != 2'd0);

  // Clear the configuration once the write side has acknowledged the disable
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      config_ready <= 1'b0;
    end else if (!handshake_open) begin
      config_ready <= 1'b1;
    end
  end

  assign config_clear = core_reset_n && !config_ready && !handshake_open;

  // Watch lclk activity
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
    if (!core_reset_n) begin
      stopped <= 1'b0;
    end else begin
      stopped <= idle_cycles >= hb_delay;
    end
  end

endmodule
