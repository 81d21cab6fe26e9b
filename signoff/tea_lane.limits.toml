# Knot-TEA lane partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

# func: cluster group clock, up to 800 MHz
[[timing.clock]]
name = "lclk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

# func: core clock on the lane's core side
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# shift: both clocks at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# outline at RTL freeze: the lane at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 5450
