# Top stage report and checks

set mode $::env(MODE)
set stage $::env(STAGE)
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
set built [expr {[string index $stage 0] >= 4}]
set failures {}
puts "Report on $stage in mode $mode at the $corner corner"

# Load the design at one corner with this mode's constraints
foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty $library }
read_db $::env(RESULTS_DIR)/$stage.odb
if {$built} { set ::clock_tree_built 1 }
with_output_to_variable sdc_messages { read_sdc [file dirname $::env(SDC_FILE)]/knot_tea.$mode.sdc }
source $::env(LAYER_PARASITICS_FILE)
if {$built} { set_propagated_clock [all_clocks] }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time on placement estimates, global routes or extracted wires
# Routed stages are extracted once, by the first session, and the other sessions read that file.
if {[string index $stage 0] <= 4} {
  estimate_parasitics -placement
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  set spef $::env(RESULTS_DIR)/${stage}_report.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/$stage.odb]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  read_spef $spef
}

# Check that every constraint matched something
# The note on the lanes' tied lane_id pins (STA-3793) comes with the first timing after the read.
set unmatched [regexp -all -inline -line {^.*WARNING STA-(?!3793).*$} $sdc_messages]
foreach line $unmatched { puts "  $line" }
if {[llength $unmatched]} { lappend failures "[llength $unmatched] constraint warnings" }
puts "Constraints: [llength $unmatched] warnings"

# Check that nothing is left unconstrained
# Once its input delay names a reference pin, an input that drives nothing (cfg_addr[1:0] of the
# word-aligned register port) is listed as an unconstrained endpoint, so such inputs are left out.
with_output_to_variable setup_messages { check_setup -verbose }
set unloaded {}
foreach port [all_inputs] {
  set net [[$block findBTerm [get_name $port]] getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} { lappend unloaded [get_name $port] }
}
set setup_lines [lmap line [split [string trim $setup_messages] "\n"] {
  if {[string trim $line] eq "" || [string trim $line] in $unloaded} continue
  set line
}]
if {[llength $unloaded]} {
  set setup_lines [lsearch -all -inline -not -regexp $setup_lines {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$}]
}
source [file join [file dirname [info script]] .. common spare_cells.tcl]
set setup_lines [drop_spare_pins $setup_lines]
foreach line [lrange $setup_lines 0 20] { puts "  $line" }
if {[llength $setup_lines]} { lappend failures "check_setup reports [lindex $setup_lines 0]" }
puts "check_setup: [llength $setup_lines] lines"

# Setup and hold by clock
puts "Slack by clock"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst {max 1e30 min 1e30}
  set total {max 0.0 min 0.0}
  foreach pin [all_registers -clock $name -data_pins] {
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      if {$slack eq "INF" || $slack > 1e20} continue
      dict set worst $side [expr {min([dict get $worst $side], $slack)}]
      if {$slack < 0} { dict set total $side [expr {[dict get $total $side] + $slack}] }
    }
  }
  if {[dict get $worst max] > 1e20 && [dict get $worst min] > 1e20} continue
  puts [format "  %-9s period %7.1f ps  setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f" $name \
    [get_property $clock period] [dict get $worst max] [dict get $total max] [dict get $worst min] [dict get $total min]]
}
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 1 -fields {fanout cap slew}
with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
puts "Electrical: [llength [regexp -all -inline -line {VIOLATED} $electrical]] violations"
puts $electrical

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
      if {[[$inst getMaster] isBlock]} continue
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

