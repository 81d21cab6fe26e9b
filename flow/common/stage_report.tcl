# Stage timing report and export

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time on placement parasitics, or on global routes once they exist
if {[string match 3_* $::env(STAGE)] || [string match 4_* $::env(STAGE)]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# Report setup by clock
puts "Setup by clock"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst 1e30
  set total 0.0
  foreach pin [all_registers -clock $name -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > 1e20} continue
    if {$slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  puts [format "  %-10s WNS %8.1f ps  TNS %10.1f ps" $name $worst $total]
}
report_wns
report_tns
report_worst_slack -min

# List the worst endpoints and paths
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} > $::env(REPORTS_DIR)/$::env(STAGE)_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Count cells and area
set cells 0
set area 0.0
set fixed 0.0
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set fixed [expr {$fixed + $size}]
    lappend taps [$master getName]
    continue
  }
  incr cells
  set area [expr {$area + $size}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "Cells %d, cell area %.1f um2, utilization %.1f%% with taps" $cells $area \
  [expr {100.0 * ($area + $fixed) / $core_area}]]

# Export the layout and netlist
write_def $::env(EXPORT).def
write_verilog -remove_cells [lsort -unique $taps] $::env(EXPORT).v
puts "Wrote $::env(EXPORT).def and $::env(EXPORT).v"
