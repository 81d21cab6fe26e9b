# Spare cells

# One group: gates for an inverted or added term, a multiplexer (AOI22 and an inverter), a buffer for
# slew, a delay cell for hold, a register, and the two tie cells. Gates are RVT, as most of the logic
# they would join has slack to spare. The AND2 and OR2 are LVT, because a fix puts them into an
# existing path right ahead of a register, where one fast stage keeps most of the path's slack, and the
# register is LVT like every other register.
set spare_group {
  inv_0 INVx2_ASAP7_75t_R
  inv_1 INVx2_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0 NOR2x1_ASAP7_75t_R
  nand3_0 NAND3x1_ASAP7_75t_R
  nor3_0 NOR3x1_ASAP7_75t_R
  and2_0 AND2x2_ASAP7_75t_L
  or2_0 OR2x2_ASAP7_75t_L
  aoi22_0 AOI22x1_ASAP7_75t_R
  buf_0 BUFx4f_ASAP7_75t_R
  delay_0 HB2xp67_ASAP7_75t_R
  flop_0 DFFHQNx1_ASAP7_75t_L
  tielo_0 TIELOx1_ASAP7_75t_R
  tiehi_0 TIEHIx1_ASAP7_75t_R
}

# Count the spare cells by kind
# The kind is the member's name without its index, so a resized spare still counts, and its master
# is printed beside it.
proc report_spare_cells {} {
  set block [ord::get_db_block]
  set kinds {}
  set placed 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} continue
    dict incr kinds "$kind [[$inst getMaster] getName]"
    if {[$inst getPlacementStatus] eq "FIRM"} { incr placed }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $kinds]]
  puts "Spare cells: $total, $placed fixed"
  foreach key [lsort [dict keys $kinds]] {
    puts [format "  spare %-6s %-22s %4d" {*}$key [dict get $kinds $key]]
  }
  return $total
}

# Tell a spare cell from logic
proc is_spare_cell {name} {
  return [string match spare_* $name]
}

# Drop the spare cells' pins from check_setup's lists
# A spare register's clock and data inputs are tied low until an ECO uses it, so the timer lists them
# as unclocked and unconstrained. Those items are dropped, and a warning whose items were all spare
# pins goes with them.
proc drop_spare_pins {lines} {
  set kept {}
  set header ""
  set items {}
  set dropped 0
  foreach line [concat $lines [list "Warning: end"]] {
    if {[string match "Warning:*" $line]} {
      if {$header ne "" && ([llength $items] || !$dropped)} { lappend kept $header {*}$items }
      set header $line
      set items {}
      set dropped 0
    } elseif {[regexp {^\s*spare_[0-9]+_[a-z0-9]+_[0-9]+/} $line]} {
      incr dropped
    } elseif {$header eq ""} {
      lappend kept $line
    } else {
      lappend items $line
    }
  }
  return $kept
}
