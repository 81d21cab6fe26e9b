// History pair packer and ring writer
module top_history
  import tea_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   port_reset_n,
  input  logic                   half_tick,

  input  logic                   root_valid,
  input  logic [EVENT_WIDTH-1:0] root_event,
  input  logic [7:0]             fire,

  input  logic                   bus_write,
  input  logic [15:2]            bus_addr,
  input  logic [31:0]            bus_wdata,
  output logic [31:0]            bus_rdata,

  input  logic [10:0]            read_pair,
  input  logic                   read_issue,
  input  logic [1:0]             drain_buffered,
  input  logic                   overtake,
  input  logic [31:0]            overflow_count,

  output logic                   hold_valid,
  output logic [10:0]            hold_pair,
  output logic [10:0]            ring_end,
  output logic                   stream_mode,
  output logic                   capture_done,
  output logic                   restart_pending,

  output logic [3:0]             bank_ce,
  output logic [3:0]             bank_we,
  output logic [3:0][7:0]        bank_addr,
  output logic [2*EVENT_WIDTH-1:0] bank_wdata
);

  // registers
  logic        hist_enable;
  logic        capture_mode;
  logic [7:0]  freeze_mask;
  logic [10:0] post_count;
  logic        control_write;
  logic        post_write;
  logic        restart_write;

  // aligned event stream
  logic                   delay_valid [3];
  logic [EVENT_WIDTH-1:0] delay_event [3];
  logic                   event_valid;
  logic [EVENT_WIDTH-1:0] event_data;

  // packer
  logic                   slot_valid;
  logic [EVENT_WIDTH-1:0] slot_data;
  logic                   half_written;
  logic [10:0]            write_pair;
  logic [3:0]             idle_count;
  logic                   post_active;
  logic [10:0]            post_left;
  logic                   frozen;
  logic                   record;
  logic                   arm;
  logic                   freeze_now;
  logic                   drained;
  logic                   lone;
  logic                   flush;
  logic                   hold_free;
  logic                   hold_load;
  logic [10:0]            held_now;
  logic [10:0]            held_pairs;

  // decode register writes
  assign control_write = bus_write && bus_addr == 14'(16'h0200 >> 2);
  assign post_write = bus_write && bus_addr == 14'(16'h0204 >> 2);
  assign restart_write = bus_write && bus_addr == 14'(16'h0210 >> 2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hist_enable <= 1'b0;
      capture_mode <= 1'b0;
      freeze_mask <= '0;
      post_count <= '0;
    end else begin
      if (control_write) begin
        hist_enable <= bus_wdata[0];
        capture_mode <= bus_wdata[1];
        freeze_mask <= bus_wdata[15:8];
      end
      if (post_write) begin
        post_count <= bus_wdata[10:0];
      end
    end
  end

  assign stream_mode = !capture_mode;

  // Delay the root stream by the coincidence pipeline, so that an event and the
  // trigger pulses it causes reach the packer in the same cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_valid[0] <= 1'b0;
      delay_valid[1] <= 1'b0;
      delay_valid[2] <= 1'b0;
    end else begin
      delay_valid[0] <= root_valid;
      delay_valid[1] <= delay_valid[0];
      delay_valid[2] <= delay_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    delay_event[0] <= root_event;
    delay_event[1] <= delay_event[0];
    delay_event[2] <= delay_event[1];
  end

  assign event_valid = delay_valid[2];
  assign event_data = delay_event[2];

  // arm and freeze the capture
  assign record = hist_enable && !frozen && event_valid;
  assign arm = record && capture_mode && !post_active && (fire & freeze_mask) != '0;
  assign freeze_now = (arm && post_count == '0) || (record && post_active && post_left == 11'd1);

  // A half pair is cancelled only when the drain read it on an earlier clk_half
  // edge, or reads it on the edge that ends this cycle.
  assign drained = half_written && (read_pair == write_pair + 11'd1 || (half_tick && read_issue && read_pair == write_pair));

  // A lone event is written as a half pair after 16 idle cycles or at a freeze,
  // once the write request register is free.
  assign hold_free = !hold_valid || half_tick;
  assign lone = slot_valid && !half_written;
  assign flush = lone && !record && (frozen || idle_count == 4'd15) && hold_free;
  assign hold_load = !restart_write && (flush || (record && slot_valid && !drained));

  // pack pairs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= 1'b0;
      half_written <= 1'b0;
      write_pair <= '0;
      idle_count <= '0;
      post_active <= 1'b0;
      post_left <= '0;
      frozen <= 1'b0;
    end else if (restart_write) begin
      slot_valid <= 1'b0;
      half_written <= 1'b0;
      write_pair <= ring_end;
      idle_count <= '0;
      post_active <= 1'b0;
      frozen <= 1'b0;
    end else begin
      if (record) begin
        if (slot_valid && !drained) begin
          slot_valid <= 1'b0;
          half_written <= 1'b0;
          write_pair <= write_pair + 11'd1;
        end else begin
          slot_valid <= 1'b1;
          half_written <= 1'b0;
          idle_count <= '0;
          if (slot_valid) begin
            write_pair <= write_pair + 11'd1;
          end
        end
      end else if (flush) begin
        half_written <= 1'b1;
      end else if (lone && idle_count != 4'd15) begin
        idle_count <= idle_count + 4'd1;
      end

      if (arm) begin
        post_active <= post_count != '0;
        post_left <= post_count;
      end else if (record && post_active) begin
        post_left <= post_left - 11'd1;
      end

      if (freeze_now) begin
        frozen <= 1'b1;
        post_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record && !(slot_valid && !drained)) begin
      slot_data <= event_data;
    end
  end

  // request the bank write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load || (hold_valid && !half_tick);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_pair <= write_pair;
      bank_wdata[EVENT_WIDTH-1:0] <= slot_data;
      bank_wdata[2*EVENT_WIDTH-1:EVENT_WIDTH] <= flush ? '0 : event_data;
    end
  end

  // A second request while one waits must be the full rewrite of the same pair.
  // The checks also wait for the reset port, because a random start can show the
  // synchronized reset high for two cycles before any reset has acted.
  assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1 || reset_n !== 1'b1) hold_load && !hold_free |-> record && half_written && hold_pair == write_pair);

  // The banks sample the request at the clk_half edge that ends a half_tick cycle.
  assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1 || reset_n !== 1'b1) hold_valid && !half_tick |=> $stable(hold_pair) || $past(hold_load));

  // hand the ring over to the drain
  assign ring_end = write_pair + {10'd0, half_written};
  assign capture_done = frozen && !lone;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restart_pending <= 1'b0;
    end else begin
      restart_pending <= restart_write || (restart_pending && !half_tick);
    end
  end

  // The write always has the bank, so the drain reads only from another bank.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic bank_write;
      logic bank_read;
      bank_write = hold_valid && hold_pair[1:0] == 2'(b);
      bank_read = read_issue && read_pair[1:0] == 2'(b);
      bank_ce[b] = bank_write || bank_read;
      bank_we[b] = bank_write;
      bank_addr[b] = bank_write ? hold_pair[9:2] : read_pair[9:2];
    end
  end

  assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1 || reset_n !== 1'b1) half_tick && read_issue && hold_valid |-> read_pair[1:0] != hold_pair[1:0]);

  // A new pair moves ring_end at its load, but read_pair passes the pair that the
  // write overwrites only at the clk_half edge of the write. Leave that pair out
  // while the write waits, and register the count to keep the read path short.
  assign held_now = ring_end - read_pair + {9'd0, drain_buffered};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_pairs <= '0;
    end else if (overtake) begin
      held_pairs <= held_now - 11'd1;
    end else begin
      held_pairs <= held_now;
    end
  end

  // select read data
  always_comb begin
    bus_rdata = '0;
    case (bus_addr)
      14'(16'h0200 >> 2): bus_rdata = {16'd0, freeze_mask, 6'd0, capture_mode, hist_enable};
      14'(16'h0204 >> 2): bus_rdata = {21'd0, post_count};
      14'(16'h0208 >> 2): bus_rdata = {5'd0, held_pairs, 14'd0, held_pairs != '0, frozen};
      14'(16'h020C >> 2): bus_rdata = overflow_count;
      default: bus_rdata = '0;
    endcase
  end

endmodule
