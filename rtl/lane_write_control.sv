// Lane write-side control
module lane_write_control (
  input  logic lclk,
  input  logic lane_reset_n,
  input  logic enable,
  input  logic request,
  input  logic sync_toggle,
  input  logic drained,
  input  logic written,
  input  logic candidate_valid,
  input  logic dropping,
  input  logic write_pending,
  output logic enable_synced,
  output logic live,
  output logic clear,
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
  logic       request_taken;
  logic       toggle_synced;
  logic       fresh;
  logic [2:0] startup;
  logic       settled;

  // Synchronize the enable, the clear request and the sync toggle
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
    .d(sync_toggle),
    .q(toggle_synced)
  );

  // Follow the sync toggle in every state, so that a reset never creates a SYNC event
  always_ff @(posedge lclk) begin
    sync_seen <= toggle_synced;
  end

  assign sync_flip = toggle_synced != sync_seen;

  // Take a clear request once it and the toggle have settled.
  // The two extra request samples cover a toggle that resolves one lclk edge after the request.
  always_ff @(posedge lclk) begin
    request_delayed <= {request_delayed[0], request_synced};
  end

  assign request_settled = (request_delayed[0] == request_synced) && (request_delayed[1] == request_synced) && !sync_flip;
  assign request_taken = request_settled && (request_synced != acknowledge);

  always_ff @(posedge lclk) begin
    if (request_settled) begin
      acknowledge <= request_synced;
    end
  end

  // Clear the write side for a request, unless a lane reset has done so and nothing was written since
  always_ff @(posedge lclk) begin
    if (!lane_reset_n) begin
      fresh <= 1'b1;
    end else if (written || request_taken) begin
      fresh <= 1'b0;
    end
  end

  assign clear = request_taken && !fresh;

  // Hold events back after a reset or clear until the read side has followed the write pointer
  always_ff @(posedge lclk) begin
    if (!lane_reset_n || clear) begin
      startup <= 3'd4;
      settled <= 1'b0;
    end else begin
      if (startup != 3'd0) begin
        startup <= startup - 3'd1;
      end
      if (drained) begin
        settled <= 1'b1;
      end
    end
  end

  assign live = enable_synced && (startup == 3'd0) && settled;

  // Report the lane reset and lclk activity
  always_ff @(posedge lclk) begin
    if (!lane_reset_n) begin
      busy <= 1'b1;
      activity <= 1'b0;
    end else begin
      busy <= 1'b0;
      activity <= !activity;
    end
  end

  always_ff @(posedge lclk) begin
    active <= enable_synced || candidate_valid || dropping || write_pending;
  end

endmodule
