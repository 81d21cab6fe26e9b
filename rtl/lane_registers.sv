// Lane registers and counters
module lane_registers
  import tea_pkg::*;
(
  input  logic             clk_core,
  input  logic             core_reset_n,
  input  logic             scan_en,
  input  logic             reg_sel,
  input  logic             reg_we,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  input  logic             config_ready,
  input  logic             active_seen,
  input  logic             stopped,
  input  logic             reset_seen,
  input  logic             sent,
  input  logic [1:0]       sent_type,
  input  logic             sent_late,
  input  logic [15:0]      sent_lost,

  output logic             enable,
  output logic [63:0]      capture_mask,
  output logic [7:0][63:0] qualifier_mask,
  output logic [7:0][63:0] qualifier_match,
  output logic [7:0]       filter_mask,
  output logic [7:0]       compensation,
  output logic [7:0]       hb_delay
);

  localparam logic [7:0] LANE_CTRL = 8'h00;
  localparam logic [7:0] LANE_STATUS = 8'h04;
  localparam logic [7:0] CAPTURE_MASK_LO = 8'h08;
  localparam logic [7:0] CAPTURE_MASK_HI = 8'h0C;
  localparam logic [7:0] FILTER_MASK = 8'h10;
  localparam logic [7:0] COMPENSATION = 8'h14;
  localparam logic [7:0] HB_DELAY = 8'h18;
  localparam logic [7:0] EVENT_COUNT = 8'h20;
  localparam logic [7:0] DROP_COUNT = 8'h24;
  localparam logic [7:0] LATE_COUNT = 8'h28;

  localparam logic [7:0] HB_DELAY_RESET = 8'd64;

  logic             request_valid;
  logic             request_write;
  logic [7:0]       request_address;
  logic [31:0]      request_data;
  logic             write_strobe;
  logic             qualifier_access;
  logic [2:0]       qualifier;
  logic             setting_enable;
  logic [31:0]      read_value;
  logic [31:0]      event_count;
  logic [31:0]      drop_count;
  logic [31:0]      late_count;
  logic [31:0]      capture_mask_low;
  logic [31:0]      capture_mask_high;
  logic             capture_low_load;
  logic             capture_high_load;
  logic             capture_low_clock;
  logic             capture_high_clock;
  logic             event_load;
  logic             drop_load;
  logic             late_load;
  logic             event_clock;
  logic             drop_clock;
  logic             late_clock;

  // Register the request
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_sel;
    end
  end

  always_ff @(posedge clk_core) begin
    request_write <= reg_we;
    request_address <= {reg_addr[7:2], 2'b00};
    request_data <= reg_wdata;
  end

  // Decode the qualifier window, 0x40 to 0xBC
  assign qualifier_access = (request_address[7:6] == 2'b01) || (request_address[7:6] == 2'b10);
  assign qualifier = 3'(request_address[7:4] - 4'd4);

  assign write_strobe = request_valid && request_write;

  // Write the lane configuration, which takes its reset values with the core reset.
  // A core reset changes it while the lclk side can still be enabled for two lclk edges. The
  // entries formed then are discarded by the follow, and the enable stays low until config_ready.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      setting_enable <= 1'b0;
      filter_mask <= '0;
    end else if (write_strobe) begin
      case (request_address)
        LANE_CTRL: setting_enable <= request_data[0];
        FILTER_MASK: filter_mask <= request_data[7:0];
        default: ;
      endcase
    end
  end

  // Clock each capture mask word only at its reset and its writes
  assign capture_low_load = !core_reset_n || (write_strobe && request_address == CAPTURE_MASK_LO);
  assign capture_high_load = !core_reset_n || (write_strobe && request_address == CAPTURE_MASK_HI);

  tea_bank_gate u_capture_low_gate (
    .clk(clk_core),
    .enable(capture_low_load),
    .test_enable(scan_en),
    .gated_clk(capture_low_clock)
  );

  tea_bank_gate u_capture_high_gate (
    .clk(clk_core),
    .enable(capture_high_load),
    .test_enable(scan_en),
    .gated_clk(capture_high_clock)
  );

  always_ff @(posedge capture_low_clock) begin
    capture_mask_low <= core_reset_n ? request_data : '1;
  end

  always_ff @(posedge capture_high_clock) begin
    capture_mask_high <= core_reset_n ? request_data : '1;
  end

  assign capture_mask = {capture_mask_high, capture_mask_low};

  // Clock each qualifier word only at its reset and its writes
  for (genvar index = 0; index < 8; index++) begin : qualifier_bank
    logic [3:0]  word_load;
    logic [3:0]  word_clock;
    logic [31:0] mask_low;
    logic [31:0] mask_high;
    logic [31:0] match_low;
    logic [31:0] match_high;

    for (genvar word = 0; word < 4; word++) begin : word_gate
      assign word_load[word] = !core_reset_n || (write_strobe && qualifier_access && qualifier == 3'(index) && request_address[3:2] == 2'(word));

      tea_bank_gate u_gate (
        .clk(clk_core),
        .enable(word_load[word]),
        .test_enable(scan_en),
        .gated_clk(word_clock[word])
      );
    end

    always_ff @(posedge word_clock[0]) begin
      mask_low <= core_reset_n ? request_data : '0;
    end

    always_ff @(posedge word_clock[1]) begin
      mask_high <= core_reset_n ? request_data : '0;
    end

    always_ff @(posedge word_clock[2]) begin
      match_low <= core_reset_n ? request_data : '0;
    end

    always_ff @(posedge word_clock[3]) begin
      match_high <= core_reset_n ? request_data : '0;
    end

    assign qualifier_mask[index] = {mask_high, mask_low};
    assign qualifier_match[index] = {match_high, match_low};
  end

  // Pass the enable to lclk only once config_ready is 1
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      enable <= 1'b0;
    end else begin
      enable <= setting_enable && config_ready;
    end
  end

  // Write the core-side configuration, which has no lclk reader
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      compensation <= 8'd0;
      hb_delay <= HB_DELAY_RESET;
    end else if (write_strobe) begin
      case (request_address)
        COMPENSATION: compensation <= request_data[7:0];
        HB_DELAY: hb_delay <= request_data[7:0];
        default: ;
      endcase
    end
  end

  // Count transfers, each count on a clock that runs only at its reset and its steps
  assign event_load = !core_reset_n || (sent && sent_type == TYPE_CHANGE);
  assign drop_load = !core_reset_n || (sent && sent_type == TYPE_DROP);
  assign late_load = !core_reset_n || (sent && sent_late);

  tea_bank_gate u_event_gate (
    .clk(clk_core),
    .enable(event_load),
    .test_enable(scan_en),
    .gated_clk(event_clock)
  );

  tea_bank_gate u_drop_gate (
    .clk(clk_core),
    .enable(drop_load),
    .test_enable(scan_en),
    .gated_clk(drop_clock)
  );

  tea_bank_gate u_late_gate (
    .clk(clk_core),
    .enable(late_load),
    .test_enable(scan_en),
    .gated_clk(late_clock)
  );

  always_ff @(posedge event_clock) begin
    event_count <= core_reset_n ? event_count + 32'd1 : '0;
  end

  always_ff @(posedge drop_clock) begin
    drop_count <= core_reset_n ? drop_count + 32'(sent_lost) : '0;
  end

  always_ff @(posedge late_clock) begin
    late_count <= core_reset_n ? late_count + 32'd1 : '0;
  end

  // Select read data
  always_comb begin
    read_value = '0;
    case (request_address)
      LANE_CTRL: read_value = {31'd0, setting_enable};
      LANE_STATUS: read_value = {28'd0, reset_seen, !stopped, config_ready, active_seen};
      CAPTURE_MASK_LO: read_value = capture_mask[31:0];
      CAPTURE_MASK_HI: read_value = capture_mask[63:32];
      FILTER_MASK: read_value = {24'd0, filter_mask};
      COMPENSATION: read_value = {24'd0, compensation};
      HB_DELAY: read_value = {24'd0, hb_delay};
      EVENT_COUNT: read_value = event_count;
      DROP_COUNT: read_value = drop_count;
      LATE_COUNT: read_value = late_count;
      default: ;
    endcase
    if (qualifier_access) begin
      case (request_address[3:2])
        2'd0: read_value = qualifier_mask[qualifier][31:0];
        2'd1: read_value = qualifier_mask[qualifier][63:32];
        2'd2: read_value = qualifier_match[qualifier][31:0];
        default: read_value = qualifier_match[qualifier][63:32];
      endcase
    end
  end

  // Acknowledge two cycles after the select, with data only on a read
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= request_valid;
      reg_rdata <= (request_valid && !request_write) ? read_value : '0;
    end
  end

endmodule
