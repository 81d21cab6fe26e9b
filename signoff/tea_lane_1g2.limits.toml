# Knot-TEA lane partition, 1.2 GHz speed grade: limits from the specification's grade,
# every functional clock 1.2 times faster than the requirements', scan shift unchanged
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

# func: cluster group clock, up to 960 MHz in this grade
[[timing.clock]]
name = "lclk"
modes = ["func"]
period_ns = 1.0417
uncertainty_ns = [0.008, 0.03125]

# func: core clock on the lane's core side, 1.2 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

# shift: both clocks at 100 MHz, as in the requirements
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# the requirements' outline: the lane at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 5450
