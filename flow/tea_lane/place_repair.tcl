# Lane placement repair

# Bar the flow's excluded cells again, because this stage does not set them
set_dont_use $::env(DONT_USE_CELLS)

# Keep the read multiplexers' OA332 cells one site apart
# The lane's last global-route overflow sits over the FIFO and register read multiplexers, where
# abutted OA332 cells, eight M1 input pins each, need more M2 than a global-route cell holds.
set_placement_padding -masters [get_lib_cells OA332x1_ASAP7_75t_*] -left 1 -right 1

# Repair setup on placement parasitics, then legalize the changed cells
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_tns
report_wns
