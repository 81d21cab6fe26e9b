include = "signoff/tea_lane.limits.toml"
design = "designs/tea_lane.json"

[files]
synth = "build/tea_lane/synth/tea_lane.v"
def = "build/tea_lane/final/tea_lane.def"
gds = "build/tea_lane/final/tea_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/tea_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tea_lane.shift.sdc"]

# Budgets of the lane ports, shared with the top
[[timing.port]]
name = "cond*"
modes = ["func"]
input_ns = [0.0, 0.62]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, after synthesis"
