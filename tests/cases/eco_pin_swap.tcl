# Pin swap edit

# Choose two-input NAND and NOR gates of the top on short data nets, spread over the die
set block [ord::get_db_block]
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match NAND2x* $master] && ![string match NOR2x* $master]} {
    continue
  }
  set net_a [[$inst findITerm A] getNet]
  set net_b [[$inst findITerm B] getNet]
  if {$net_a eq "NULL" || $net_b eq "NULL" || [$net_a getName] eq [$net_b getName]} {
    continue
  }
  set usable 1
  foreach net [list $net_a $net_b] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 4 || [llength [$net getBTerms]] > 0
        || [string match -nocase *scan* [$net getName]]} {
      set usable 0
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {SE SI CLK}} {
        set usable 0
      }
    }
  }
  if {$usable} {
    lappend candidates [$inst getName]
  }
}
set candidates [lsort $candidates]
set swaps 6
set step [expr {[llength $candidates] / $swaps}]
puts "Pin swap: [llength $candidates] candidate gates, every ${step}th taken"

# Swap the A and B inputs, which are alike in these gates
set ::eco_nets {}
for {set index 0} {$index < $swaps} {incr index} {
  set inst [$block findInst [lindex $candidates [expr {$index * $step}]]]
  set pin_a [$inst findITerm A]
  set pin_b [$inst findITerm B]
  set net_a [$pin_a getNet]
  set net_b [$pin_b getNet]
  $pin_a disconnect
  $pin_b disconnect
  $pin_a connect $net_b
  $pin_b connect $net_a
  lappend ::eco_nets [$net_a getName] [$net_b getName]
  puts "Pin swap: [$inst getName] ([[$inst getMaster] getName]) A [$net_a getName] <-> B [$net_b getName]"
}
