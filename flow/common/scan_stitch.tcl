# Scan chain stitching by location

# Link the scan flops of a list of clocks into chains of equal length, one for each scan_in and
# scan_out pair. The flops are ordered in horizontal stripes that alternate in direction, the flops
# of one clock gate in one run, and each chain takes the next run of them. A synchronizer's first stage never ends a chain,
# because its output would reach a port with no resolution time.
proc stitch_scan_chains {clocks scan_ins scan_outs {first_stages {}} {stripe 1.08}} {
  set block [ord::get_db_block]
  set stripe_dbu [expr {round($stripe * [$block getDbUnitsPerMicron])}]

  # Order the clocks' scan flops by stripe, then along x
  set keyed {}
  set seen {}
  foreach clock $clocks {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {[$inst findITerm SI] eq "NULL" || [dict exists $seen $inst]} continue
      dict set seen $inst 1
      lassign [$inst getLocation] x y
      set row [expr {$y / $stripe_dbu}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
  }
  set sorted [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

  # Keep the flops behind each clock gate together, where the first of them stands
  # Neighbours on different gated branches see the skew between the branches, and such links took
  # more hold buffers than every other path of the lane together.
  set gated {}
  foreach inst $sorted {
    set net [[$inst findITerm CLK] getNet]
    if {[llength [$net getBTerms]] == 0} { dict lappend gated [$net getName] $inst }
  }
  set order {}
  set placed {}
  foreach inst $sorted {
    if {[dict exists $placed $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    set group [expr {[dict exists $gated [$net getName]] ? [dict get $gated [$net getName]] : [list $inst]}]
    foreach member $group {
      lappend order $member
      dict set placed $member 1
    }
  }
  set count [llength $scan_ins]
  if {[llength $order] < $count} { error "[llength $order] scan flops on $clocks for $count chains" }

  set total 0
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $order] / $count}]
    set last [expr {($index + 1) * [llength $order] / $count - 1}]
    set chain [lrange $order $first $last]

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
    puts "Scan chain [lindex $scan_ins $index] to [lindex $scan_outs $index] on $clocks: [llength $chain] flops, ending at [[lindex $chain end] getName]"
    incr total [llength $chain]
  }
  return $total
}

# Connect one ordered list of scan flops from a scan input port to a scan output port
proc stitch_chain {chain scan_in scan_out} {
  set block [ord::get_db_block]

  # Find or make the scan input net
  set port [$block findBTerm $scan_in]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_in]
    $port connect $net
  }

  # Link each flop's SI to the QN of the one before
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
  }

  # Move scan_out from its tie cell to the last QN
  set port [$block findBTerm $scan_out]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    set loads [llength [$tied getBTerms]]
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {!$loads} {
      foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tied
    }
  }
  $port connect $net
}
