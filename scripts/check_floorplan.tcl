# Floorplan and scan check

# Floorplan targets of the specification, by design
set targets {
  tea_lane {
    utilization 58
    utilization_band 5
    aspect 7
    pin_layer M5
    north {cond* lclk lrst_n}
    ordered {cond}
    chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
    first_stages {*.stage?0?* *.first$*}
  }
}

source flow/common/spare_cells.tcl
set design $::env(DESIGN_NAME)
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

if {![dict exists $targets $design]} {
  puts "FAIL  targets: the check has no floorplan targets for $design"
  exit 1
}
set target [dict get $targets $design]

# Read the layout
puts "Reading $::env(CHECK_DEF)"
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [split [string trim [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]]] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Take the top routing layer from the locked limits
set limits [open signoff/$design.limits.toml]
set top_layer ""
regexp -line {^top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
verdict limits [expr {$top_layer ne ""}] "top routing layer $top_layer from signoff/$design.limits.toml"
set top_level [expr {$top_layer eq "" ? 0 : [[$tech findLayer $top_layer] getRoutingLevel]}]

# Utilization of cells and taps over the core, spare cells apart
puts "Checking utilization"
set area 0.0
set spare_area 0.0
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[is_spare_cell [$inst getName]]} {
    set spare_area [expr {$spare_area + $cell_area}]
  } else {
    set area [expr {$area + $cell_area}]
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set goal [dict get $target utilization]
set band [dict get $target utilization_band]
verdict utilization [expr {abs($utilization - $goal) <= $band}] \
  [format "%.1f%% of the core, target %d%% within %d points" $utilization $goal $band]
report_spare_cells
puts [format "  spare cells %.1f%% of the core, not counted above" [expr {100.0 * $spare_area / ([$core dx] * double([$core dy]))}]]
verdict utilization_setting [expr {[info exists ::env(LANE_UTILIZATION)] && $::env(LANE_UTILIZATION) == $goal}] \
  "the flow sizes the outline for [expr {[info exists ::env(LANE_UTILIZATION)] ? $::env(LANE_UTILIZATION) : "no"}]%"

# Aspect ratio of the strip, which a lane's outline decides
puts "Checking the aspect ratio"
source flow/common/strip.tcl
set strip_width [expr {[$die dx] / double($dbu)}]
set strip_height [expr {[$die dy] / double($dbu)}]
if {$design eq "tea_lane"} {
  lassign [strip_size $strip_width $strip_height [strip_sram_width]] strip_width strip_height
}
set aspect [expr {$strip_width / $strip_height}]
set goal [dict get $target aspect]
verdict aspect [expr {abs($aspect / $goal - 1.0) <= 0.01}] \
  [format "strip %.3f x %.3f um, %.3f:1, target %g:1 within 1%%" $strip_width $strip_height $aspect $goal]

# Keep-outs: cells and rows stay inside the core, clear of the pin edges
puts "Checking keep-outs"
verdict keep_out [expr {![llength $outside]}] "[llength $outside] cells outside the core [lrange $outside 0 4]"
set stray_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    incr stray_rows
  }
}
verdict rows [expr {!$stray_rows}] "$stray_rows rows reach outside the core"

# Macros are never turned by 90 degrees
puts "Checking macros"
set turned {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  if {[$inst getOrient] ni {R0 MY MX R180}} { lappend turned "[$inst getName] [$inst getOrient]" }
}
verdict macro_orientation [expr {![llength $turned]}] "$macros macros, turned: [join $turned {, }]"

# Pin sides, layers and bit order
puts "Checking pins"
set wrong_side {}
set wrong_layer {}
set unplaced {}
set positions {}
set north_patterns [dict get $target north]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend unplaced $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set north 0
  foreach pattern $north_patterns { if {[string match $pattern $name]} { set north 1 } }
  set edge_y [expr {$north ? [$die yMax] : [$die yMin]}]
  if {[$box yMin] > $edge_y || [$box yMax] < $edge_y} { lappend wrong_side $name }
  if {$layer ne [dict get $target pin_layer]} { lappend wrong_layer "$name $layer" }
  dict set positions $name [expr {([$box xMin] + [$box xMax]) / 2}]
}
verdict pins_placed [expr {![llength $unplaced]}] "[llength $unplaced] ports without a pin [lrange $unplaced 0 4]"
verdict pin_sides [expr {![llength $wrong_side]}] "[llength $wrong_side] pins on the wrong edge [lrange $wrong_side 0 4]"
verdict pin_layer [expr {![llength $wrong_layer]}] "[llength $wrong_layer] pins off [dict get $target pin_layer] [lrange $wrong_layer 0 4]"
foreach bus [dict get $target ordered] {
  set last -1
  set out_of_order 0
  for {set bit 0} {[dict exists $positions "$bus\[$bit\]"]} {incr bit} {
    set x [dict get $positions "$bus\[$bit\]"]
    if {$x <= $last} { incr out_of_order }
    set last $x
  }
  verdict bit_order_$bus [expr {$bit > 0 && !$out_of_order}] "$bit bits west to east, $out_of_order out of order"
}

