# Metal-only ECO routing

# Read the routed top
set flow_dir [file dirname [file normalize [info script]]]
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_BASE_DB)
read_sdc [file rootname $::env(ECO_BASE_DB)].sdc
source [file join $flow_dir wire_rc.tcl]
source [file join $flow_dir route_layers.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start_time [clock seconds]

# Record the pin connections, to find every net that the edit touches
proc pin_nets {block} {
  set connections [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set connections "[$inst getName] [[$iterm getMTerm] getName]" [$net getName]
      }
    }
  }
  return $connections
}

# Edit the connections
global_route -start_incremental
set pins_before [pin_nets $block]
set ::eco_nets {}
source $::env(ECO_EDIT_TCL)
set pins_after [pin_nets $block]

# Collect the touched nets
set touched [dict create]
foreach name $::eco_nets {
  dict set touched $name 1
}
dict for {pin name} $pins_after {
  if {![dict exists $pins_before $pin] || [dict get $pins_before $pin] ne $name} {
    dict set touched $name 1
    if {[dict exists $pins_before $pin]} {
      dict set touched [dict get $pins_before $pin] 1
    }
  }
}
dict for {pin name} $pins_before {
  if {![dict exists $pins_after $pin]} {
    dict set touched $name 1
  }
}
puts "eco_route: the edit lists [llength $::eco_nets] nets, and touches [dict size $touched]"

# Destroy the touched wires
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    error "eco_route: the edit touches the clock net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route the touched nets globally
global_route -end_incremental

# Hold every other net as special wiring
# The router moves wires of neighbouring nets to make way for new ones, and neither dont_touch nor
# the FIXED wire type stops it, but it never moves special wires. Each held net's own wire is kept
# aside, detached, and put back after the route.
set held [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  dict set held [$net getName] $wire
}
puts "eco_route: [dict size $held] nets held"

# Put a held net's own wire back
proc release_net {block held name} {
  set net [$block findNet $name]
  $net destroySWires
  $net clearSpecial
  [dict get $held $name] attach $net
}

# Route in detail
# A pin that the held wires shut in stops the router with no access point (DRT-0073, or DRT-1231
# in other versions), and a new wire can end too near a held one for the router to mend. The held
# nets over that pin's cell or that violation, clocks excepted, are then released for the router to
# move, within a wider margin at each try. Where the log names no cell, the cells of every touched
# pin are taken.
set pin_cells [dict create]
dict for {pin name} $pins_after {
  if {[dict exists $touched $name]} {
    dict set pin_cells [lindex $pin 0] 1
  }
}
set drc_report [file rootname $::env(ECO_OUT_DB)]_drc.rpt
set dbu [$block getDbUnitsPerMicron]
for {set attempt 1} {1} {incr attempt} {
  set route_log ""
  set windows {}
  if {[catch {tee -variable route_log [list detailed_route -output_drc $drc_report -verbose 1]} message]} {
    if {$attempt == 4 || ![regexp {DRT-(0073|1231)} $message]} {
      error "eco_route: the detailed route failed: $message"
    }
    set shut_cells {}
    foreach {line pin} [regexp -all -inline {No access point for (\S+)} $route_log] {
      lappend shut_cells [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
    if {$shut_cells eq ""} {
      set shut_cells [dict keys $pin_cells]
    }
    foreach cell $shut_cells {
      set bounds [[$block findInst $cell] getBBox]
      lappend windows [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    }
    set cause "[llength $shut_cells] cells with pins shut in"
  } else {
    # Take the violations that the route left between new wires and held ones in the same way
    drt::check_drc -output_file $drc_report
    set report [open $drc_report]
    set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $report]]
    close $report
    if {![llength $boxes] || $attempt == 4} {
      break
    }
    foreach {match x_low y_low x_high y_high} $boxes {
      lappend windows [lmap value [list $x_low $y_low $x_high $y_high] { expr {round($value * $dbu)} }]
    }
    set cause "[llength $windows] route violations"
  }
  set margin [expr {$attempt * $dbu}]
  set windows [lmap window $windows {
    lassign $window x_low y_low x_high y_high
    list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]
  }]
  set released 0
  foreach name [dict keys $held] {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    set over 0
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] ni {M1 M2 M3}} {
          continue
        }
        foreach window $windows {
          lassign $window x_low y_low x_high y_high
          if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
            set over 1
          }
        }
      }
    }
    if {$over} {
      release_net $block $held $name
      dict unset held $name
      incr released
    }
  }
  puts "eco_route: $cause, $released held nets released for try [expr {$attempt + 1}]"
}

# Put the held wires back
foreach name [dict keys $held] {
  release_net $block $held $name
}

# Check the result
# The kit's technology file has no antenna rules, so no antenna repair follows the route.
drt::check_drc -output_file $drc_report
set report [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco_route: $violations route violations, [expr {[clock seconds] - $start_time}] s"
if {$violations != 0 || ![design_is_routed]} {
  error "eco_route: the routed ECO is not clean"
}

# Save the ECO database
write_db $::env(ECO_OUT_DB)
