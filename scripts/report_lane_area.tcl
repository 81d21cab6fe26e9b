# Lane utilization and channels

source [file join [file dirname [info script]] report_layout.tcl]
source flow/common/spare_cells.tcl

# Limits
set utilization_target 58.0
set utilization_band 5.0
set channel_limit 10.0

# Measure the routed lane's utilization
# Cells and taps count over the core, fill and decap cells (LEF class CORE SPACER) do not. Spare
# cells are left out and their area is given apart. The floorplan check holds the placed lane to
# the same band.
set misses 0
set lane_def [input_file REPORT_LANE_DEF "lane DEF" "no routed lane yet"]
set block [read_layout $lane_def]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[is_spare_cell [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  switch [$master getType] {
    CORE_SPACER {}
    CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] }
    default { set cell_area [expr {$cell_area + $area}] }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $tap_area) / $core_area}]
set verdict [expr {abs($utilization - $utilization_target) <= $utilization_band ? "pass" : "FAIL"}]
if {$verdict ne "pass"} { incr misses }
puts [format "Lane utilization %.1f%% (cells %.1f um2, taps %.1f um2, core %.1f um2), target %.0f%% within %.0f points: %s" \
  $utilization $cell_area $tap_area $core_area $utilization_target $utilization_band $verdict]
report_spare_cells
puts [format "  spare area %.1f um2, %.1f%% of the core, not counted above" $spare_area [expr {100.0 * $spare_area / $core_area}]]

# Find the lanes and the macros of the top
set lane_lef [input_file REPORT_LANE_LEF "lane abstract" "no lane abstract yet"]
read_lef $lane_lef
set top_def [input_file REPORT_TOP_DEF "top DEF" "no routed top yet"]
set block [read_layout $top_def]
set dbu [$block getDbUnitsPerMicron]
set lanes {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
  if {[[$inst getMaster] getName] eq "tea_lane"} { lappend lanes $entry } else { lappend macros $entry }
}
if {[llength $lanes] < 2} { stop "the top holds [llength $lanes] lanes" }

# Measure each channel between neighbouring lanes
# Two lanes side by side are neighbours unless a macro stands between them, as the SRAM columns
# of the centre do.
puts [format "Channels between lanes (limit %.0f um)" $channel_limit]
set channels 0
set lanes [lsort -integer -index 0 $lanes]
foreach left [lrange $lanes 0 end-1] right [lrange $lanes 1 end] {
  lassign $left -> left_edge left_bottom left_top left_name
  lassign $right right_edge -> right_bottom right_top right_name
  set between 0
  foreach macro $macros {
    if {[lindex $macro 0] >= $left_edge && [lindex $macro 1] <= $right_edge} { set between 1 }
  }
  if {$between} {
    puts "  $left_name to $right_name: the centre, not a channel"
    continue
  }
  incr channels
  set width [expr {double($right_edge - $left_edge) / $dbu}]
  set verdict [expr {$width > 0 && $width <= $channel_limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} { incr misses }
  puts [format "  %s to %s: %.3f um  %s" $left_name $right_name $width $verdict]
}
if {!$channels} { stop "no two lanes stand side by side" }

# Judge
if {$misses} {
  puts "FAIL lane area: $misses figures beyond their limits"
  exit 1
}
puts "PASS lane area"
