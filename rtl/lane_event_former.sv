// Lane event former
module lane_event_former
  import tea_pkg::*;
(
  input  logic                  lclk,
  input  logic                  write_reset_n,
  input  logic [TIME_WIDTH-1:0] tb_gray,
  input  logic                  candidate_valid,
  input  logic                  changed,
  input  logic                  passed,
  input  logic [63:0]           value,
  input  logic [7:0]            hits,
  input  logic                  live,
  input  logic                  full,
  input  logic                  half_free,
  input  logic [4:0]            sync_position,
  input  logic                  sync_flip,
  output logic                  decision,
  output logic                  write_pending,
  output logic [121:0]          write_word,
  output logic                  dropping,
  output logic                  hold_recorded,
  output logic [TIME_WIDTH-1:0] hold_stamp,
  output logic [4:0]            hold_position
);

  logic [TIME_WIDTH-1:0] stamp;
  logic [TIME_WIDTH-1:0] stamp_binary;
  logic [TIME_WIDTH-1:0] first_loss;
  logic [15:0]           lost_count;
  logic [15:0]           lost_total;
  logic                  event_now;
  logic                  change_write;
  logic                  drop_write;
  logic                  first_drop;

  // Sample the timebase through three stages, the same in every lane
  tea_sync #(
    .STAGES(3),
    .WIDTH(TIME_WIDTH)
  ) u_timebase_sync (
    .clk(lclk),
    .d(tb_gray),
    .q(stamp)
  );

  // Decode the stamp on lclk, where the FIFO word gives it a register stage of its own
  lane_gray_decode #(
    .WIDTH(TIME_WIDTH)
  ) u_stamp_decode (
    .gray(stamp),
    .binary(stamp_binary)
  );

  // Decide the write
  assign event_now = candidate_valid && changed && passed;
  assign change_write = event_now && !dropping && !full;
  assign first_drop = event_now && !dropping && full;
  assign drop_write = dropping && half_free;
  assign decision = change_write || drop_write;

  // Count the loss of an event that meets the DROP write as well
  assign lost_total = (event_now && lost_count != 16'hFFFF) ? lost_count + 16'd1 : lost_count;

  // Drop until enough entries are free, then write one DROP event
  always_ff @(posedge lclk) begin
    if (!write_reset_n || drop_write) begin
      dropping <= 1'b0;
    end else if (first_drop) begin
      dropping <= 1'b1;
    end
  end

  always_ff @(posedge lclk) begin
    if (first_drop) begin
      lost_count <= 16'd1;
      first_loss <= stamp_binary;
    end else if (dropping) begin
      lost_count <= lost_total;
    end
  end

  // Register the decision and the word, so that the FIFO pointer and storage see settled values
  // even when configuration changes under the qualifiers.
  always_ff @(posedge lclk) begin
    if (!write_reset_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= decision;
    end
  end

  always_ff @(posedge lclk) begin
    if (drop_write) begin
      write_word <= {stamp_binary, first_loss, lost_total, 8'd0, TYPE_DROP};
    end else begin
      write_word <= {stamp_binary, value, hits, TYPE_CHANGE};
    end
  end

  // Record a SYNC marker with its stamp and the position after the write decided at the same edge.
  // These registers change only at a toggle flip, because clk_core samples them under the echoed toggle.
  always_ff @(posedge lclk) begin
    if (sync_flip) begin
      hold_recorded <= live;
      hold_stamp <= stamp_binary;
      hold_position <= sync_position;
    end
  end

endmodule
