# Lane pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]

# Expand a bus into its bits, lowest first
proc bits {name count} {
  set names {}
  for {set bit 0} {$bit < $count} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

# North edge: the condition bus in bit order, with its clock and reset in the middle
set north [concat [bits cond 32] lclk lrst_n [lrange [bits cond 64] 32 end]]

# South edge, west to east: timebase, register bus, sync, core clock and reset, test, link
set south [concat [bits tb_gray 48] reg_sel reg_we [bits reg_addr 8] [bits reg_wdata 32] \
  reg_ack [bits reg_rdata 32] sync_toggle [bits sync_id 32] sync_pending \
  [bits lane_id 3] test_mode scan_en [bits scan_in 2] [bits scan_out 2] core_rst_n clk_core \
  link_ready link_valid [bits link_bound 48] [bits link_event 128]]

# Collect the M5 tracks that stay clear of the supply straps
set track_pitch 0.048
set track_offset 0.012
set strap_pitch $::env(LANE_STRAP_PITCH)
set strap_offset $::env(LANE_STRAP_OFFSET)
set strap_span [expr {2 * $::env(LANE_STRAP_WIDTH) + $::env(LANE_STRAP_SPACING)}]
set clearance 0.1
set tracks {}
for {set x [expr {$track_offset + $track_pitch * ceil(1.0 / $track_pitch)}]} {$x < $width - 1.0} {set x [expr {$x + $track_pitch}]} {
  set phase [expr {fmod($x - $core_left - $strap_offset + $clearance, $strap_pitch)}]
  if {$phase < 0} { set phase [expr {$phase + $strap_pitch}] }
  if {$phase > $strap_span + 2 * $clearance} { lappend tracks $x }
}

# Spread each edge's pins evenly over those tracks
foreach {edge names y} [list north $north $height south $south 0.0] {
  set count [llength $names]
  if {$count > [llength $tracks]} { error "$count pins do not fit on the $edge edge" }
  for {set index 0} {$index < $count} {incr index} {
    set x [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    place_pin -pin_name [lindex $names $index] -layer M5 -location [list $x $y] \
      -pin_size {0.024 0.192} -force_to_die_boundary
  }
  puts "Lane pins: $count on the $edge edge"
}

# Check that no port was left out
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no place on an edge" }
}
