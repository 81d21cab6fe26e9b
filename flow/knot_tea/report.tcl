# Top placement report and checks

set mode $::env(MODE)
set stage $::env(STAGE)
set failures {}
puts "Report on $stage in mode $mode"

# Load the placed design with this mode's constraints
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(RESULTS_DIR)/$stage.odb
with_output_to_variable sdc_messages { read_sdc [file dirname $::env(SDC_FILE)]/knot_tea.$mode.sdc }
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check that every constraint matched something
set unmatched [regexp -all -inline -line {^.*WARNING STA-.*$} $sdc_messages]
foreach line $unmatched { puts "  $line" }
if {[llength $unmatched]} { lappend failures "[llength $unmatched] constraint warnings" }
puts "Constraints: [llength $unmatched] warnings"

# Check that nothing is left unconstrained
with_output_to_variable setup_messages { check_setup -verbose }
set setup_lines [lsearch -all -inline -not [split [string trim $setup_messages] "\n"] {}]
foreach line [lrange $setup_lines 0 20] { puts "  $line" }
if {[llength $setup_lines]} { lappend failures "check_setup reports [lindex $setup_lines 0]" }
puts "check_setup: [llength $setup_lines] lines"

# Setup and hold by clock
puts "Slack by clock"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst 1e30
  set total 0.0
  foreach pin [all_registers -clock $name -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > 1e20} continue
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  if {$worst > 1e20} continue
  set period [get_property $clock period]
  puts [format "  %-9s period %7.1f ps  WNS %7.1f ps (%5.1f%%)  TNS %9.1f ps" \
    $name $period $worst [expr {100.0 * $worst / $period}] $total]
}
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew}

if {$mode eq "func"} {
  # Macros: placed, fixed, inside the core, unturned and apart
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend failures "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} { lappend failures "macro $name is turned to [$inst getOrient]" }
    foreach other $macros {
      set area [$other getBBox]
      if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
        lappend failures "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "Macros: [llength $macros] checked"

  # Standard cells: legal, and none in a channel beside a lane
  if {[catch {check_placement -verbose} message]} { lappend failures "check_placement: $message" }
  set lanes [lmap lane {0 1 2 3 4 5 6 7} { [$block findInst u_lane$lane] getBBox }]
  set width [expr {[[lindex $lanes 1] xMin] - [[lindex $lanes 0] xMax]}]
  set channels {}
  foreach left {0 1 2 4 5 6} {
    lappend channels [list [[lindex $lanes $left] xMax] [[lindex $lanes $left+1] xMin]]
  }
  lappend channels [list [[lindex $lanes 3] xMax] [expr {[[lindex $lanes 3] xMax] + $width}]]
  lappend channels [list [expr {[[lindex $lanes 4] xMin] - $width}] [[lindex $lanes 4] xMin]]
  set bottom [[lindex $lanes 0] yMin]
  set top [[lindex $lanes 0] yMax]
  set channel_cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
    foreach channel $channels {
      if {[$box xMax] > [lindex $channel 0] && [$box xMin] < [lindex $channel 1]} { incr channel_cells }
    }
  }
  if {$channel_cells} { lappend failures "$channel_cells cells in channels beside the lanes" }
  set channel_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
    foreach channel $channels {
      if {[$box xMax] > [lindex $channel 0] && [$box xMin] < [lindex $channel 1]} { incr channel_rows }
    }
  }
  if {$channel_rows} { lappend failures "$channel_rows rows reach into channels beside the lanes" }
  puts [format "Channels: %d cells and %d rows in %d channels of %.3f um" \
    $channel_cells $channel_rows [llength $channels] [expr {double($width) / $dbu}]]

  # Pins: lane ports on the north edge over their own lane, every other port on the south edge
  set die [$block getDieArea]
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[regexp {^(?:cond|lclk|lrst)(\d)} $name -> lane]} {
      set over [lindex $lanes $lane]
      set placed [expr {[$box yMax] == [$die yMax] && [$box xMin] >= [$over xMin] && [$box xMax] <= [$over xMax]}]
    } else {
      set placed [expr {[$box yMin] == [$die yMin]}]
    }
    if {!$placed} { lappend misplaced $name }
  }
  if {[llength $misplaced]} { lappend failures "[llength $misplaced] ports off their edge: [lrange $misplaced 0 4]" }
  puts "Pins: [llength $misplaced] ports off their edge"

  # Routing layers: none above the locked top layer
  set limits [open [file join [file dirname $::env(SDC_FILE)] .. signoff knot_tea.limits.toml]]
  regexp -line {^top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
  close $limits
  set tech [[ord::get_db] getTech]
  set allowed [[$tech findLayer $top_layer] getRoutingLevel]
  if {[[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] > $allowed} {
    lappend failures "the flow routes up to $::env(MAX_ROUTING_LAYER), above $top_layer"
  }
  puts "Routing: up to $::env(MAX_ROUTING_LAYER), limit $top_layer"

  # Supply pins: every one on its net
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} { incr open_supplies }
    }
  }
  if {$open_supplies} { lappend failures "$open_supplies supply pins are not connected" }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "$net grid: $message" }
  }
  puts "Supplies: $open_supplies pins open"

  # Cells and area, taps and macros aside
  set cells 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  puts [format "Cells %d, cell area %.1f um2 (%.1f%% of %.1f um2 of rows), macros %.1f um2" \
    $cells $area [expr {100.0 * $area / $row_area}] $row_area $macro_area]

  # Barred cells: none may have come in through a repair, the clock gates of the wrappers aside
  set barred 0
  foreach inst [$block getInsts] {
    if {[string match *.u_icg [$inst getName]]} continue
    set name [[$inst getMaster] getName]
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        incr barred
        break
      }
    }
  }
  if {$barred} { lappend failures "$barred cells of barred masters" }
  puts "Barred cells: $barred"

  # Export the layout for the early sign-off run and the netlist for the scan and reset checks
  set taps [lsort -unique [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    [$inst getMaster] getName
  }]]
  write_def $::env(EXPORT).def
  write_verilog -remove_cells $taps $::env(EXPORT).v
  puts "Wrote $::env(EXPORT).def and $::env(EXPORT).v"
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  exit 1
}
puts "Report on $stage in mode $mode: all checks pass"
