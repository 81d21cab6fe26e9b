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
