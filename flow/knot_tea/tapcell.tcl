# Rows and tap cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the lane row and the centre between its halves
set west_edges {}
set east_edges {}
set lane_bottom [[$block getDieArea] yMax]
set lane_top 0
for {set lane 0} {$lane < 8} {incr lane} {
  set box [[$block findInst u_lane$lane] getBBox]
  lappend west_edges [$box xMin]
  lappend east_edges [$box xMax]
  set lane_bottom [expr {min($lane_bottom, [$box yMin])}]
  set lane_top [expr {max($lane_top, [$box yMax])}]
}
set channel [expr {[lindex $west_edges 1] - [lindex $east_edges 0]}]
set centre_west [expr {[lindex $east_edges 3] + $channel}]
set centre_east [expr {[lindex $west_edges 4] - $channel}]

# Trim the rows
# Rows run the full width in the band under the lanes and in the strip above them, which holds the
# north ports' buffers. Beside the lanes they stay only inside the centre. The channels between lanes
# and beside the centre keep no rows, because rows that short get no tap cells.
set kept 0
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $lane_bottom || [$box yMin] >= $lane_top} {
    incr kept
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin [$row getOrigin]
  set first [expr {int(ceil(double($centre_west - [$box xMin]) / $site_width))}]
  set last [expr {int(floor(double($centre_east - [$box xMin]) / $site_width))}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {[$box xMin] + $first * $site_width}] [lindex $origin 1] \
    $orient $direction [expr {$last - $first}] $site_width
  incr trimmed
}
puts "tapcell: $kept rows kept whole in the band and the north strip, $trimmed rows cut to the centre"

# Insert tap and end cap cells
# Above and below a macro the halo is one row, which keeps the detailed placer from taking a row that
# touches a macro for part of it. Beside the SRAMs it leaves room for their M4 pins.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
