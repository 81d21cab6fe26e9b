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

# Read the constraints again with lookups that refuse to match nothing
set faults 0
set lookups {get_ports get_pins get_cells get_nets get_clocks}
foreach lookup $lookups {
  rename $lookup ::plain_$lookup
  proc $lookup {args} [string map [list LOOKUP $lookup] {
    set found [::plain_LOOKUP {*}$args]
    if {![llength $found]} {
      puts "Constraint fault: LOOKUP $args matches nothing"
      incr ::faults
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach lookup $lookups {
  rename $lookup {}
  rename ::plain_$lookup $lookup
}

# Check for untimed endpoints, missing port delays and loops
set setup_report $::env(REPORTS_DIR)/$::env(STAGE)_check_setup.rpt
check_setup -verbose > $setup_report
if {[file size $setup_report]} {
  puts "Constraint fault: check_setup reports gaps, see $setup_report"
  incr faults
}

# Check legal placement and connected supplies
if {[catch {check_placement -verbose} illegal] || ([string is integer -strict $illegal] && $illegal > 0)} {
  puts "Placement fault: $illegal"
  incr faults
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
  }
}
if {$floating} {
  puts "Supply fault: $floating supply pins are not connected"
  incr faults
}

# Export the layout and netlist
write_def $::env(EXPORT).def
write_verilog -remove_cells [lsort -unique $taps] $::env(EXPORT).v
puts "Wrote $::env(EXPORT).def and $::env(EXPORT).v"
if {$faults} {
  puts "Stage $::env(STAGE): $faults faults"
  exit 1
}
