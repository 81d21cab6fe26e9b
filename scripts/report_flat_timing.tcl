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
# Give each synchronizer stage's resolution time, the setup slack of the path into the next stage
if {$mode eq "func"} {
  set stages [get_pins -quiet {u_lane*/*_sync.stage?1?*/D u_lane*/*_sync.stage?2?*/D u_lane*/*reset_sync.second*/D u_core_reset.second*/D}]
  if {![llength $stages]} { stop "no synchronizer stage found" }
  set least {}
  set count 0
  foreach end [find_timing_paths -to $stages -path_delay max -scenes SS -group_path_count 100000 -endpoint_path_count 1] {
    set clock [get_name [get_property $end endpoint_clock]]
    set period [get_property [get_property $end endpoint_clock] period]
    set share [expr {[get_property $end slack] / $period}]
    incr count
    if {![dict exists $least $clock] || $share < [lindex [dict get $least $clock] 0]} {
      dict set least $clock [list $share [get_property $end slack] $period [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$count != [llength $stages]} { stop "[llength $stages] synchronizer stages, but $count timed paths into them" }
  say ""
  say [format "Synchronizer stages, SS, %d of them (limit: resolution time at least %.0f%% of the capturing period)" \
    $count [expr {100.0 * $synchronizer_resolution_share}]]
  foreach clock [lsort -dictionary [dict keys $least]] {
    lassign [dict get $least $clock] share slack period pin
    set verdict [expr {$share >= $synchronizer_resolution_share ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} { incr misses }
    say [format "  %-8s least %.1f ps of %.1f ps (%.0f%%) at %s %s" $clock $slack $period [expr {100.0 * $share}] $pin $verdict]
  }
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
  puts "FAIL flat timing, $mode mode: $misses groups with failing endpoints"
  exit 1
}
puts "PASS flat timing, $mode mode"
