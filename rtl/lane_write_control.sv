// Lane write-side control
module lane_write_control (
  input  logic lclk,
  input  logic lane_reset_n,
  input  logic enable,
  input  logic request,
  input  logic toggle,
  input  logic drained,
  input  logic candidate_valid,
  input  logic dropping,
  output logic enable_synced,
  output logic live,
  output logic flush,
  output logic acknowledge,
  output logic sync_flip,
  output logic sync_seen,
  output logic busy,
  output logic activity,
  output logic active
);

  logic       request_synced;
  logic [1:0] request_delayed;
  logic       request_settled;
  logic       toggle_synced;
  logic [1:0] startup;
  logic       settled;

  // Synchronize the enable, the core reset request and the sync toggle
  tea_sync #(
    .STAGES(2),
    .WIDTH(1)
  ) u_enable_sync (
    .clk(lclk),
    .d(enable),
    .q(enable_synced)
  );

  tea_sync #(
    .STAGES(3),
    .WIDTH(1)
  ) u_request_sync (
    .clk(lclk),
    .d(request),
    .q(request_synced)
  );

  tea_sync #(
    .STAGES(3),
    .WIDTH(1)
  ) u_toggle_sync (
    .clk(lclk),
    .d(toggle),
    .q(toggle_synced)
  );

  // Follow the sync toggle in every state, so that a reset never creates a SYNC event
  always_ff @(posedge lclk) begin
    sync_seen <= toggle_synced;
  end

  assign sync_flip = toggle_synced != sync_seen;

  // Acknowledge a core reset request once it and the toggle have settled and nothing can be written.
  // The two extra request samples cover a toggle that resolves one lclk edge after the request.
  always_ff @(posedge lclk) begin
    request_delayed <= {request_delayed[0], request_synced};
  end

  assign request_settled = (request_delayed[0] == request_synced) && (request_delayed[1] == request_synced) && !sync_flip;

  always_ff @(posedge lclk) begin
    if (request_settled && (!lane_reset_n || !enable_synced)) begin
      acknowledge <= request_synced;
    end
  end

  assign flush = request_synced != acknowledge;

  // Hold events back after a lane reset until the read side has followed the write pointer
  always_ff @(posedge lclk) begin
    if (!lane_reset_n) begin
      startup <= 2'd3;
      settled <= 1'b0;
      busy <= 1'b1;
      activity <= 1'b0;
    end else begin
      if (startup != 2'd0) begin
        startup <= startup - 2'd1;
      end
      if (drained) begin
        settled <= 1'b1;
      end
      busy <= 1'b0;
      activity <= !activity;
    end
  end

  assign live = enable_synced && !flush && (startup == 2'd0) && settled;

  // Report whether the lane can still write
  always_ff @(posedge lclk) begin
    active <= enable_synced || candidate_valid || dropping;
  end

endmodule
