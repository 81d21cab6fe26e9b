#!/usr/bin/env tclsh
# Scan chain reader

# Read every module of the netlists
proc read_netlist {path} {
  global modules ports ranges cells pins loads aliases
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text

  # Escaped names lose their backslash, and a bit select stays part of the name
  set pattern {\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[^\s]}
  set tokens [regexp -all -inline -- $pattern $text]
  set count [llength $tokens]
  set index 0
  set module {}
  while {$index < $count} {
    set token [lindex $tokens $index]
    switch -- $token {
      module {
        set module [lindex $tokens [incr index]]
        lappend modules $module
        set ports($module) {}
        while {[lindex $tokens $index] ne ";"} { incr index }
        incr index
      }
      endmodule {
        set module {}
        incr index
      }
      input - output - inout - wire {
        set direction $token
        incr index
        set range {}
        if {[lindex $tokens $index] eq "\["} {
          set range [list [lindex $tokens [expr {$index + 1}]] [lindex $tokens [expr {$index + 3}]]]
          incr index 5
        }
        while {[set name [lindex $tokens $index]] ne ";"} {
          if {$name ne ","} {
            set name [clean $name]
            if {$range ne {}} { set ranges($module,$name) $range }
            if {$direction ne "wire"} {
              foreach bit [expand $module $name] { lappend ports($module) $bit $direction }
            }
          }
          incr index
        }
        incr index
      }
      assign {
        set target [clean [lindex $tokens [incr index]]]
        set source [clean [lindex $tokens [incr index 2]]]
        lappend aliases($module,$source) $target
        incr index 2
      }
      default {
        set cell $token
        set inst [clean [lindex $tokens [incr index]]]
        set cells($module,$inst) $cell
        incr index 2
        while {[lindex $tokens $index] ne ";"} {
          if {[lindex $tokens $index] eq "."} {
            set pin [lindex $tokens [incr index]]
            incr index 2
            set nets {}
            while {[set net [lindex $tokens $index]] ne ")"} {
              if {$net ni {\{ \} ,}} { lappend nets {*}[expand $module [clean $net]] }
              incr index
            }
            connect $module $inst $pin $nets
          }
          incr index
        }
        incr index
      }
    }
  }
}

proc clean {name} {
  regsub -all {\s} [string trimleft $name \\] {}
}

# Expand a whole bus to its bits, most significant first
proc expand {module name} {
  global ranges
  if {![info exists ranges($module,$name)]} { return [list $name] }
  lassign $ranges($module,$name) msb lsb
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set bits {}
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} { lappend bits "$name\[$bit\]" }
  return $bits
}

# Record the pins of an instance, bit by bit for a bus pin of a submodule
proc connect {module inst pin nets} {
  global pins loads
  if {[llength $nets] == 1} {
    set pins($module,$inst,$pin) [lindex $nets 0]
    lappend loads($module,[lindex $nets 0]) [list $inst $pin]
    return
  }
  set bit [llength $nets]
  foreach net $nets {
    incr bit -1
    set pins($module,$inst,$pin\[$bit\]) $net
    lappend loads($module,$net) [list $inst "$pin\[$bit\]"]
  }
}

proc port_direction {module name} {
  global ports
  if {[dict exists $ports($module) $name]} { return [dict get $ports($module) $name] }
  return {}
}

# Find where a chain goes from a net: a scan flop, an output port, or a submodule's chain.
# Buffers, inverters, low-transparent lock-up latches and assignments are passed, and loads that lead
# to none of these are dropped.
proc next_steps {module net inversions} {
  global cells pins loads aliases modules
  set steps {}
  if {[port_direction $module $net] eq "output" && [string match {scan_out\[*} $net]} {
    lappend steps [list port $net $inversions]
  }
  if {[info exists aliases($module,$net)]} {
    foreach target $aliases($module,$net) {
      lappend steps {*}[next_steps $module $target $inversions]
    }
  }
  if {![info exists loads($module,$net)]} { return $steps }
  foreach load $loads($module,$net) {
    lassign $load inst pin
    set cell $cells($module,$inst)
    if {$cell in $modules} {
      if {[port_direction $cell $pin] eq "input" && [chain_through $cell $pin] ne {}} {
        lappend steps [list block $inst $pin $inversions]
      }
    } elseif {[regexp {^SDF} $cell] && $pin eq "SI"} {
      lappend steps [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
      lappend steps {*}[next_steps $module $pins($module,$inst,Y) $inversions]
    } elseif {[regexp {^(INV|CKINVDC)} $cell] && $pin eq "A"} {
      lappend steps {*}[next_steps $module $pins($module,$inst,Y) [expr {$inversions + 1}]]
    } elseif {[regexp {^DLL} $cell] && $pin eq "D"} {
      # A lock-up latch passes its input while the clock is low and adds no shift cycle
      lappend steps {*}[next_steps $module $pins($module,$inst,Q) $inversions]
    }
  }
  return $steps
}

# Follow one chain from a net to an output port: flops, inverting stages, port
proc follow {module net} {
  global cells pins
  set flops 0
  set inversions 0
  set seen {}
  while 1 {
    set steps [next_steps $module $net 0]
    if {[llength $steps] == 0} { error "chain in $module stops at net $net after $flops flops" }
    if {[llength $steps] > 1} { error "chain in $module forks at net $net: $steps" }
    set step [lindex $steps 0]
    switch -- [lindex $step 0] {
      port {
        lassign $step kind port passed
        return [list $flops [expr {$inversions + $passed}] $port]
      }
      flop {
        lassign $step kind inst passed
        if {[dict exists $seen $inst]} { error "chain in $module loops at $inst" }
        dict set seen $inst 1
        incr flops
        if {[info exists pins($module,$inst,QN)]} {
          incr inversions [expr {$passed + 1}]
          set net $pins($module,$inst,QN)
        } else {
          incr inversions $passed
          set net $pins($module,$inst,Q)
        }
      }
      block {
        lassign $step kind inst pin passed
        lassign [chain_through $cells($module,$inst) $pin] inner_flops inner_inversions out_port
        incr flops $inner_flops
        incr inversions [expr {$passed + $inner_inversions}]
        set net $pins($module,$inst,$out_port)
      }
    }
  }
}

# Chain of a submodule from one input port, or nothing when no scan flop follows that port
proc chain_through {module port} {
  global through
  if {![info exists through($module,$port)]} {
    if {[llength [next_steps $module $port 0]] == 0} {
      set through($module,$port) {}
    } else {
      set through($module,$port) [follow $module $port]
    }
  }
  return $through($module,$port)
}

# Trace every chain of the top from scan_in[k] to scan_out[k]
lassign $argv top
set modules {}
foreach path [lrange $argv 1 end] {
  puts stderr "scan_chains: reading $path"
  read_netlist $path
}
if {$top ni $modules} {
  puts stderr "scan_chains: no module $top"
  exit 1
}
set inputs [expand $top scan_in]
set chains [llength $inputs]
puts "+chains=$chains"
set failed 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[catch {follow $top "scan_in\[$chain\]"} result]} {
    puts stderr "scan_chains: chain $chain: $result"
    set failed 1
    continue
  }
  lassign $result flops inversions port
  if {$port ne "scan_out\[$chain\]"} {
    puts stderr "scan_chains: chain $chain ends at $port"
    set failed 1
  }
  puts stderr "scan_chains: chain $chain from scan_in\[$chain\] to $port, $flops flops, $inversions inverting stages"
  puts "+length$chain=$flops"
  puts "+invert$chain=[expr {$inversions % 2}]"
}
exit $failed