# Give the clock arrival at a pin on this corner's own side, late at SS and early at FF
proc arrival {pin} {
  set side [expr {$::corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
  get_property $pin $side
}

if {$built} {
  # Report each clock's arrival at the registers of this level
  puts "Clock arrival ([expr {$corner eq "fast" ? "early" : "late"}], top registers, macros and gates aside)"
  set macro_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] { if {[$master isBlock]} { lappend macro_masters [$master getName] } }
  }
  set arrivals {}
  set owner {}
  set cells {}
  foreach clock {clk_core clk_half clk_qtr} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_property $pin instance]
      set name [string map {\\ ""} [get_full_name $cell]]
      if {[get_property $cell ref_name] in $macro_masters || [string match *u_icg $name]} continue
      dict set pins $name [arrival $pin]
      dict set cells $name $cell
    }
    dict set arrivals $clock $pins
  }
  # A divided register is reached by clk_core through its gate too, so it belongs to its divided clock.
  foreach divided {clk_half clk_qtr} {
    foreach cell [dict keys [dict get $arrivals $divided]] { dict unset arrivals clk_core $cell }
  }
  foreach clock {clk_core clk_half clk_qtr} {
    set values [dict values [dict get $arrivals $clock]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $mean
    puts [format "  %-9s %5d registers  %.1f to %.1f ps, mean %.1f, skew %.1f" $clock [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    foreach cell [dict keys [dict get $arrivals $clock]] { dict set owner $cell $clock }
  }
  set lane_pins {}
  foreach lane {0 1 2 3 4 5 6 7} {
    lappend lane_pins [format %.1f [arrival [get_pins u_lane$lane/clk_core]]]
  }
  puts "  lane clk_core pins: $lane_pins"
  set lclk_pins {}
  foreach lane {0 1 2 3 4 5 6 7} {
    lappend lclk_pins [format %.1f [arrival [get_pins u_lane$lane/lclk]]]
  }
  puts "  lane lclk pins: $lclk_pins"
  set ram_pins {}
  foreach pin [get_pins *.u_ram/clk] { lappend ram_pins [format %.1f [arrival $pin]] }
  puts "  SRAM clock pins: $ram_pins"

  # Report how far port registers lie from their clock's mean
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] in {test_mode scan_en}} continue
    lappend data_inputs $port
  }
  set port_cells [concat [port_registers $data_inputs in] [port_registers [all_outputs] out]]
  puts "Port registers (bar: 5% of the period or 30 ps)"
  foreach clock {clk_core clk_half clk_qtr} {
    set bar [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
    set worst 0.0
    set worst_name ""
    set count 0
    set over 0
    dict for {cell time} [dict get $arrivals $clock] {
      if {$cell ni $port_cells} continue
      incr count
      set offset [expr {abs($time - [dict get $means $clock])}]
      if {$offset > $bar} { incr over }
      if {$offset > $worst} {
        set worst $offset
        set worst_name $cell
      }
    }
    puts [format "  %-9s %4d port registers  worst offset %.1f ps at %s  over %.0f ps: %d" $clock $count $worst $worst_name $bar $over]
  }

  # Report the arrival spread of every register pair between clk_core and a divided clock
  # Pairs are found from the divided registers' data inputs backwards and their outputs forwards,
  # scan inputs aside, and the SRAMs count as registers of clk_half.
  puts "Crossing spread (register pairs between clk_core and a divided clock, limit 100 ps)"
  foreach pin [get_pins *.u_ram/clk] {
    set cell [get_property $pin instance]
    set name [string map {\\ ""} [get_full_name $cell]]
    dict set arrivals clk_half $name [arrival $pin]
    dict set owner $name clk_half
    dict set cells $name $cell
  }
  foreach divided {clk_half clk_qtr} {
    set pairs 0
    set over 0
    set worst 0.0
    set worst_pair ""
    dict for {cell time} [dict get $arrivals $divided] {
      set object [dict get $cells $cell]
      set data {}
      foreach pin [get_pins -of_objects $object -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni {SI SE CLK clk}} { lappend data $pin }
      }
      set outputs [get_pins -of_objects $object -filter "direction == output"]
      set partners {}
      if {[llength $data]} {
        foreach start [get_fanin -to $data -startpoints_only -only_cells -flat] {
          lappend partners [string map {\\ ""} [get_full_name $start]]
        }
      }
      if {[llength $outputs]} {
        foreach end [get_fanout -from $outputs -endpoints_only -only_cells -flat] {
          lappend partners [string map {\\ ""} [get_full_name $end]]
        }
      }
      foreach partner [lsort -unique $partners] {
        if {![dict exists $owner $partner] || [dict get $owner $partner] ne "clk_core"} continue
        incr pairs
        set spread [expr {abs($time - [dict get $arrivals clk_core $partner])}]
        if {$spread > 100.0} { incr over }
        if {$spread > $worst} {
          set worst $spread
          set worst_pair "$partner and $cell"
        }
      }
    }
    puts [format "  clk_core and %-9s %5d pairs  worst %.1f ps (%s)  over 100 ps: %d" $divided $pairs $worst $worst_pair $over]
  }
}

if {$mode eq "func" && $corner eq "slow"} {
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
  set high_wires 0
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $allowed} {
        incr high_wires
        break
      }
    }
  }
  if {$high_wires} { lappend failures "$high_wires signal nets are routed above $top_layer" }
  puts "Routing: up to $::env(MAX_ROUTING_LAYER), limit $top_layer, $high_wires nets above it"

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

  # Cells and area, fill, taps, macros and spare cells aside
  set cells 0
  set area 0.0
  set macro_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} && ![is_spare_cell [$inst getName]]} {
      incr cells
      set area [expr {$area + $size}]
      if {[string match *_SL [$master getName]]} { incr slvt }
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  puts [format "Cells %d, cell area %.1f um2 (%.1f%% of %.1f um2 of rows), macros %.1f um2, SLVT %.1f%% of cells" \
    $cells $area [expr {100.0 * $area / $row_area}] $row_area $macro_area [expr {100.0 * $slvt / $cells}]]
  report_spare_cells

  # Barred cells: none may have come in through a repair, the clock gates of the wrappers, the freed hold
  # buffers and fill aside
  set barred 0
  foreach inst [$block getInsts] {
    if {[string match *.u_icg [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [[$inst getMaster] getName]
    if {$name in $::env(HOLD_BUFFER_CELLS)} continue
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        incr barred
        break
      }
    }
  }
  if {$barred} { lappend failures "$barred cells of barred masters" }
  puts "Barred cells: $barred"

  # Export the layout for sign-off and the netlist for the scan and reset checks
  if {[info exists ::env(EXPORT)]} {
    set physical [lsort -unique [lmap inst [$block getInsts] {
      if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} continue
      [$inst getMaster] getName
    }]]
    write_def $::env(EXPORT).def
    write_verilog -remove_cells $physical $::env(EXPORT).v
    puts "Wrote $::env(EXPORT).def and $::env(EXPORT).v"
  }
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  exit 1
}
puts "Report on $stage in mode $mode at the $corner corner: all checks pass"
