# Lane outline

# Bar the flow's excluded cells, which the floorplan stage does not set before its repair
set_dont_use $::env(DONT_USE_CELLS)

# Sum the cell area, counting every flop as its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Area of one spare group, which the outline counts like logic
source [file join [file dirname [info script]] .. common spare_cells.tcl]
set spare_area 0.0
foreach {member name} $spare_group {
  set master [$db findMaster $name]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Size the core for the target utilization with taps at both row ends and every 25 um, and one
# spare group on each point of the spare grid
set row 0.27
set margin_y [expr {4 * $row}]
set margin_x 0.54
set grid 0.432
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set utilization [expr {$::env(LANE_UTILIZATION) / 100.0}]

# Choose the height, in whole rows, whose strip comes nearest the specified aspect ratio
source [file join [file dirname [info script]] .. common strip.tcl]
set ram_width [strip_sram_width]
set best_error ""
for {set rows 280} {$rows <= 420} {incr rows} {
  set height [expr {$rows * $row}]
  set core_height [expr {$height - 2 * $margin_y}]
  set core_rows [expr {round($core_height / $row)}]
  set core_width [expr {$cell_area / $utilization / $core_height}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set taps [expr {$core_rows * (2 + int($core_width / 25.0))}]
    set groups [expr {round($core_width / $::env(SPARE_PITCH_X)) * round($core_height / $::env(SPARE_PITCH_Y))}]
    set core_width [expr {($cell_area + $taps * $tap_area + $groups * $spare_area) / $utilization / $core_height}]
  }
  set width [expr {$grid * ceil(($core_width + 2 * $margin_x) / $grid)}]
  lassign [strip_size $width $height $ram_width] strip_width strip_height
  set error [expr {abs($strip_width / $strip_height - $::env(STRIP_ASPECT))}]
  if {$best_error eq "" || $error < $best_error} {
    set best_error $error
    set best [list $height $width $taps $groups $strip_width $strip_height]
  }
}
lassign $best height width taps groups strip_width strip_height
puts [format "Lane outline: strip %.3f x %.3f um, aspect %.3f" $strip_width $strip_height \
  [expr {$strip_width / $strip_height}]]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
puts [format "Lane outline: %.1f um2 of cells with scan flops, %d taps, %d spare groups of %.2f um2, die %.3f x %.2f um at %s%%" \
  $cell_area $taps $groups $spare_area $width $height $::env(LANE_UTILIZATION)]
