include = "signoff/knot_tea.limits.toml"
design = "designs/knot_tea.json"

[files]
synth = "build/knot_tea/synth/knot_tea.v"
def = "build/knot_tea/final/knot_tea.def"
gds = "build/knot_tea/final/knot_tea.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/knot_tea.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/knot_tea.shift.sdc"]

[[macro]]
name = "tea_lane"
lef = "build/tea_lane/results/asap7/tea_lane/base/tea_lane.lef"
gds = "build/tea_lane/final/tea_lane.gds"
lib = { slow = "build/tea_lane/results/asap7/tea_lane/base/tea_lane_slow.lib", typical = "build/tea_lane/results/asap7/tea_lane/base/tea_lane_typ.lib", fast = "build/tea_lane/results/asap7/tea_lane/base/tea_lane_fast.lib" }

# Quarter-rate phase, the project's own budget on clk_core (as the trigger lines)
[[timing.port]]
name = "qtr_phase"
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports in the functional mode: timed on their chain clock, half a core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clock, reset and test ports
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Shift mode: every port at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
