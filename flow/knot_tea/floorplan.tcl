# Lane and SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] / double($dbu)}]

# Find the lanes and the history SRAMs
set lanes [dict create]
set banks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "tea_lane" && [regexp {u_lane(\d)$} [$inst getName] -> lane]} {
    dict set lanes $lane $inst
    set lane_master $master
  } elseif {[$master getName] eq "fakeram_256x128" && [regexp {bank(\d)_(lo|hi)} [$inst getName] -> bank half]} {
    dict set banks $bank $half $inst
    set ram_master $master
  }
}
if {[dict size $lanes] != 8 || [dict size $banks] != 4} {
  error "floorplan: found [dict size $lanes] lanes and [dict size $banks] SRAM banks, expected 8 and 4"
}

# Lane sizes and the grid they snap to
# Lanes and SRAMs go on the M5 track pitch so that the lanes' pins land on the top's tracks.
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set grid 0.048
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
proc snap {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }

# South band under the lanes
set band_height [expr {$::env(TOP_BAND_ROWS) * $row_height}]

# Lane row
# Lanes 0 to 3 stand from the west edge and lanes 4 to 7 from the east edge, one channel apart.
set lane_step [snap [expr {$lane_width + $::env(TOP_CHANNEL)}] $grid]
set east_lane [snap [expr {$core_width - $lane_width}] $grid]
for {set lane 0} {$lane < 8} {incr lane} {
  if {$lane < 4} {
    set x [expr {$lane * $lane_step}]
  } else {
    set x [expr {$east_lane - (7 - $lane) * $lane_step}]
  }
  set inst [dict get $lanes $lane]
  place_macro -macro_name [$inst getName] -location [list $x $band_height] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Centre region
set centre_west [expr {4 * $lane_step}]
set centre_east [expr {$east_lane - 3 * $lane_step - ($lane_step - $lane_width)}]
set centre_width [expr {$centre_east - $centre_west}]

# SRAM bank columns
# Each bank is two macros back to back, slot 0 in R0 with its pins to the west and slot 1 in MY with
# its pins to the east, so every gap between columns carries the pins of two macros. The columns share
# the lanes' top edge, which leaves the centre's logic a strip under them a little higher than the band.
set column_width [expr {2 * $ram_width}]
set gap [snap [expr {($centre_width - 4 * $column_width) / 5.0}] $grid]
set ram_y [snap [expr {$band_height + $lane_height - $ram_height}] $grid]
for {set bank 0} {$bank < 4} {incr bank} {
  set x [snap [expr {$centre_west + $gap + $bank * ($column_width + $gap)}] $grid]
  set low [dict get $banks $bank lo]
  set high [dict get $banks $bank hi]
  place_macro -macro_name [$low getName] -location [list $x $ram_y] -orientation R0 -exact
  place_macro -macro_name [$high getName] -location [list [expr {$x + $ram_width}] $ram_y] -orientation MY -exact
  $low setPlacementStatus FIRM
  $high setPlacementStatus FIRM
}

puts [format "floorplan: core %.3f um wide, lanes %.3f x %.3f um at y %.3f, channels %.3f um" \
  $core_width $lane_width $lane_height $band_height [expr {$lane_step - $lane_width}]]
puts [format "floorplan: centre %.3f to %.3f um (%.3f wide), SRAM columns %.3f um apart at y %.3f" \
  $centre_west $centre_east $centre_width $gap $ram_y]
