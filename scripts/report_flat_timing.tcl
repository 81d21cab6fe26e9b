# Flat timing across the hierarchy

source [file join [file dirname [info script]] report_design.tcl]
if {$level ne "flat"} { stop "flat timing needs REPORT_LEVEL=flat" }

# Group the worst path to each endpoint by the clock that captures it
# Bounded crossings (set_max_delay) have slack against their bound and are kept apart.
proc slack_by_clock {delay corner} {
  set groups {}
  set seen {}
  foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000000 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    set group [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    if {[$end is_path_delay]} { set group "bounded to $group" }
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[dict exists $seen $group,$endpoint]} continue
    dict set seen $group,$endpoint 1
    set slack [get_property $end slack]
    if {![dict exists $groups $group]} { dict set groups $group [list 0 0 1e30 0.0 ""] }
    lassign [dict get $groups $group] count failing worst total worst_endpoint
    incr count
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_endpoint $endpoint
    }
    dict set groups $group [list $count $failing $worst $total $worst_endpoint]
  }
  return $groups
}

set summary [open $report_dir/flat_timing_$mode.txt w]
proc say {text} {
  puts $text
  puts $::summary $text
}

# Report setup at SS and hold at SS and FF
set misses 0
set empty {}
foreach {check delay corner} {setup max SS hold min SS hold min FF} {
  set groups [slack_by_clock $delay $corner]
  say ""
  say "Flat $check at $corner, $mode mode (limit: slack at least 0 ps)"
  say [format "  %-22s %9s %8s %10s %12s  %s" group endpoints failing "WNS ps" "TNS ps" "worst endpoint"]
  foreach group [lsort -dictionary [dict keys $groups]] {
    lassign [dict get $groups $group] count failing worst total worst_endpoint
    say [format "  %-22s %9d %8d %10.1f %12.1f  %s" $group $count $failing $worst $total $worst_endpoint]
    if {$failing} { incr misses }
  }
  foreach clock [all_clocks] {
    if {![dict exists $groups [get_name $clock]]} { lappend empty "$check $corner [get_name $clock]" }
  }
}
# Bound the Gray timebase's spread at each lane's first synchronizer stage
# Every bit leaves its register after the launching clk_core edge, so the latest bit's delay from that
# edge bounds the spread of the bus, which must stay below one core period of the speed grade.
if {$mode eq "func"} {
  set period [dict get $grade clk_core]
  say ""
  say [format "Gray timebase at each lane's first stage, SS (limit: spread below %.1f ps)" $period]
  say [format "  %-8s %5s %12s  %s" lane bits "latest ps" "latest bit"]
  foreach instance $lane_instances {
    set first [get_pins $instance/u_event_former.u_timebase_sync.stage*0*/D]
    set latest -1.0
    set latest_pin ""
    set bits 0
    foreach end [find_timing_paths -from [get_cells u_timebase.tb_gray*] -to $first -path_delay max -scenes SS \
                   -group_path_count 1000 -endpoint_path_count 1] {
      set points [get_property $end points]
      set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      incr bits
      if {$delay > $latest} {
        set latest $delay
        set latest_pin [get_full_name [get_property $end endpoint]]
      }
    }
    if {$bits != 48} { stop "$instance: $bits of 48 Gray bits reach the first stage" }
    set verdict [expr {$latest < $period ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} { incr misses }
    say [format "  %-8s %5d %12.1f  %s %s" $instance $bits $latest $latest_pin $verdict]
  }
}

# Count the synchronizers of each lane and of the top
# The tables hold every tea_sync (stages and width) and tea_reset_sync (reset) that the RTL
# instantiates, and each is judged on its stages after the first. A tea_sync is found in the netlist
# by its first stage and a tea_reset_sync by its bypass cell, so a synchronizer that the tables
# leave out, or a stage that takes another name, fails the count.
if {$mode eq "func"} {
  set lane_synchronizers {
    u_core_control.u_lane_reset_sync reset
    u_core_control.u_report_sync     {2 4}
    u_event_former.u_timebase_sync   {3 48}
    u_fifo.u_read_sync               {2 5}
    u_fifo.u_write_sync              {2 5}
    u_lane_reset                     reset
    u_reader.u_echo_sync             {2 1}
    u_write_control.u_enable_sync    {2 1}
    u_write_control.u_request_sync   {3 1}
    u_write_control.u_toggle_sync    {3 1}
  }
  set top_synchronizers {
    u_core_reset reset
  }

  # Give the pin patterns of a synchronizer's later stages and their number
  proc later_stages {shape} {
    if {$shape eq "reset"} { return [list {.second*/D} 1] }
    lassign $shape depth width
    set patterns {}
    for {set stage 1} {$stage < $depth} {incr stage} { lappend patterns ".stage?$stage?*/D" }
    return [list $patterns [expr {($depth - 1) * $width}]]
  }

  # Sum a table's synchronizers and stages
  proc expected_stages {table} {
    set total 0
    foreach {name shape} $table { incr total [lindex [later_stages $shape] 1] }
    return [list [expr {[llength $table] / 2}] $total]
  }

  # State the expected count, then judge each lane and the top
  lassign [expected_stages $lane_synchronizers] lane_expected lane_expected_stages
  lassign [expected_stages $top_synchronizers] top_expected top_expected_stages
  say ""
  say [format "Synchronizers (expected: %d with %d stage pairs in each lane, %d with %d at the top)" \
    $lane_expected $lane_expected_stages $top_expected $top_expected_stages]
  say [format "  %-8s %14s %12s  %s" where synchronizers "stage pairs" verdict]
  set stages {}
  set stage_owner {}
  foreach instance [concat $lane_instances top] {
    if {$instance eq "top"} {
      set prefix ""
      set table $top_synchronizers
    } else {
      set prefix $instance/
      set table $lane_synchronizers
    }

    # Find every synchronizer in the netlist
    set found {}
    foreach cell [get_cells -quiet "$prefix*.stage?0?*"] {
      regexp {^(.*)\.stage} [get_name $cell] -> name
      dict set found $name 1
    }
    foreach cell [get_cells -quiet "$prefix*.u_bypass"] {
      dict set found [string range [get_name $cell] 0 end-9] 1
    }
    set faults [lmap name [dict keys $found] {
      if {[dict exists $table $name]} continue
      string cat $name " is not in the table"
    }]

    # Collect the later stages of each expected synchronizer
    set count 0
    foreach {name shape} $table {
      lassign [later_stages $shape] patterns expected
      set pins [get_pins -quiet [lmap pattern $patterns { string cat $prefix $name $pattern }]]
      if {![dict exists $found $name]} {
        lappend faults "$name is missing"
      } elseif {[llength $pins] != $expected} {
        lappend faults "$name has [llength $pins] of $expected stage pairs"
      }
      foreach pin $pins {
        lappend stages $pin
        dict set stage_owner [get_full_name $pin] $name
      }
      incr count [llength $pins]
    }
    set verdict [expr {[llength $faults] ? "FAIL ([join $faults {, }])" : "pass"}]
    if {[llength $faults]} { incr misses }
    say [format "  %-8s %14d %12d  %s" $instance [dict size $found] $count $verdict]
  }

  # Give each synchronizer stage's resolution time, the setup slack of the path into the next stage
  if {![llength $stages]} { stop "no synchronizer stage found" }
  set least {}
  set timed {}
  set clocks {}
  set worst {}
  set count 0
  foreach end [find_timing_paths -to $stages -path_delay max -scenes SS -group_path_count 100000 -endpoint_path_count 1] {
    set clock [get_name [get_property $end endpoint_clock]]
    set period [get_property [get_property $end endpoint_clock] period]
    set slack [get_property $end slack]
    set share [expr {$slack / $period}]
    set pin [get_full_name [get_property $end endpoint]]
    set name [dict get $stage_owner $pin]
    incr count
    dict incr timed $name
    if {[string match lclk* $clock]} { set clock lclk }
    if {![dict exists $clocks $name] || $clock ni [dict get $clocks $name]} { dict lappend clocks $name $clock }
    if {![dict exists $least $name] || $share < [lindex [dict get $least $name] 0]} {
      dict set least $name [list $share $slack $period $pin]
    }
    if {![llength $worst] || $share < [lindex $worst 0]} { set worst [list $share $slack $period $pin] }
  }
  if {$count != [llength $stages]} { stop "[llength $stages] synchronizer stages, but $count timed paths into them" }
  say ""
  say [format "Synchronizer stages, SS, %d of them (limit: resolution time at least %.0f%% of the capturing period)" \
    $count [expr {100.0 * $synchronizer_resolution_share}]]
  say [format "  %-33s %-8s %6s %9s %10s %6s  %s" synchronizer clock pairs "least ps" "period ps" share "least at"]
  foreach name [lsort -dictionary [dict keys $least]] {
    lassign [dict get $least $name] share slack period pin
    set verdict [expr {$share >= $synchronizer_resolution_share ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} { incr misses }
    say [format "  %-33s %-8s %6d %9.1f %10.1f %5.0f%%  %s %s" $name [join [dict get $clocks $name] ,] \
      [dict get $timed $name] $slack $period [expr {100.0 * $share}] $pin $verdict]
  }
  lassign $worst share slack period pin
  say [format "  worst stage: %.1f ps of %.1f ps (%.0f%%) at %s" $slack $period [expr {100.0 * $share}] $pin]
}
close $summary

# Write the worst paths of each group
set paths $report_dir/flat_timing_${mode}_paths.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $paths
report_checks -path_delay min -scenes SS -group_path_count 5 -format full_clock_expanded -digits 1 >> $paths
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1 >> $paths
puts ""
puts "Tables in $report_dir/flat_timing_$mode.txt, worst paths in $paths"

# Judge
if {[llength $empty]} {
  puts "CANNOT RUN: clocks without any timed endpoint: [join $empty {, }]"
  exit 2
}
if {$misses} {
  puts "FAIL flat timing, $mode mode: $misses groups or counts miss their limits"
  exit 1
}
puts "PASS flat timing, $mode mode"
