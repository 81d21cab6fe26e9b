# Knot-TEA top level, metal-only ECO: the top's limits from the specification, unchanged
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.5

# func: core clock and its on-block dividers
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# func: cluster group clocks, up to 800 MHz
[[timing.clock]]
name = "lclk*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

# shift: every clock at 100 MHz, dividers bypassed
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# condition buses, on their lane clocks
[[timing.port]]
name = "cond*"
modes = ["func"]
input_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port, on clk_qtr
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# trace stream, on clk_qtr
[[timing.port]]
name = "trace_tready"
modes = ["func"]
input_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "trace_*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# trigger lines, on clk_core
[[timing.port]]
name = "trig*"
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained workload: merge one event per core cycle, trace two per quarter-rate cycle
[[goal]]
figure = "bench_merge_events_per_cycle"
min = 0.999

[[goal]]
figure = "bench_trace_events_per_qtr_cycle"
min = 1.998

# outline at RTL freeze: eight lanes at 58% utilization, channels of at most 10 um,
# the SRAM centre and the south band, as a 7:1 strip
[[goal]]
figure = "die_area_um2"
max = 88000
