# Top scan chains by clock leaf

set block [ord::get_db_block]

# Tell buffers from other cells
proc scan_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {$inputs == 1 && $outputs == 1 && [string match BUF* [$master getName]]}
}

proc scan_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Find the scan inputs, latch inputs and scan outputs that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup* [$inst getName]])} {
        lappend found [list pin $iterm]
      } elseif {[scan_repeater $inst]} {
        lappend nets [scan_output_net $inst]
      }
    }
  }
  return $found
}

# Walk the clock tree up from a leaf net, root first
proc tree_path {net} {
  set path {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set path [linsert $path 0 [$driver getName]]
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} { set input [$iterm getNet] }
    }
    set net $input
  }
  return $path
}

# Trace the three top chains from their ports into runs of one clock
set runs {}
foreach port {scan_in[16] scan_in[17] scan_in[18]} {
  set net [[$block findBTerm $port] getNet]
  set run {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} { error "scan order: [$net getName] reaches [llength $loads] scan loads" }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port" || [[$load getMTerm] getName] eq "D"} {
      lappend runs $run
      set run {}
      if {$kind eq "port"} break
      set net [scan_output_net [$load getInst]]
      continue
    }
    set inst [$load getInst]
    lappend run $inst
    set net [[$inst findITerm QN] getNet]
  }
}
puts "Scan order: [llength $runs] runs of one clock, [tcl::mathfunc::max {*}[lmap run $runs { llength $run }]] flops in the longest"

# Disconnect a scan input, and remove the buffers that then drive nothing
proc scan_disconnect {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] } else { incr loads }
    }
    if {$loads || $driver eq "" || ![scan_repeater $driver]} break
    set input NULL
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} { set input [$other getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::scan_removed
    set net $input
  }
}

# Measure the way between two cells
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Order each run of one clock along the tree
# Placement stitched the chains by column before the tree existed, so nearly every link joined two
# leaves and the hold repair padded their skew. The leaves of a run now follow a walk of the tree from
# its root, with the branches taken from the run's first flop towards its last, and the flops of a leaf
# follow each other. The first and last flop of a run stay, so the ports and latches keep their links.
set ::scan_removed 0
set relinked 0
set leaves_total 0
foreach run $runs {
  if {[llength $run] < 4} continue
  set first [lindex $run 0]
  set last [lindex $run end]
  lassign [$first getLocation] first_x
  lassign [$last getLocation] last_x
  set sign [expr {$first_x <= $last_x ? 1 : -1}]

  # Group the inner flops by leaf net
  set groups {}
  foreach inst [lrange $run 1 end-1] {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }

  # Key each leaf by its path from the root, each buffer by the mean x of the flops below it
  set below {}
  set paths {}
  dict for {leaf insts} $groups {
    set path [tree_path $leaf]
    dict set paths $leaf $path
    foreach inst $insts {
      lassign [$inst getLocation] x
      foreach buffer $path {
        dict lappend below $buffer [expr {$sign * $x}]
      }
    }
  }
  set mean {}
  dict for {buffer xs} $below {
    dict set mean $buffer [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs]}]
  }
  set keyed {}
  dict for {leaf insts} $groups {
    set key [lmap buffer [dict get $paths $leaf] { format %012.1f:%s [expr {[dict get $mean $buffer] + 1e8}] $buffer }]
    set first_leaf [expr {$leaf eq [[$first findITerm CLK] getNet] ? 0 : ($leaf eq [[$last findITerm CLK] getNet] ? 2 : 1)}]
    lappend keyed [list $first_leaf [join $key /] $leaf]
  }
  set leaves [lmap entry [lsort -index 0 -integer [lsort -index 1 $keyed]] { lindex $entry 2 }]
  incr leaves_total [llength $leaves]

  # Chain each leaf's flops from the one nearest the previous flop
  set order [list $first]
  foreach leaf $leaves {
    set left [dict get $groups $leaf]
    while {[llength $left]} {
      set previous [lindex $order end]
      set best 0
      set best_distance [distance $previous [lindex $left 0]]
      for {set index 1} {$index < [llength $left]} {incr index} {
        set length [distance $previous [lindex $left $index]]
        if {$length < $best_distance} {
          set best $index
          set best_distance $length
        }
      }
      lappend order [lindex $left $best]
      set left [lreplace $left $best $best]
    }
  }
  lappend order $last

  # Link each flop's scan input to the output of the one before
  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    set si [$inst findITerm SI]
    set net [[$previous findITerm QN] getNet]
    if {[$si getNet] eq $net} continue
    scan_disconnect $si
    $si connect $net
    incr relinked
  }
}
puts "Scan order: $relinked links moved over $leaves_total leaves, $::scan_removed buffers removed"
