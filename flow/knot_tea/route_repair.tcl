# Routed repair

# Time the routed top on extracted wires, which reach the timer through a SPEF file. Sign-off found
# scan links between clk_core and clk_qtr meeting hold at FF by less than 1 ps after the repairs on
# estimated wires had kept 15 ps, and the timer here reads such hold about 5 ps better than sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
read_spef $::env(RESULTS_DIR)/5_2_route_repair.spef

# Pad the ends that hold misses by less than 15 ps
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -hold -hold_margin 15

# Strengthen the drivers of nets over a slew or capacitance limit, the scan enable tree among them
# Both modes hold scan_en and test_mode constant, and the timer then gives a constant net's driver no
# slew at all. On the routed top of f8ffe16 it read 248 ps at 16 SE pins of the west long link stage,
# which sign-off's timer and this one without the constant both read at 344 to 350 ps against 320 ps.
# The repair therefore runs with both ports free, and with the scan enable buffers, which the clock
# tree's step keeps from resizing, released for it.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend held [$inst getName]
    $inst setDoNotTouch 0
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}
puts "Routed repair: [llength $held] scan enable buffers freed for the slew repair"

# Route the changed nets again
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1
