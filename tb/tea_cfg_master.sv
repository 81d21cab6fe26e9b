// Register port master
module tea_cfg_master (
  input  logic        clk_core,
  input  logic        qtr_phase,
  input  logic        checking,
  input  logic        core_rst_n,
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  real period_ns;
  bit ack_last;
  longint unsigned cycle;
  longint unsigned start_cycle;
  int errors;
  int timeout_cycles;
  int waited;
  int hold_cycles;

  initial begin
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    ack_last = 1'b0;
    cycle = 0;
    start_cycle = 0;
    errors = 0;
    timeout_cycles = 20000;
    hold_cycles = 0;
    waited = 0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Check the port where the debug fabric samples it, at the end of each clk_qtr cycle
  always @(negedge clk_core) begin
    if (qtr_phase) begin
      if (checking && cfg_ack && !cfg_req) begin
        $error("register port: cfg_ack without a request at cycle %0d", cycle);
        errors++;
      end
      if (checking && cfg_ack && ack_last) begin
        $error("register port: cfg_ack high for two clk_qtr cycles at cycle %0d", cycle);
        errors++;
      end
      if (checking && !cfg_ack && cfg_rdata != 0) begin
        $error("register port: cfg_rdata %h without cfg_ack at cycle %0d", cfg_rdata, cycle);
        errors++;
      end
      if (checking && cfg_ack && cfg_we && cfg_rdata != 0) begin
        $error("register port: write to %h acknowledged with data %h", cfg_addr, cfg_rdata);
        errors++;
      end
      ack_last = cfg_ack && checking;
    end
  end

  // Wait until just after a clk_qtr edge
  task automatic wait_qtr_edge();
    do begin
      @(negedge clk_core);
    end while (!qtr_phase);
    @(posedge clk_core);
    #(period_ns / 4.0);
  endtask

  // Idle fields carry noise, which the port must ignore while cfg_req is low
  task automatic idle_fields();
    cfg_we = 1'($urandom);
    cfg_addr = 16'($urandom);
    cfg_wdata = $urandom;
  endtask

  // Serve queued accesses one at a time, so the handshake exists once and callers only wait
  typedef struct {
    int ticket;
    bit write;
    bit [15:0] address;
    bit [31:0] wdata;
    bit check;
    bit [31:0] expected;
    string what;
  } request_t;

  request_t requests [$];
  bit [31:0] results [int];
  int issued;
  int finished;
  event queued;
  event served;

  initial begin
    issued = 0;
    finished = 0;
    forever begin
      request_t next;
      bit [31:0] rdata;
      while (requests.size() == 0) begin
        @(queued);
      end
      next = requests.pop_front();
      serve(next.write, next.address, next.wdata, rdata);
      if (next.check && rdata !== next.expected) begin
        $error("register port: %s at %h reads %h, expected %h", next.what, next.address, rdata, next.expected);
        errors++;
      end
      if (!next.write && !next.check) begin
        results[next.ticket] = rdata;
      end
      finished++;
      ->served;
    end
  end

  task automatic serve(input bit write, input bit [15:0] address, input bit [31:0] wdata, output bit [31:0] rdata);
    // Raise the request after a clk_qtr edge
    wait_qtr_edge();
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = write ? wdata : 32'($urandom);
    start_cycle = cycle;

    // Hold it until the acknowledge, which comes within eight clk_qtr cycles of the edge that took it
    waited = 0;
    forever begin
      @(negedge clk_core);
      if (qtr_phase && cfg_ack) begin
        rdata = cfg_rdata;
        break;
      end
      if (!core_rst_n) begin
        waited = 0;
      end else if (qtr_phase) begin
        waited++;
      end
      if (checking && waited > 12) begin
        $error("register port: no cfg_ack for %s %h within 8 clk_qtr cycles", write ? "write" : "read", address);
        errors++;
        rdata = '0;
        break;
      end
      if (cycle - start_cycle > longint'(timeout_cycles)) begin
        $error("register port: no cfg_ack for %s %h after %0d cycles", write ? "write" : "read", address,
               timeout_cycles);
        errors++;
        rdata = '0;
        break;
      end
    end

    // Hold the request past the acknowledge if asked to, which must not start a second access
    repeat (hold_cycles) begin
      do begin
        @(negedge clk_core);
      end while (!qtr_phase);
      if (cfg_ack) begin
        $error("register port: a request held after its acknowledge was taken again at cycle %0d", cycle);
        errors++;
      end
    end

    // Drop it in the cycle after the acknowledge
    @(posedge clk_core);
    #(period_ns / 4.0);
    cfg_req = 1'b0;
    idle_fields();
  endtask

  // Queue an access without waiting for it
  function automatic int post(bit write, bit [15:0] address, bit [31:0] wdata, bit check, bit [31:0] expected,
                              string what);
    request_t item;
    item.ticket = issued;
    item.write = write;
    item.address = address;
    item.wdata = wdata;
    item.check = check;
    item.expected = expected;
    item.what = what;
    issued++;
    requests.push_back(item);
    ->queued;
    return item.ticket;
  endfunction

  function automatic void write(bit [15:0] address, bit [31:0] wdata);
    void'(post(1'b1, address, wdata, 1'b0, 32'h0, ""));
  endfunction

  // Queue a read whose value the master checks itself
  function automatic void check(bit [15:0] address, bit [31:0] expected, string what);
    void'(post(1'b0, address, 32'h0, 1'b1, expected, what));
  endfunction

  task automatic read(input bit [15:0] address, output bit [31:0] rdata);
    int ticket;
    ticket = post(1'b0, address, 32'h0, 1'b0, 32'h0, "");
    while (!results.exists(ticket)) begin
      @(served);
    end
    rdata = results[ticket];
    results.delete(ticket);
  endtask

  // Wait until every queued access has finished
  task automatic flush();
    while (finished != issued) begin
      @(served);
    end
  endtask

endmodule
