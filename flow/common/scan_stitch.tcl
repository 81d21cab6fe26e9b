# Scan chain stitching by location

# Link the scan flops of one clock into a chain from scan_in to scan_out, in horizontal stripes
# that alternate in direction. A synchronizer's first stage never ends a chain, because its
# output would reach a port with no resolution time.
proc stitch_scan_chain {clock scan_in scan_out {first_stages {}} {stripe 1.08}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stripe_dbu [expr {round($stripe * $dbu)}]

  # Order the clock's scan flops by stripe, then along x
  set keyed {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst findITerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $stripe_dbu}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set chain [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  if {![llength $chain]} { error "no scan flops on clock $clock" }

  # Keep a synchronizer's first stage off the end
  set last [llength $chain]
  while {$last > 0} {
    incr last -1
    set name [string map {\\ ""} [[lindex $chain $last] getName]]
    set first_stage 0
    foreach pattern $first_stages { if {[string match $pattern $name]} { set first_stage 1 } }
    if {!$first_stage} break
  }
  if {$last < 0} { error "every scan flop on $clock is a synchronizer's first stage" }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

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

  puts "Scan chain $scan_in to $scan_out on $clock: [llength $chain] flops, ending at [[lindex $chain end] getName]"
  return [llength $chain]
}
