// Trace drain
module top_trace_drain
  import tea_pkg::*;
(
  input  logic                   clk_half,
  input  logic                   clk_qtr,
  input  logic                   reset_n,
  input  logic                   port_reset_n,

  input  logic                   hold_valid,
  input  logic [10:0]            hold_pair,
  input  logic [10:0]            ring_end,
  input  logic                   stream_mode,
  input  logic                   capture_done,
  input  logic                   restart_pending,

  output logic                   read_issue,
  output logic [10:0]            read_pair,
  output logic [1:0]             drain_buffered,
  output logic                   overtake,
  output logic [31:0]            overflow_count,

  input  logic [3:0][2*EVENT_WIDTH-1:0] bank_rdata,

  output logic [2*EVENT_WIDTH-1:0] trace_tdata,
  output logic                   trace_tvalid,
  output logic                   trace_tlast,
  input  logic                   trace_tready
);

  localparam int PAIR_WIDTH = 2 * EVENT_WIDTH;

  // clk_half side
  logic                  read_enable;
  logic                  available;
  logic                  bank_busy;
  logic [10:0]           read_next;
  logic [10:0]           write_lead;
  logic [10:0]           keep_limit;
  logic [1:0]            in_drain;
  logic                  pending_valid;
  logic [1:0]            pending_bank;
  logic                  pending_last;
  logic                  pending_epoch;
  logic [1:0]            fill_pointer;
  logic                  epoch;
  logic [PAIR_WIDTH-1:0] entry_data [2];
  logic [1:0]            entry_last;
  logic [1:0]            entry_epoch;

  // clk_qtr side
  logic [1:0]            take_pointer;
  logic                  head_ready;
  logic                  head_stale;
  logic                  can_load;
  logic                  take;

  // decide on a read before each clk_half edge
  assign read_enable = stream_mode || capture_done;
  assign available = read_pair != ring_end;
  assign in_drain = fill_pointer - take_pointer + {1'b0, pending_valid};
  assign bank_busy = hold_valid && hold_pair[1:0] == read_pair[1:0];
  assign read_issue = read_enable && available && in_drain < 2'd2 && !bank_busy && !restart_pending;

  // A write reuses the slot of the pair 1,024 older. In capture mode the drain
  // pointer keeps to the oldest pair held. In stream mode it also skips the pair
  // that the next write takes, because that pair shares the next write's bank and
  // the drain would otherwise be overtaken on every write of a long burst.
  assign read_next = read_pair + {10'd0, read_issue};
  assign write_lead = hold_pair - read_next;
  assign keep_limit = stream_mode ? 11'd1022 : 11'd1023;
  assign overtake = hold_valid && write_lead > keep_limit;

  // move the read pointer and count overflows
  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      read_pair <= '0;
      overflow_count <= '0;
      epoch <= 1'b0;
    end else begin
      if (restart_pending) begin
        read_pair <= ring_end;
        epoch <= !epoch;
      end else if (overtake) begin
        read_pair <= hold_pair - keep_limit;
      end else begin
        read_pair <= read_next;
      end
      if (overtake && stream_mode && !restart_pending) begin
        overflow_count <= overflow_count + 32'(write_lead - keep_limit);
      end
    end
  end

  // track the read in flight
  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= read_issue;
    end
  end

  always_ff @(posedge clk_half) begin
    if (read_issue) begin
      pending_bank <= read_pair[1:0];
      pending_last <= !stream_mode && read_pair + 11'd1 == ring_end;
      pending_epoch <= epoch;
    end
  end

  // Capture the read data on the next clk_half edge, since the macro holds it
  // for one cycle only.
  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      fill_pointer <= '0;
    end else if (pending_valid) begin
      fill_pointer <= fill_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk_half) begin
    if (pending_valid) begin
      entry_data[fill_pointer[0]] <= bank_rdata[pending_bank];
      entry_last[fill_pointer[0]] <= pending_last;
      entry_epoch[fill_pointer[0]] <= pending_epoch;
    end
  end

  // Entries read before a restart carry the old epoch and are dropped unsent.
  assign head_ready = fill_pointer != take_pointer;
  assign head_stale = entry_epoch[take_pointer[0]] != epoch;
  assign can_load = !trace_tvalid || trace_tready;
  assign take = head_ready && (head_stale || can_load);

  // load the beat register at the port
  always_ff @(posedge clk_qtr) begin
    if (!reset_n) begin
      take_pointer <= '0;
      trace_tvalid <= 1'b0;
      trace_tlast <= 1'b0;
    end else begin
      if (take) begin
        take_pointer <= take_pointer + 2'd1;
      end
      if (can_load) begin
        trace_tvalid <= head_ready && !head_stale;
        trace_tlast <= head_ready && !head_stale && entry_last[take_pointer[0]];
      end
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (can_load && head_ready && !head_stale) begin
      trace_tdata <= entry_data[take_pointer[0]];
    end
  end

  assign drain_buffered = in_drain + {1'b0, trace_tvalid};

  // The checks also wait for the reset port, because a random start can show the
  // synchronized reset high for two cycles before any reset has acted.
  assert property (@(posedge clk_qtr) disable iff (port_reset_n !== 1'b1 || reset_n !== 1'b1) trace_tvalid && !trace_tready |=> trace_tvalid && $stable(trace_tdata) && $stable(trace_tlast));

endmodule
