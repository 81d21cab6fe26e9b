# Lane placement repair

# Repair setup on placement parasitics, then legalize the changed cells
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_tns
report_wns
