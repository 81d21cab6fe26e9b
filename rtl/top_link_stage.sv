// Merge link stage
module top_link_stage
  import tea_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   port_reset_n,

  input  logic                   in_valid,
  input  logic [EVENT_WIDTH-1:0] in_event,
  input  logic [TIME_WIDTH-1:0]  in_key,
  output logic                   in_ready,

  output logic                   out_valid,
  output logic [EVENT_WIDTH-1:0] out_event,
  output logic [TIME_WIDTH-1:0]  out_key,
  input  logic                   out_pop
);

  // Bits 1:0 of a real event are always 2'b10, so only bits 127:2 are stored.
  localparam int STORED_WIDTH = EVENT_WIDTH - 2;
  localparam int STORED_TIME_LSB = EVENT_TIME_LSB - 2;
  localparam int STORED_TIME_MSB = EVENT_TIME_MSB - 2;

  logic                    head_valid;
  logic                    tail_valid;
  logic [STORED_WIDTH-1:0] head_data;
  logic [STORED_WIDTH-1:0] tail_data;
  logic [TIME_WIDTH-1:0]   bound;
  logic                    push;
  logic                    pop;
  logic                    head_load;
  logic                    tail_load;

  // accept and pop
  assign in_ready = !tail_valid;
  assign push = in_valid && !tail_valid;
  assign pop = out_pop && head_valid;

  // choose the entries to load
  assign head_load = pop || !head_valid;
  assign tail_load = push && (pop ? tail_valid : head_valid);

  // track occupancy and the bound
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      bound <= '0;
    end else begin
      head_valid <= pop ? (tail_valid || push) : (head_valid || push);
      tail_valid <= pop ? (tail_valid && push) : (tail_valid || (head_valid && push));
      bound <= in_key;
    end
  end

  // load the entries
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= (pop && tail_valid) ? tail_data : in_event[EVENT_WIDTH-1:2];
    end
    if (tail_load) begin
      tail_data <= in_event[EVENT_WIDTH-1:2];
    end
  end

  // Check the constant bits before dropping them.
  // The check also waits for the reset port, because a random start can show the
  // synchronized reset high for two cycles before any reset has acted.
  assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1 || reset_n !== 1'b1) push |-> in_event[1:0] == 2'b10);

  // show the head event, or the bound while empty
  assign out_valid = head_valid;
  assign out_event = {head_data, 2'b10};
  assign out_key = head_valid ? head_data[STORED_TIME_MSB:STORED_TIME_LSB] : bound;

endmodule
