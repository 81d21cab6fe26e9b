# Top scan chains

# Stitch the scan flops of the three top clocks into three chains of equal length, with the flops of
# each clock in one run. In shift mode the dividers pass clk_core, but each divided clock reaches its
# flops through its own gate and branch, so a link between two trees sees their skew and would need
# hold buffers. A lock-up latch, open while the launching clock is low, stands at each place where
# the order changes clock instead.
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
set block [ord::get_db_block]

# Order each clock's scan flops in columns
# The links run north and south, because the band below the lanes is short of horizontal tracks.
# clk_core also reaches the divided flops through the gates, so those are claimed first.
set width [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
set owner {}
set runs {}
foreach clock {clk_qtr clk_half clk_core} {
  set keyed {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst findITerm SI] eq "NULL" || [dict exists $owner $inst]} continue
    dict set owner $inst $clock
    lassign [$inst getLocation] x y
    set column [expr {$x / $width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  dict set runs $clock [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  puts "Scan flops on $clock: [llength [dict get $runs $clock]]"
}

# Put the divided flops into the clk_core order where it reaches them
# The divided flops lie in the centre while clk_core's span the strip, so the clk_core order is
# opened at the first divided column, runs through clk_qtr eastwards and clk_half back westwards,
# and goes on from there. This costs three changes of clock instead of two, but no link crosses
# half the strip.
set divided [concat [dict get $runs clk_qtr] [dict get $runs clk_half]]
set first [tcl::mathfunc::min {*}[lmap inst $divided { expr {[lindex [$inst getLocation] 0] / $width} }]]
set core [dict get $runs clk_core]
set split 0
while {$split < [llength $core] && [lindex [[lindex $core $split] getLocation] 0] / $width < $first} { incr split }
set order [concat [lrange $core 0 $split-1] [dict get $runs clk_qtr] [lreverse [dict get $runs clk_half]] \
  [lrange $core $split end]]

# Put a lock-up latch between two flops of different clocks
# The latch takes the launching flop's clock net, so the tree builder hangs it on that clock's tree.
proc insert_lockup_latch {launch capture name} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  set scan_input [$capture findITerm SI]
  set link [$scan_input getNet]
  $scan_input disconnect
  [$latch findITerm D] connect $link
  set net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $net
  $scan_input connect $net
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  lassign [$launch getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
}

# Cut the order into chains and stitch them
set scan_ins {scan_in[16] scan_in[17] scan_in[18]}
set scan_outs {scan_out[16] scan_out[17] scan_out[18]}
set first_stages {*.stage?0?* *.first$*}
set count [llength $scan_ins]
set latches 0
for {set index 0} {$index < $count} {incr index} {
  set chain [lrange $order [expr {$index * [llength $order] / $count}] [expr {($index + 1) * [llength $order] / $count - 1}]]

  # Keep a synchronizer's first stage off the end
  set end [llength $chain]
  while {$end > 0} {
    incr end -1
    set name [string map {\\ ""} [[lindex $chain $end] getName]]
    set first_stage 0
    foreach pattern $first_stages { if {[string match $pattern $name]} { set first_stage 1 } }
    if {!$first_stage} break
  }
  if {$first_stage} { error "every flop of chain $index is a synchronizer's first stage" }
  set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

  stitch_chain $chain [lindex $scan_ins $index] [lindex $scan_outs $index]

  # Latch each change of clock
  set clocks [list [dict get $owner [lindex $chain 0]]]
  foreach launch [lrange $chain 0 end-1] capture [lrange $chain 1 end] {
    if {[dict get $owner $launch] eq [dict get $owner $capture]} continue
    insert_lockup_latch $launch $capture scan_lockup$latches
    incr latches
    lappend clocks [dict get $owner $capture]
  }
  puts "Scan chain [lindex $scan_ins $index] to [lindex $scan_outs $index] on [join $clocks { then }]: [llength $chain] flops, ending at [[lindex $chain end] getName]"
}

# Connect the latches to the supplies
global_connect
puts "Scan chains: [llength $order] flops, $latches lock-up latches"

# Place the spare cells once the chains are stitched, so that none joins a chain
source [file join [file dirname [info script]] .. common place_spares.tcl]
