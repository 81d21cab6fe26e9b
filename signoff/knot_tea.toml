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
