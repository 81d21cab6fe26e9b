// Lane clock and condition driver
module tea_lane_driver #(
  parameter int LANE = 0
) (
  input  var real     period_ns,
  input  bit          running,
  input  int          mode,
  input  int          change_percent,
  input  bit [63:0]   hold_value,
  output logic        lclk,
  output logic [63:0] cond,
  output int          edges
);

  import tea_tb_pkg::*;

  // stimulus modes other than holding a value
  localparam int SATURATE = 1;
  localparam int RANDOM = 2;

  int unsigned serial;
  int seed;
  bit [31:0] random_state;

  initial begin
    serial = 0;
    edges = 0;
    lclk = 1'b0;
    cond = '0;
  end

  // Start the clock at a random phase, and hold it low while stopped
  initial begin
    real phase;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'(LANE + 1) * 32'h85EB_CA6B;
    repeat (8) begin
      void'(next_random(random_state));
    end
    phase = real'(next_random(random_state) % 1000) / 1000.0 * 2.0;
    $display("lane %0d: lclk starts at %0.3f ns", LANE, phase);
    #(phase);
    forever begin
      if (running) begin
        lclk = 1'b1;
        #(period_ns / 2.0);
        lclk = 1'b0;
        #(period_ns / 2.0);
      end else begin
        #0.25;
      end
    end
  end

  // Change the bus a quarter period after the edge, so the next edge captures it
  always @(posedge lclk) begin
    edges = edges + 1;
    #(period_ns / 4.0);
    case (mode)
      SATURATE: begin
        cond = pattern_value(LANE, serial);
        serial++;
      end
      RANDOM: begin
        if (int'(next_random(random_state) % 100) < change_percent) begin
          cond = pattern_value(LANE, serial);
          serial++;
        end
      end
      default: cond = hold_value;
    endcase
  end

endmodule
