# Cells by unit

source [file join [file dirname [info script]] report_inputs.tcl]
source flow/common/spare_cells.tcl

# Read the layout
# A DEF needs the kit's LEFs, and the lane abstract where the top holds lanes.
set layout [input_file REPORT_CELLS_LAYOUT "layout"]
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  source [file join [file dirname [info script]] report_layout.tcl]
  if {[info exists ::env(REPORT_LANE_LEF)] && [file isfile $::env(REPORT_LANE_LEF)]} {
    read_lef $::env(REPORT_LANE_LEF)
  }
  read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$layout holds no design" }

# Name the cells that the flow adds
set added_kinds {
  clkbuf*      {clock tree}
  clkload*     {clock tree}
  hold*        {hold buffers}
  reset_hold*  {hold buffers}
  input*       {port buffers}
  output*      {port buffers}
  rebuffer*    {timing repair}
  split*       {timing repair}
  remap*       {remapped cells}
  load_slew*   {timing repair}
  max_length*  {timing repair}
  max_cap*     {timing repair}
  wire*        {timing repair}
}

# Sort every instance by kind, and logic by the unit in its name
# Spare cells are no logic until an ECO uses them, and are counted apart.
set counts [dict create]
set unnamed {}
set logic 0
set physical 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    dict incr counts "block [$master getName]"
    continue
  }
  if {[is_spare_cell $name]} {
    incr spares
    continue
  }
  switch -glob -- [$master getType] {
    CORE_WELLTAP { dict incr counts "physical tap"; incr physical; continue }
    CORE_SPACER {
      if {[string match -nocase *DECAP* [$master getName]]} {
        dict incr counts "physical decap"
      } else {
        dict incr counts "physical fill"
      }
      incr physical
      continue
    }
    CORE_ENDCAP* - CORE_ANTENNACELL - COVER* - RING - PAD* - ENDCAP* {
      dict incr counts "physical other"
      incr physical
      continue
    }
  }
  incr logic
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    dict incr counts "named $unit"
    continue
  }
  set kind ""
  foreach {pattern label} $added_kinds {
    if {[string match $pattern $name]} { set kind $label; break }
  }
  if {$kind ne ""} {
    dict incr counts "added $kind"
  } elseif {[regexp {^_[0-9]+_$} $name]} {
    lappend unnamed $inst
  } else {
    dict incr counts {named {top level}}
  }
}
if {$logic == 0} {
  puts "FAIL cells by unit: no logic cell in $layout"
  exit 1
}

# Find the units that a cell feeds, or that feed it
# The walk passes through logic and buffers and stops at the registers and fixed cells of a unit,
# at other registers, ports and blocks. Clock nets are left out, because a tree joins every unit
# of its clock.
proc unit_of {inst} {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} [$inst getName] -> unit]} { return $unit }
  if {[[$inst getMaster] isSequential]} { return "top level" }
  return ""
}
proc cone {inst direction} {
  global cone_memo
  set key "$direction [$inst getName]"
  if {[info exists cone_memo($key)]} { return $cone_memo($key) }
  set cone_memo($key) {}
  set units {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    if {$direction eq "out" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
    foreach other [$net getITerms] {
      if {$direction eq "out" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
      set neighbour [$other getInst]
      if {[[$neighbour getMaster] isBlock]} continue
      set unit [unit_of $neighbour]
      if {$unit ne ""} {
        lappend units $unit
      } else {
        lappend units {*}[cone $neighbour $direction]
      }
    }
  }
  set cone_memo($key) [lsort -unique $units]
  return $cone_memo($key)
}

# Give each unnamed cell the one unit that it feeds, else the one unit that feeds it
interp recursionlimit {} 20000
foreach inst $unnamed {
  set units [cone $inst out]
  if {[llength $units] != 1} {
    set sources [cone $inst in]
    if {[llength $units] == 0 || [llength $sources] == 1} { set units $sources }
  }
  switch [llength $units] {
    0 { dict incr counts "cone none" }
    1 { dict incr counts [list cone [lindex $units 0]] }
    default { dict incr counts "cone shared" }
  }
}

# Print the units
set units {}
dict for {key count} $counts {
  lassign $key group unit
  if {$group in {named cone} && [string match u_* $unit]} { lappend units $unit }
}
set units [lsort -unique $units]
proc count {key} {
  global counts
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}
puts [format "Cells by unit in %s (%s)" [$block getName] [file tail $layout]]
puts [format "  %-26s %8s %8s %8s" "unit" "by name" "by cone" "cells"]
set named 0
set coned 0
foreach unit $units {
  set by_name [count "named $unit"]
  set by_cone [count "cone $unit"]
  incr named $by_name
  incr coned $by_cone
  puts [format "  %-26s %8d %8d %8d" $unit $by_name $by_cone [expr {$by_name + $by_cone}]]
}
set top_named [count {named {top level}}]
set top_coned [count {cone {top level}}]
incr named $top_named
incr coned $top_coned
puts [format "  %-26s %8d %8d %8d" "top level" $top_named $top_coned [expr {$top_named + $top_coned}]]
foreach label {shared none} {
  set cells [count "cone $label"]
  puts [format "  %-26s %8s %8d %8d" "logic of [expr {$label eq "shared" ? "several units" : "no unit"}]" "" $cells $cells]
}

# Print the cells that the flow adds
set added 0
foreach label {{clock tree} {hold buffers} {timing repair} {remapped cells} {port buffers}} {
  set cells [count "added $label"]
  incr added $cells
  puts [format "  %-26s %8s %8s %8d" $label "" "" $cells]
}

# Print the blocks and the physical-only cells
dict for {key count} $counts {
  if {[lindex $key 0] eq "block"} {
    puts [format "  %-26s %8s %8s %8d" "block [lindex $key 1]" "" "" $count]
  }
}
foreach label {tap fill decap other} {
  puts [format "  %-26s %8s %8s %8d" "physical only, $label" "" "" [count "physical $label"]]
}

# Print the spare cells by kind
if {$spares} { report_spare_cells }

# Sum up
set unassigned [expr {[count "cone shared"] + [count "cone none"]}]
puts [format "Logic cells %d: %d by name (%.1f%%), %d by cone, %d added or remapped by the flow, %d of no single unit (%.1f%%)" \
  $logic $named [expr {100.0 * $named / $logic}] $coned $added \
  $unassigned [expr {100.0 * $unassigned / $logic}]]
puts [format "Spare cells %d, physical-only cells %d, all cells %d" $spares $physical [expr {$logic + $spares + $physical}]]
