# Stage timing report and export

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Propagate the clocks once the tree is built
set stage_number [string index $::env(STAGE) 0]
if {$stage_number >= 4} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}

# Time on placement parasitics, on global routes once they exist, and extracted once routed
if {$stage_number <= 4} {
  estimate_parasitics -placement
} elseif {$::env(STAGE) eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$::env(STAGE)_report.spef
  read_spef $::env(RESULTS_DIR)/$::env(STAGE)_report.spef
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

# Find the registers that ports reach through logic, by a walk of the netlist from each port
proc port_registers {ports direction} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set nets {}
  foreach port $ports { lappend nets [[$block findBTerm [get_name $port]] getNet] }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set found [string map {\\ ""} [$inst getName]] 1
        continue
      }
      foreach next [$inst getITerms] {
        if {$direction eq "in" ? [$next isOutputSignal] : [$next isInputSignal]} { lappend nets [$next getNet] }
      }
    }
  }
  return [dict keys $found]
}

# Report each clock's arrival at its registers, and how far port registers lie from the mean
if {$stage_number >= 4} {
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] in {test_mode scan_en}} continue
    lappend data_inputs $port
  }
  set port_cells [concat [port_registers $data_inputs in] [port_registers [all_outputs] out]]
  puts "Clock arrival at registers (slow late, fast early)"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set late {}
    set early {}
    foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
      dict set late $pin [get_property $pin arrival_max_rise]
      dict set early $pin [get_property $pin arrival_min_rise]
    }
    set late_values [dict values $late]
    set late_mean [expr {[tcl::mathop::+ {*}$late_values] / [llength $late_values]}]
    set early_mean [expr {[tcl::mathop::+ {*}[dict values $early]] / [dict size $early]}]
    set worst 0.0
    set worst_name ""
    set ports 0
    set over 0
    foreach pin [dict keys $late] {
      set cell [get_name [get_property $pin instance]]
      if {$cell ni $port_cells} continue
      incr ports
      set offset [expr {max(abs([dict get $late $pin] - $late_mean), abs([dict get $early $pin] - $early_mean))}]
      if {$offset > 30.0} { incr over }
      if {$offset > $worst} {
        set worst $offset
        set worst_name $cell
      }
    }
    puts [format "  %-10s %4d registers  late %.1f to %.1f ps, mean %.1f  early mean %.1f" $name [dict size $late] \
      [tcl::mathfunc::min {*}$late_values] [tcl::mathfunc::max {*}$late_values] $late_mean $early_mean]
    puts [format "  %-10s %4d port registers  worst offset %.1f ps at %s  over 30 ps: %d" $name $ports $worst $worst_name $over]
  }
}

# List the worst endpoints and paths
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} > $::env(REPORTS_DIR)/$::env(STAGE)_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Count cells and area, without fill, and the spare cells apart
source [file join [file dirname [info script]] spare_cells.tcl]
set cells 0
set area 0.0
set fixed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_SPACER" || [is_spare_cell [$inst getName]]} continue
  if {[$master getType] eq "CORE_WELLTAP"} {
    set fixed [expr {$fixed + $size}]
    continue
  }
  incr cells
  set area [expr {$area + $size}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "Cells %d, cell area %.1f um2, utilization %.1f%% with taps" $cells $area \
  [expr {100.0 * ($area + $fixed) / $core_area}]]
if {$stage_number >= 3} { report_spare_cells }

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
# The timer lists an input that drives nothing (reg_addr[1:0]) as an unconstrained endpoint once
# its input delay names a reference pin, so such ports are taken off the report.
set unloaded {}
foreach port [all_inputs] {
  set net [[$block findBTerm [get_name $port]] getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} { lappend unloaded [get_name $port] }
}
set report_file [open $setup_report]
set lines [lmap line [split [string trim [read $report_file]] "\n"] {
  if {[string trim $line] in $unloaded} continue
  set line
}]
close $report_file
if {[llength $unloaded]} { set lines [lsearch -all -inline -not -regexp $lines {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$}] }
set lines [drop_spare_pins $lines]
if {[llength $lines]} {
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
write_verilog -remove_cells [find_physical_only_masters] $::env(EXPORT).v
puts "Wrote $::env(EXPORT).def and $::env(EXPORT).v"
if {$faults} {
  puts "Stage $::env(STAGE): $faults faults"
  exit 1
}
