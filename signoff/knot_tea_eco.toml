include = "signoff/knot_tea_eco.limits.toml"
# The patched copy of the RTL and the testbench, which make writes with its design description
design = "build/eco/knot_tea.json"

# Lane views: the routed lane's by default; an early run of CI points at the placed lane's
[vars]
lane_views = "build/tea_lane/results/asap7/tea_lane/base"

# The patched copy's synthesis, and the layout after the ECO's routing round
[files]
synth = "build/eco/synth/knot_tea.v"
def = "build/knot_tea/final_eco/knot_tea.def"
gds = "build/knot_tea/final_eco/knot_tea.gds"

# Base layers, pins, outline and the top grid layers as the base left them
# The check holds the layers that it names. The ECO rewires on the routing layers M1 to M7 and their
# vias, so those stay out of the list, and the grid's M8 and M9 with their vias are held.
[frozen]
start = "build/eco/start/knot_tea.def"
keep = ["base_layers", "pins", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only ECO: spare cells take the new logic, so cells, pins and outline stay, and only the routing layers M1 to M7 and their vias change"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/knot_tea.func.sdc"]
vars = { SPEED_GRADE = "1g2" }

[[mode]]
name = "shift"
sdc = ["constraints/knot_tea.shift.sdc"]
vars = { SPEED_GRADE = "1g2" }

[[macro]]
name = "tea_lane"
lef = "$lane_views/tea_lane.lef"
gds = "build/tea_lane/final/tea_lane.gds"
lib = { slow = "$lane_views/tea_lane_slow.lib", typical = "$lane_views/tea_lane_typ.lib", fast = "$lane_views/tea_lane_fast.lib" }
# The lane's power at this grade comes from its own sign-off at the grade
report = "build/signoff/tea_lane_1g2/report.json"

# Quarter-rate phase, the project's own budget on clk_core (as the trigger lines)
[[timing.port]]
name = "qtr_phase"
modes = ["func"]
output_ns = [0.0, 0.4583]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports in the functional mode: timed on their chain clock, half a core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4167]
output_ns = [0.0, 0.4167]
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

# Scan, added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into three chains after global placement"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lock-up latches of the top scan chains, one at each change of clock tree, open while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the register port takes word addresses, so the byte offset within a word is ignored"

# Crossings into the lanes, whose synchronizers stand inside the lane and are checked by its own sign-off
[[crossing]]
scheme = "other"
from = ["u_timebase.tb_gray", "u_globals.sync_toggle"]
to = ["u_lane*.tb_gray", "u_lane*.sync_toggle"]
reason = "Gray timebase and marker toggle, one bit changing at a time, each sampled by the lane's three-stage lclk synchronizer and bounded here to 55% of a core period"

[[crossing]]
scheme = "other"
from = ["lrst*_n"]
to = ["u_lane*.lrst_n"]
reason = "raw lane reset, buffered at the port and synchronized inside the lane into lclk and clk_core"

# Core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "raw core reset, synchronized in two stages on clk_core by u_core_reset, whose test bypass is off in the functional mode"

# The ECO's own targets: a metal-only change, with the nets that its trial on the base of release 1.3
# rerouted (75, and 12 new nets), and setup and hold slack at the 1.2 GHz grade.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 87

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0
