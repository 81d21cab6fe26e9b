// Lane core-side reader
module lane_reader
  import tea_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   core_reset_n,
  input  logic                   scan_en,
  input  logic [2:0]             lane_id,
  input  logic [TIME_WIDTH-1:0]  tb_gray,
  input  logic [7:0]             compensation,
  input  logic [7:0]             hb_delay,
  input  logic                   follow,
  input  logic                   stopped,
  input  logic                   disabled,
  input  logic                   lane_in_reset,

  input  logic                   not_empty,
  input  logic [4:0]             read_count,
  input  logic [121:0]           read_word,
  output logic                   read_enable,

  input  logic                   sync_toggle,
  input  logic [31:0]            sync_id,
  input  logic                   sync_seen,
  input  logic                   hold_recorded,
  input  logic [TIME_WIDTH-1:0]  hold_stamp,
  input  logic [4:0]             hold_position,
  output logic                   sync_pending,

  output logic                   link_valid,
  output logic [EVENT_WIDTH-1:0] link_event,
  input  logic                   link_ready,
  output logic [TIME_WIDTH-1:0]  link_bound,

  output logic                   sent,
  output logic [1:0]             sent_type,
  output logic                   sent_late,
  output logic [15:0]            sent_lost
);

  localparam int STAMP_LSB = 74;
  localparam int VECTOR_LSB = 10;
  localparam int HITS_LSB = 2;

  // Compare times modulo 2^48, testing inequality beside the subtraction so that the zero test stays off the borrow chain
  function automatic logic earlier_than(input logic [TIME_WIDTH-1:0] first, input logic [TIME_WIDTH-1:0] second);
    logic [TIME_WIDTH-1:0] difference;
    difference = second - first;
    return (first != second) && !difference[TIME_WIDTH-1];
  endfunction

  logic [TIME_WIDTH-1:0]  time_gray;
  logic [TIME_WIDTH-1:0]  time_binary;
  logic [TIME_WIDTH-1:0]  lane_time;
  logic [8:0]             low_less_delay;
  logic [TIME_WIDTH-1:0]  time_less_delay;

  logic                   toggle;
  logic                   echo_seen;
  logic                   echo_last;
  logic                   held_recorded;
  logic [TIME_WIDTH-1:0]  held_stamp;
  logic [4:0]             held_position;
  logic [31:0]            sync_value;
  logic [TIME_WIDTH-1:0]  marker_time;
  logic                   marker_reached;
  logic                   marker_direct;
  logic                   echo_match;
  logic                   sync_in_stream;
  logic                   sync_at_position;
  logic                   sync_direct;
  logic                   sync_insert;
  logic                   direct_insert;
  logic                   marker_flip;
  logic                   echo_flip;
  logic                   stage0_write;
  logic [121:0]           stage0_next;

  logic                   advance;
  logic                   stage0_load;
  logic                   stage1_load;
  logic                   stage2_load;
  logic                   stage0_valid;
  logic [121:0]           stage0_word;
  logic                   stage1_valid;
  logic [TIME_WIDTH-1:0]  stage1_stamp;
  logic [63:0]            stage1_vector;
  logic [7:0]             stage1_hits;
  logic [1:0]             stage1_type;
  logic                   stage2_valid;
  logic [TIME_WIDTH-1:0]  stage2_stamp;
  logic [63:0]            stage2_vector;
  logic [7:0]             stage2_hits;
  logic [1:0]             stage2_type;
  logic                   stage2_late;
  logic                   stage2_clamp;

  logic                   late;
  logic [EVENT_WIDTH-1:0] entering;
  logic                   push;
  logic                   pop;
  logic                   head_valid;
  logic [EVENT_WIDTH-1:0] head;
  logic                   head_load;
  logic                   spare_held;
  logic                   spare_full;
  logic                   oldest;
  logic                   vacant;
  logic                   take_spare;
  logic                   keep_push;
  logic [EVENT_WIDTH-1:0] spare0;
  logic [EVENT_WIDTH-1:0] spare1;
  logic [EVENT_WIDTH-1:0] spare;

  logic [TIME_WIDTH-1:0]  bound;
  logic                   in_flight;
  logic                   idle_lane;
  logic                   behind_time;
  logic [TIME_WIDTH-1:0]  bound_target;
  logic                   behind_delay;

  // Convert the timebase to binary on clk_core.
  // The lane time runs three cycles behind the centre counter, which an idle lane advertises as its bound.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      time_gray <= '0;
    end else begin
      time_gray <= tb_gray;
    end
  end

  lane_gray_decode #(
    .WIDTH(TIME_WIDTH)
  ) u_time_decode (
    .gray(time_gray),
    .binary(time_binary)
  );

  // Subtract HB_DELAY over two stages, the low byte beside the decode and the borrow into the upper bits after it
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      lane_time <= '0;
      low_less_delay <= '0;
      time_less_delay <= '0;
    end else begin
      lane_time <= time_binary;
      low_less_delay <= {1'b0, time_binary[7:0]} - {1'b0, hb_delay};
      time_less_delay <= {lane_time[TIME_WIDTH-1:8] - (TIME_WIDTH-8)'(low_less_delay[8]), low_less_delay[7:0]};
    end
  end

  // Note each SYNC_ID toggle
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      toggle <= 1'b0;
      sync_pending <= 1'b0;
    end else begin
      toggle <= sync_toggle;
      if (sync_toggle != toggle) begin
        sync_pending <= 1'b1;
      end else if (sync_insert || direct_insert) begin
        sync_pending <= 1'b0;
      end
    end
  end

  // Keep the marker's own time, now less 4 in the cycle the toggle is seen, as the earliest stamp it may take
  assign marker_flip = sync_toggle != toggle;

  tea_gated_bank #(
    .WIDTH(32 + TIME_WIDTH)
  ) u_marker (
    .clk(clk_core),
    .enable(marker_flip),
    .test_enable(scan_en),
    .d({sync_id, lane_time - TIME_WIDTH'(1)}),
    .q({sync_value, marker_time})
  );

  // Take the held marker when the write side echoes the toggle
  tea_sync #(
    .STAGES(2),
    .WIDTH(1)
  ) u_echo_sync (
    .clk(clk_core),
    .d(sync_seen),
    .q(echo_seen)
  );

  always_ff @(posedge clk_core) begin
    echo_last <= echo_seen;
  end

  assign echo_flip = echo_seen != echo_last;

  tea_gated_bank #(
    .WIDTH(TIME_WIDTH + 6)
  ) u_held (
    .clk(clk_core),
    .enable(echo_flip),
    .test_enable(scan_en),
    .d({hold_stamp, hold_position, hold_recorded}),
    .q({held_stamp, held_position, held_recorded})
  );

  // Place the marker at its recorded position, or send it with the bound once the lane holds nothing.
  // A stopped lclk can leave the write before the recorded position undone, so a stopped lane with an
  // empty FIFO sends the marker at once instead of holding its bound.
  assign echo_match = echo_last == toggle;
  assign sync_in_stream = sync_pending && !marker_direct && echo_match && held_recorded && !follow && !(stopped && !not_empty);
  assign sync_at_position = sync_in_stream && (read_count == held_position);
  assign sync_direct = sync_pending && !sync_in_stream && (marker_direct || follow || stopped || (echo_match && !held_recorded));

  // Hold a marker sent by the core side there until it goes out.
  // It can wait for the bound past the end of a follow, when a position recorded before the reset no longer holds.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n || sync_toggle != toggle || direct_insert) begin
      marker_direct <= 1'b0;
    end else if (sync_direct) begin
      marker_direct <= 1'b1;
    end
  end

  // Compare the bound with the marker time in a stage of its own.
  // A lane that is not idle advertises now - 5 - HB_DELAY, so a marker sent from the core side waits
  // until that bound reaches the marker time, and is then stamped with it. The bound never moves back,
  // so the flag can lag the bound by a cycle.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n || sync_toggle != toggle) begin
      marker_reached <= 1'b0;
    end else begin
      marker_reached <= !earlier_than(bound, marker_time);
    end
  end

  // Move each stage while the stage after it has room.
  // An empty stage loads while the link buffer is full, because a gap left by a briefly empty FIFO
  // would otherwise wait through the stall and empty the link in the middle of a later burst.
  assign advance = !(head_valid && spare_full);
  assign stage2_load = advance || !stage2_valid;
  assign stage1_load = stage2_load || !stage1_valid;
  assign stage0_load = stage1_load || !stage0_valid;
  assign read_enable = stage0_load && !follow && not_empty && !sync_at_position;
  assign sync_insert = stage0_load && sync_at_position;
  assign direct_insert = sync_direct && marker_reached && !in_flight && !head_valid;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      if (stage0_load) begin
        stage0_valid <= read_enable || sync_insert;
      end
      if (stage1_load) begin
        stage1_valid <= stage0_valid;
      end
      if (stage2_load) begin
        stage2_valid <= stage1_valid || direct_insert;
      end
    end
  end

  // Read the FIFO word or the held marker
  assign stage0_write = read_enable || sync_insert;

  assign stage0_next = read_enable ? read_word : {held_stamp, 32'd0, sync_value, 8'd0, TYPE_SYNC};

  tea_gated_bank #(
    .WIDTH(122)
  ) u_stage0 (
    .clk(clk_core),
    .enable(stage0_write),
    .test_enable(scan_en),
    .d(stage0_next),
    .q(stage0_word)
  );

  // Compensate the stamp and the first-loss time of a DROP event
  always_ff @(posedge clk_core) begin
    if (stage1_load) begin
      stage1_stamp <= stage0_word[121:STAMP_LSB] + TIME_WIDTH'(compensation);
      stage1_hits <= stage0_word[HITS_LSB+7:HITS_LSB];
      stage1_type <= stage0_word[1:0];
      if (stage0_word[1:0] == TYPE_DROP) begin
        stage1_vector <= {stage0_word[STAMP_LSB-1:VECTOR_LSB+16] + TIME_WIDTH'(compensation), stage0_word[VECTOR_LSB+15:VECTOR_LSB]};
      end else begin
        stage1_vector <= stage0_word[STAMP_LSB-1:VECTOR_LSB];
      end
    end
  end

  // Flag an event that would break the advertised bound, and clamp it to the bound on entering the link buffer.
  // The bound holds, or takes the stamp of an older event, while an event is unsent, so the flag and the clamp
  // may fall in different cycles. A marker sent at once takes the bound that the same edge sets.
  assign late = earlier_than(stage1_stamp, bound);

  always_ff @(posedge clk_core) begin
    if (stage2_load) begin
      if (direct_insert) begin
        stage2_vector <= {32'd0, sync_value};
        stage2_hits <= 8'd0;
        stage2_type <= TYPE_SYNC;
        stage2_late <= 1'b0;
        stage2_clamp <= 1'b1;
      end else begin
        stage2_vector <= stage1_vector;
        stage2_hits <= stage1_hits;
        stage2_type <= stage1_type;
        stage2_late <= late;
        stage2_clamp <= late;
      end
      stage2_stamp <= stage1_stamp;
    end
  end

  assign entering = {stage2_clamp ? bound : stage2_stamp, stage2_vector, lane_id, stage2_hits, stage2_type, stage2_late, 1'b1, 1'b0};

  // Buffer three events at the link, so that the pipeline moves on registered state alone.
  // The two spare entries form a ring behind the first entry, so that link_ready steers only the first entry.
  assign push = advance && stage2_valid;
  assign pop = head_valid && link_ready;
  assign head_load = !head_valid || pop;

  assign vacant = spare_held ? !oldest : oldest;
  assign take_spare = head_load && spare_held;
  assign keep_push = push && !(head_load && !spare_held);

  // Count the spare entries as held and full
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      head_valid <= 1'b0;
      spare_held <= 1'b0;
      spare_full <= 1'b0;
      oldest <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= spare_held || push;
      end
      if (take_spare) begin
        oldest <= !oldest;
      end
      if (take_spare && !keep_push) begin
        spare_held <= spare_full;
        spare_full <= 1'b0;
      end else if (keep_push && !take_spare) begin
        spare_held <= 1'b1;
        spare_full <= spare_held;
      end
    end
  end

  // Take the older spare entry, or the entering event when none is held
  assign spare = oldest ? spare1 : spare0;

  always_ff @(posedge clk_core) begin
    if (head_load) begin
      head <= spare_held ? spare : entering;
    end
  end

  // Load the vacant spare entry on every push, also when the event goes straight to the first entry
  tea_gated_bank #(
    .WIDTH(EVENT_WIDTH)
  ) u_spare0 (
    .clk(clk_core),
    .enable(push && !vacant),
    .test_enable(scan_en),
    .d(entering),
    .q(spare0)
  );

  tea_gated_bank #(
    .WIDTH(EVENT_WIDTH)
  ) u_spare1 (
    .clk(clk_core),
    .enable(push && vacant),
    .test_enable(scan_en),
    .d(entering),
    .q(spare1)
  );

  assign link_valid = head_valid;
  assign link_event = head;

  // Advance the bound, never past an unsent event and never backwards.
  // A lane that is disabled, stopped or in reset can send nothing from lclk, so it advertises the lane time itself.
  // The reset ends here when lclk reports it, before the first change that a released lane can register.
  assign in_flight = stage0_valid || stage1_valid || stage2_valid || spare_held || (not_empty && !follow) || sync_in_stream;
  assign idle_lane = stopped || disabled || lane_in_reset;
  assign behind_time = earlier_than(bound, lane_time);
  assign behind_delay = earlier_than(bound, time_less_delay);

  always_comb begin
    if (idle_lane) begin
      bound_target = behind_time ? lane_time : bound;
    end else begin
      bound_target = behind_delay ? time_less_delay : bound;
    end
  end

  // Take the stamp of the oldest unsent event as soon as it is known.
  // When the first entry leaves, the bound looks past it to the next event in the buffer or the pipeline,
  // because a bound left at the sent stamp holds back every other lane while the link is empty.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      bound <= '0;
    end else if (pop && spare_held) begin
      bound <= spare[EVENT_TIME_MSB:EVENT_TIME_LSB];
    end else if ((pop || !head_valid) && stage2_valid) begin
      bound <= entering[EVENT_TIME_MSB:EVENT_TIME_LSB];
    end else if ((pop || !head_valid) && stage1_valid) begin
      bound <= late ? bound : stage1_stamp;
    end else if (head_valid) begin
      bound <= head[EVENT_TIME_MSB:EVENT_TIME_LSB];
    end else if (!in_flight) begin
      bound <= bound_target;
    end
  end

  assign link_bound = bound;

  // Report each transfer to the counters
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      sent <= 1'b0;
    end else begin
      sent <= pop;
    end
  end

  always_ff @(posedge clk_core) begin
    sent_type <= head[EVENT_TYPE_MSB:EVENT_TYPE_LSB];
    sent_late <= head[EVENT_LATE_BIT];
    sent_lost <= head[EVENT_VECTOR_LSB+15:EVENT_VECTOR_LSB];
  end

endmodule
