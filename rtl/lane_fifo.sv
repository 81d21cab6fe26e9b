// Lane event FIFO
module lane_fifo #(
  parameter int DEPTH = 12,
  parameter int WIDTH = 122
) (
  input  logic             lclk,
  input  logic             scan_en,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_word,
  input  logic             reserve,
  output logic [4:0]       sync_position,
  output logic             full,
  output logic             half_free,
  output logic             drained,

  input  logic             clk_core,
  input  logic             follow,
  input  logic             port_reset_n,
  input  logic             read_enable,
  output logic             not_empty,
  output logic [4:0]       read_count,
  output logic [WIDTH-1:0] read_word
);

  // Pointers count through Gray(16 - DEPTH) to Gray(15 + DEPTH), so the wrap changes one bit.
  localparam int FIRST = 16 - DEPTH;
  localparam int LAST = 15 + DEPTH;
  localparam int SPAN = 2 * DEPTH;
  localparam int DRAIN_LEVEL = DEPTH - DEPTH / 2;

  function automatic logic [4:0] step(input logic [4:0] count);
    return (count == 5'(LAST)) ? 5'(FIRST) : count + 5'd1;
  endfunction

  function automatic logic [3:0] step_index(input logic [3:0] index);
    return (index == 4'(DEPTH - 1)) ? 4'd0 : index + 4'd1;
  endfunction

  function automatic logic [4:0] to_gray(input logic [4:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [4:0] to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary = gray ^ (gray >> 1);
    binary = binary ^ (binary >> 2);
    binary = binary ^ (binary >> 4);
    return binary;
  endfunction

  function automatic logic [4:0] occupancy(input logic [4:0] write_code, input logic [4:0] read_code);
    logic [5:0] difference;
    difference = {1'b0, write_code} - {1'b0, read_code};
    if (difference[5]) begin
      difference = difference + 6'(SPAN);
    end
    return difference[4:0];
  endfunction

  function automatic logic [3:0] index_of(input logic [4:0] count);
    logic [4:0] position;
    position = count - 5'(FIRST);
    if (position >= 5'(DEPTH)) begin
      position = position - 5'(DEPTH);
    end
    return position[3:0];
  endfunction

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] slot_write;
  logic [4:0]       write_count;
  logic             write_legal;
  logic [3:0]       write_index;
  logic [4:0]       write_gray;
  logic [4:0]       read_gray_synced;
  logic [4:0]       read_view;
  logic [4:0]       write_count_next;
  logic [4:0]       occupancy_next;
  logic [3:0]       read_index;
  logic [4:0]       read_gray;
  logic [4:0]       write_gray_synced;
  logic [4:0]       write_view;

  // Advance the write pointer. Resets leave it where it is and the read side follows it, so it never
  // jumps back past entries that clk_core may still be following. Only a count outside the range or a
  // Gray copy that disagrees with it, as after power-up, is set to the first code, and the branch form
  // also does so for an unknown pointer.
  assign write_legal = (write_count >= 5'(FIRST)) && (write_count <= 5'(LAST)) && (write_gray == to_gray(write_count));
  assign write_count_next = write_enable ? step(write_count) : write_count;
  assign write_index = index_of(write_count);

  always_ff @(posedge lclk) begin
    if (write_legal) begin
      if (write_enable) begin
        write_count <= step(write_count);
        write_gray <= to_gray(step(write_count));
      end
    end else begin
      write_count <= 5'(FIRST);
      write_gray <= to_gray(5'(FIRST));
    end
  end

  // Store entries, each on a clock that runs only at its own writes
  for (genvar slot = 0; slot < DEPTH; slot++) begin : entry_slot
    assign slot_write[slot] = write_enable && write_index == 4'(slot);

    tea_gated_bank #(
      .WIDTH(WIDTH)
    ) u_bank (
      .clk(lclk),
      .enable(slot_write[slot]),
      .test_enable(scan_en),
      .d(write_word),
      .q(entry[slot])
    );
  end

  // Bring the read pointer into lclk
  tea_sync #(
    .STAGES(2),
    .WIDTH(5)
  ) u_read_sync (
    .clk(lclk),
    .d(read_gray),
    .q(read_gray_synced)
  );

  assign read_view = to_binary(read_gray_synced);

  // Register the fill flags for the next cycle, counting the write reserved at this edge
  assign occupancy_next = occupancy(write_count_next, read_view);

  always_ff @(posedge lclk) begin
    if (reserve) begin
      full <= occupancy_next >= 5'(DEPTH - 1);
      half_free <= occupancy_next < 5'(DRAIN_LEVEL);
    end else begin
      full <= occupancy_next >= 5'(DEPTH);
      half_free <= occupancy_next <= 5'(DRAIN_LEVEL);
    end
  end

  // Give a SYNC marker the position after the reserved write
  assign sync_position = reserve ? step(write_count_next) : write_count_next;

  assign drained = read_view == write_count;

  // Bring the write pointer into clk_core
  tea_sync #(
    .STAGES(2),
    .WIDTH(5)
  ) u_write_sync (
    .clk(clk_core),
    .d(write_gray),
    .q(write_gray_synced)
  );

  // Compare the Gray codes straight from the synchronizer, so that the read of each word is qualified by it
  assign write_view = to_binary(write_gray_synced);
  assign not_empty = read_gray != write_gray_synced;

  // Advance the read pointer, or follow the write pointer while a reset is in progress
  always_ff @(posedge clk_core) begin
    if (follow) begin
      read_count <= write_view;
      read_index <= index_of(write_view);
      read_gray <= write_gray_synced;
    end else if (read_enable) begin
      read_count <= step(read_count);
      read_index <= step_index(read_index);
      read_gray <= to_gray(step(read_count));
    end
  end

  // Select the read entry as an AND-OR of decoded slots
  always_comb begin
    read_word = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      read_word = read_word | (entry[slot] & {WIDTH{read_index == 4'(slot)}});
    end
  end

  // Check that each pointer moves by one Gray code, the wrap included, outside power-up and following.
  // The checks wait for the lane's reset port, because a random start can set the pointers and their
  // qualifiers to any value before a reset has acted.
  write_gray_step : assert property (@(posedge lclk) disable iff (port_reset_n !== 1'b1) $past(write_legal) |-> $onehot0(write_gray ^ $past(write_gray)));
  read_gray_step : assert property (@(posedge clk_core) disable iff (port_reset_n !== 1'b1) $past(!follow) |-> $onehot0(read_gray ^ $past(read_gray)));

endmodule
