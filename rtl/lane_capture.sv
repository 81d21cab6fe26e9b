// Lane capture and qualifiers
module lane_capture (
  input  logic             lclk,
  input  logic             write_reset_n,
  input  logic [63:0]      cond,
  input  logic             enable_synced,
  input  logic             live,
  input  logic [63:0]      capture_mask,
  input  logic [7:0][63:0] qualifier_mask,
  input  logic [7:0][63:0] qualifier_match,
  input  logic [7:0]       filter_mask,
  output logic             candidate_valid,
  output logic             changed,
  output logic             passed,
  output logic [63:0]      value,
  output logic [7:0]       hits
);

  logic [63:0] captured;
  logic [63:0] previous;
  logic [7:0]  hit_now;
  logic        changed_now;
  logic        passed_now;

  // Capture the bus, also during reset, so that release sees no false change
  always_ff @(posedge lclk) begin
    captured <= cond;
    previous <= captured;
  end

  // Qualify the new value
  for (genvar qualifier = 0; qualifier < 8; qualifier++) begin : g_qualifier
    lane_qualifier u_qualifier (
      .value(captured),
      .mask(qualifier_mask[qualifier]),
      .match(qualifier_match[qualifier]),
      .hit(hit_now[qualifier])
    );
  end

  // Detect a masked change and apply the filter
  assign changed_now = ((captured ^ previous) & capture_mask) != '0;
  assign passed_now = (filter_mask == '0) || ((hit_now & filter_mask) != '0);

  // Sample results of the configuration only under the synchronized enable
  always_ff @(posedge lclk) begin
    if (enable_synced) begin
      changed <= changed_now;
      passed <= passed_now;
      hits <= hit_now;
    end
  end

  always_ff @(posedge lclk) begin
    value <= captured;
  end

  always_ff @(posedge lclk) begin
    if (!write_reset_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= live;
    end
  end

endmodule
