// Lane write-side control
module lane_write_control (
  input  logic lclk,
  input  logic lane_reset_n,
  input  logic enable,
  input  logic request,
  input  logic sync_toggle,
  input  logic drained,
  input  logic candidate_valid,
  input  logic dropping,
  input  logic write_pending,
  output logic enable_synced,
  output logic live,
  output logic write_reset_n,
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
  logic       request_open;
  logic       request_taken;
  logic       toggle_synced;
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

  // Form no more events once a request is seen, since the read side discards them.
  // The branch form takes a request against an unknown acknowledge in a four-state start.
  always_comb begin
    if (request_synced == acknowledge) begin
      request_open = 1'b0;
      request_taken = 1'b0;
    end else begin
      request_open = 1'b1;
      request_taken = request_settled;
    end
  end

  always_ff @(posedge lclk) begin
    if (request_settled) begin
      acknowledge <= request_synced;
    end
  end

  // Clear the write side for every request taken, as a lane reset does, so that a lane reset pulse that
  // missed every lclk edge still clears it.
  assign write_reset_n = lane_reset_n && !request_taken;

  // Hold events back for four edges after a lane reset.
  // A clear keeps a hold that a lane reset started and holds at least one edge itself. The branch form
  // also gives a known count after a clear in a four-state start that saw no lane reset.
  always_ff @(posedge lclk) begin
    if (!lane_reset_n) begin
      startup <= 3'd4;
    end else if (!write_reset_n) begin
      if (startup > 3'd1) begin
        startup <= startup - 3'd1;
      end else begin
        startup <= 3'd1;
      end
    end else if (startup != 3'd0) begin
      startup <= startup - 3'd1;
    end
  end

  // Wait after a reset or clear until the read side has followed the write pointer
  always_ff @(posedge lclk) begin
    if (!write_reset_n) begin
      settled <= 1'b0;
    end else if (drained) begin
      settled <= 1'b1;
    end
  end

  assign live = enable_synced && (startup == 3'd0) && settled && !request_open;

  // Report the lane reset and lclk activity
  always_ff @(posedge lclk) begin
    if (!lane_reset_n) begin
      busy <= 1'b1;
    end else begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge lclk) begin
    if (!write_reset_n) begin
      activity <= 1'b0;
    end else begin
      activity <= !activity;
    end
  end

  always_ff @(posedge lclk) begin
    active <= enable_synced || candidate_valid || dropping || write_pending;
  end

endmodule
