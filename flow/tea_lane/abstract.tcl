# Lane abstract and timing view

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb $::env(ABSTRACT_SDC)
set corner $::env(CORNERS)

# Time the routed lane on its extracted parasitics
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Leave the source latency out, which the top adds from its own tree
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/tea_lane_$corner.lib
puts "Wrote the $corner view"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/tea_lane.lef
  puts "Wrote the abstract"
}
