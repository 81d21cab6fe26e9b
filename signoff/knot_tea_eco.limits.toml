# Knot-TEA top level, metal-only ECO: the 1.2 GHz speed grade's limits, since a metal revision
# ships in both bins; every functional clock 1.2 times faster than the requirements', port
# budgets at the same share of their clock's period, scan shift unchanged
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

# SRAM power estimate, scaled with clk_half from 3.5 mW at 500 MHz
[power]
macro_mw.fakeram_256x128 = 4.2

# func: core clock at 1.2 GHz and its on-block dividers
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 3.3333
uncertainty_ns = [0.008, 0.100]

# func: cluster group clocks, up to 960 MHz
[[timing.clock]]
name = "lclk*"
modes = ["func"]
period_ns = 1.0417
uncertainty_ns = [0.008, 0.03125]

# shift: every clock at 100 MHz, dividers bypassed
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# condition buses, on their lane clocks: 560 ps of 1.25 ns in the requirements
[[timing.port]]
name = "cond*"
modes = ["func"]
input_ns = [0.0, 0.4667]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port, on clk_qtr: half its period each way
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.6667]
output_ns = [0.0, 1.6667]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# trace stream, on clk_qtr: ready in at 45%, data out at half of its period
[[timing.port]]
name = "trace_tready"
modes = ["func"]
input_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "trace_*"
modes = ["func"]
output_ns = [0.0, 1.6667]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# trigger lines, on clk_core: 550 ps of 1.0 ns in the requirements
[[timing.port]]
name = "trig*"
modes = ["func"]
output_ns = [0.0, 0.4583]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained workload: merge one event per core cycle, trace two per quarter-rate cycle
[[goal]]
figure = "bench_merge_events_per_cycle"
min = 0.999

[[goal]]
figure = "bench_trace_events_per_qtr_cycle"
min = 1.998

# the requirements' outline: eight lanes at 58% utilization, channels of at most 10 um,
# the SRAM centre and the south band, as a 7:1 strip
[[goal]]
figure = "die_area_um2"
max = 88000