# Routing layers of the flow and of the layout
puts "Checking routing layers"
set max_layer $::env(MAX_ROUTING_LAYER)
verdict routing_setting [expr {[[$tech findLayer $max_layer] getRoutingLevel] <= $top_level}] \
  "the flow routes up to $max_layer, the limit is $top_layer"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName] }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName] }
    }
  }
}
set high [lsort -unique $high]
verdict layers [expr {![llength $high]}] "[llength $high] nets with wires above $top_layer [lrange $high 0 4]"

# Scan chains from each scan input to its scan output
puts "Checking scan chains"
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}
proc repeater_output {iterm} {
  set inputs 0
  set outputs {}
  foreach term [[$iterm getInst] getITerms] {
    if {[$term isInputSignal]} { incr inputs }
    if {[$term isOutputSignal]} { lappend outputs $term }
  }
  if {$inputs == 1 && [llength $outputs] == 1} { return [lindex $outputs 0] }
  return ""
}

# Follow a net through buffers and inverters to the scan inputs and ports that it reaches
# Every net passed is noted, for the spare register check below.
set chain_nets {}
proc scan_successors {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    dict set ::chain_nets [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    foreach iterm [loads $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[set output [repeater_output $iterm]] ne "" && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} { incr scan_flops }
}
set chained 0
foreach chain [dict get $target chains] {
  lassign $chain scan_in scan_out
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set last ""
  set broken ""
  set done 0
  while {!$done} {
    set next [scan_successors $net]
    set flops {}
    set ports {}
    foreach term $next {
      if {[string match *dbBTerm* $term]} {
        if {[string match scan_out* [$term getName]]} { lappend ports [$term getName] }
      } else {
        lappend flops $term
      }
    }
    if {[llength $flops] == 1 && ![llength $ports] && $length <= $scan_flops} {
      set last [[lindex $flops 0] getInst]
      set net [[$last findITerm QN] getNet]
      incr length
    } else {
      set done 1
      if {$ports ne [list $scan_out] || [llength $flops]} { set broken "[$net getName] reaches [llength $flops] scan inputs and ports {$ports}" }
    }
  }
  set first_stage 0
  if {$last ne ""} {
    foreach pattern [dict get $target first_stages] {
      if {[string match $pattern [string map {\\ ""} [$last getName]]]} { set first_stage 1 }
    }
  }
  verdict chain_$scan_in [expr {$broken eq "" && $length > 0}] "$length flops to $scan_out[expr {$broken eq "" ? "" : ", broken: $broken"}]"
  verdict chain_end_$scan_out [expr {$last ne "" && !$first_stage}] \
    "ends at [expr {$last eq "" ? "nothing" : [$last getName]}]"
  incr chained $length
}
verdict chains [expr {$chained == $scan_flops && $scan_flops > 0}] "$chained of $scan_flops scan flops on the chains"

# Spare registers stay off the chains
set spare_flops 0
set chained_spares {}
foreach inst [$block getInsts] {
  if {![is_spare_cell [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  incr spare_flops
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $chain_nets [$net getName]]} { lappend chained_spares [$inst getName] }
  }
}
set chained_spares [lsort -unique $chained_spares]
verdict spare_flops [expr {![llength $chained_spares]}] \
  "[llength $chained_spares] of $spare_flops spare registers on a chain [lrange $chained_spares 0 4]"

# The scan enable reaches every scan flop and every clock gate's test enable through a buffer tree
set enable_net [[$block findBTerm scan_en] getNet]
set port_loads [llength [loads $enable_net]]
set reached 0
set gates_reached 0
set frontier [list $enable_net]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [loads $net] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        incr gates_reached
      } else {
        incr reached
      }
    } else {
      set output [repeater_output $iterm]
      if {$output ne ""} { lappend frontier [$output getNet] }
    }
  }
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { incr gates }
}
verdict scan_enable [expr {$reached == $scan_flops}] "reaches $reached of $scan_flops scan flops"
verdict scan_enable_gates [expr {$gates_reached == $gates}] "reaches the test enables of $gates_reached of $gates clock gates"
verdict scan_enable_buffered [expr {$port_loads <= 16}] "the port drives $port_loads loads"

if {$failures} {
  puts "Floorplan check of $design: $failures failed"
  exit 1
}
puts "Floorplan check of $design: all passed"
