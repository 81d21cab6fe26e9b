# Routed hold repair

# Time the routed top on extracted wires. Sign-off found scan links between clk_core and clk_qtr
# meeting hold at FF by less than 1 ps after the repairs on estimated wires had kept 15 ps, and the
# timer here reads such hold about 5 ps better than sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Pad the ends that hold misses by less than 15 ps, and route the changed nets again
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1
