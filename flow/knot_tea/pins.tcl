# Top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set north [expr {[$die yMax] / double($dbu) - 0.096}]
set south [expr {[$die yMin] / double($dbu) + 0.096}]
set grid 0.048

# Put a port on an edge at x, on M5
proc put_pin {port x y} {
  place_pin -pin_name $port -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
}

# Give the x of a lane pin, in die coordinates
proc lane_pin_x {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Lane pins
# Every lane port stands on the track of the lane pin that it feeds: cond, lclk and lrst_n straight above
# the lane on the north edge, and the lane's two scan chains straight below it on the south edge.
set lane_west_edges {}
set lane_east_edges {}
for {set lane 0} {$lane < 8} {incr lane} {
  set inst [$block findInst u_lane$lane]
  for {set bit 0} {$bit < 64} {incr bit} {
    put_pin "cond$lane\[$bit\]" [lane_pin_x $inst "cond\[$bit\]"] $north
  }
  put_pin lclk$lane [lane_pin_x $inst lclk] $north
  put_pin lrst${lane}_n [lane_pin_x $inst lrst_n] $north
  foreach chain {0 1} {
    set bit [expr {2 * $lane + $chain}]
    put_pin "scan_in\[$bit\]" [lane_pin_x $inst "scan_in\[$chain\]"] $south
    put_pin "scan_out\[$bit\]" [lane_pin_x $inst "scan_out\[$chain\]"] $south
  }
  set box [$inst getBBox]
  lappend lane_west_edges [expr {[$box xMin] / double($dbu)}]
  lappend lane_east_edges [expr {[$box xMax] / double($dbu)}]
}

# Centre pins
# clk_core stands in the middle of the centre with the triggers beside it. The register port and the
# lower trace half spread to the west of it, and the upper trace half and the test pins to the east.
proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}
set channel [expr {[lindex $lane_west_edges 1] - [lindex $lane_east_edges 0]}]
set centre_west [expr {[lindex $lane_east_edges 3] + $channel}]
set centre_east [expr {[lindex $lane_west_edges 4] - $channel}]
set middle [expr {floor(($centre_west + $centre_east) / 2.0 / $grid) * $grid + 0.012}]

set west_pins [concat [bits trace_tdata 0 127] cfg_req cfg_we [bits cfg_addr 0 15] [bits cfg_wdata 0 31] \
  core_rst_n [bits trig 0 3]]
set east_pins [concat [bits trig 4 7] qtr_phase cfg_ack [bits cfg_rdata 0 31] test_mode scan_en \
  [bits scan_in 16 18] [bits scan_out 16 18] trace_tvalid trace_tlast trace_tready [bits trace_tdata 128 255]]
set count [expr {max([llength $west_pins], [llength $east_pins]) + 1}]
set pitch [expr {floor(($centre_east - $centre_west) / 2.0 / $count / $grid) * $grid}]

put_pin clk_core $middle $south
set step 1
foreach port [lreverse $west_pins] {
  put_pin $port [expr {$middle - $step * $pitch}] $south
  incr step
}
set step 1
foreach port $east_pins {
  put_pin $port [expr {$middle + $step * $pitch}] $south
  incr step
}

# Check that every port is placed
set unplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports left unplaced: [lrange $unplaced 0 9]"
}
puts [format "pins: %d ports placed, centre pitch %.3f um around clk_core at x %.3f" $ports $pitch $middle]
