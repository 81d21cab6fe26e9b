# ID revision 4: netlist edit from spare cells

# The ID register reads 0x4B540004. Bits 0 and 1 of the constant fall and bit 2 rises, so the three
# registers that sample the local read data (u_bridge.local_sample[2:0]) take a new term on their D
# inputs. They hold their value while step[0] is low, and the patched RTL changes what they take when
# it is high and word address 0 is read, whatever bus_we is. The term is therefore
#
#   id_read    = step[0] & (bus_addr[15:2] == 0)
#   sample[0] <= old D & !id_read
#   sample[1] <= old D & !id_read
#   sample[2] <= old D | id_read
#
# It is built from the scan flops' QN outputs (every one high for id_read but step[0]'s, which is
# low), so no inverter sits in front of the decode: five NAND3 (bus_addr[15] twice, for the fifteenth
# input) and two NOR3, and a NAND2 and an inverter for both polarities of id_read. Each old D input
# comes through the read multiplexer and passes one gate more: an AND2 with !id_read for bits 0 and 1
# and an OR2 with id_read for bit 2. The address has two core periods to the sample (a multicycle
# path), and the sample took 135 ps or more of setup slack at the grade in the base.

set block [ord::get_db_block]
set ::eco_nets {}

# Find a register by its RTL name
proc register_pin {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no register $name" }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} { error "eco: $name/$pin is not connected" }
  return $iterm
}

# Note a net whose pins change, for the routing round
proc touch {net} {
  if {[lsearch -exact $::eco_nets [$net getName]] < 0} { lappend ::eco_nets [$net getName] }
}

# Take the free spare of a kind nearest a point, and free its inputs from the group's tie net
# A spare is free while its output is open.
proc take_spare {kind x y} {
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "spare_*_${kind}_*" [$inst getName]]} continue
    if {[[$inst findITerm Y] getNet] ne "NULL"} continue
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "eco: no free spare $kind" }
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    touch $tie
  }
  puts [format "eco: %s at (%.2f, %.2f) um" [$best getName] [expr {[lindex [$best getLocation] 0] / 1000.0}] \
    [expr {[lindex [$best getLocation] 1] / 1000.0}]]
  return $best
}

# Find the mean place of the cells that drive some nets
proc driver_centre {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Connect a taken spare's inputs and drive a new net from its output
# A spare is taken nearest the drivers of its inputs unless a place is given, so that the new wires
# on the existing nets stay short and load their drivers little.
proc build_gate {kind name inputs {place {}}} {
  if {![llength $place]} {
    set place [driver_centre $inputs]
  }
  set inst [take_spare $kind {*}$place]
  foreach pin {A B C} net $inputs {
    if {$net eq ""} continue
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set output [odb::dbNet_create [ord::get_db_block] $name]
  [$inst findITerm Y] connect $output
  touch $output
  $inst setDoNotTouch 1
  return $output
}

# Find the read sample registers
set sample0 [register_pin {u_bridge.local_sample[0]$_DFFE_PP_} D]
set sample1 [register_pin {u_bridge.local_sample[1]$_DFFE_PP_} D]
set sample2 [register_pin {u_bridge.local_sample[2]$_DFFE_PP_} D]

# Decode a read of word address 0 from the request registers' inverted outputs
set high {}
for {set bit 2} {$bit <= 15} {incr bit} {
  lappend high [[register_pin "u_bridge.bus_addr\[$bit\]\$_DFFE_PP_" QN] getNet]
}
lappend high [lindex $high end]
set sample_low [[register_pin {u_bridge.step[0]$_SDFF_PP0_} QN] getNet]
set terms {}
for {set part 0} {$part < 5} {incr part} {
  lappend terms [build_gate nand3 eco_id_term$part [lrange $high [expr {3 * $part}] [expr {3 * $part + 2}]]]
}
set half0 [build_gate nor3 eco_id_half0 [lrange $terms 0 2]]
set half1 [build_gate nor3 eco_id_half1 [list {*}[lrange $terms 3 4] $sample_low]]
set not_id_read [build_gate nand2 eco_id_read_n [list $half0 $half1]]
set id_read [build_gate inv eco_id_read [list $not_id_read]]

# Clear bits 0 and 1 on an ID read, next to each register
foreach bit {0 1} sample [list $sample0 $sample1] {
  set old [$sample getNet]
  $sample disconnect
  $sample connect [build_gate and2 eco_id_sample$bit [list $old $not_id_read] [[$sample getInst] getLocation]]
}

# Set bit 2 on an ID read
set old2 [$sample2 getNet]
$sample2 disconnect
$sample2 connect [build_gate or2 eco_id_sample2 [list $old2 $id_read] [[$sample2 getInst] getLocation]]

puts "eco: [llength $::eco_nets] nets touched: $::eco_nets"
