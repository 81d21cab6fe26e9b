# Lane placement repair

# Bar the flow's excluded cells again, because this stage does not set them
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup on placement parasitics, then legalize the changed cells
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_tns
report_wns
