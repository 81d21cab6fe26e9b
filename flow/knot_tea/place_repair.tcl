# Top placement repair

# Bar the excluded cells again, because the database keeps no dont_use list
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup on placement estimates, then legalize the changed cells
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
