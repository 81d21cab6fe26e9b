# Clock skew and insertion delay through the hierarchy

source [file join [file dirname [info script]] report_design.tcl]

# Limits in ps, as shares of the speed grade's periods
set skew_within_lane [grade_share skew_within_lane]
set skew_across [grade_share skew_across]
set insertion_limits [list clk_core [grade_share insertion_clk_core] clk_half [grade_share insertion_divided] \
  clk_qtr [grade_share insertion_divided] lclk* [grade_share insertion_lclk]]

# Measure every sink of every clock at both corners
# Skew is the spread of the arrivals midway between early and late, so the on-chip variation
# derates, which the timing reports already hold, are not counted twice. Insertion delay is the
# latest late arrival.
set arrivals {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set sinks [clock_sinks $clock]
  puts "  $clock: [llength $sinks] sinks"
  foreach corner $corners {
    foreach pin $sinks {
      dict set arrivals $clock $corner [get_full_name $pin] [clock_arrival $pin $clock $corner]
    }
  }
}

set summary [open $report_dir/clock_tree_$level.txt w]
proc say {text} {
  puts $text
  puts $::summary $text
}

# Sum up a group of sinks against its limits
set misses 0
proc judge {clock corner scope pins skew_limit insertion_limit} {
  set times [dict get $::arrivals $clock $corner]
  set early_pin ""
  set late_pin ""
  foreach pin $pins {
    lassign [dict get $times $pin] middle late
    if {$early_pin eq "" || $middle < $earliest} {
      set earliest $middle
      set early_pin $pin
    }
    if {$late_pin eq "" || $middle > $latest} {
      set latest $middle
      set late_pin $pin
    }
    if {![info exists insertion] || $late > $insertion} { set insertion $late }
  }
  set skew [expr {$latest - $earliest}]
  set verdict [expr {$skew <= $skew_limit && $insertion <= $insertion_limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} { incr ::misses }
  say [format "  %-8s %-3s %-10s %6d %8.1f %8.1f %7.1f / %-5.1f %9.1f / %-5.1f %s" $clock $corner $scope [llength $pins] \
    $earliest $latest $skew $skew_limit $insertion $insertion_limit $verdict]
  if {$verdict ne "pass"} { say "           earliest $early_pin, latest $late_pin" }
}

say "Clock trees at the $level level, $mode mode (arrivals in ps, skew and insertion against their limits)"
say [format "  %-8s %-3s %-10s %6s %8s %8s %15s %17s %s" clock cor scope sinks earliest latest skew insertion verdict]
foreach clock [dict keys $arrivals] {
  set insertion_limit ""
  foreach {pattern limit} $insertion_limits {
    if {$insertion_limit eq "" && [string match $pattern $clock]} { set insertion_limit $limit }
  }
  if {$insertion_limit eq ""} { stop "no insertion delay limit for $clock" }
  foreach corner $corners {
    set pins [dict keys [dict get $arrivals $clock $corner]]

    # Within each lane
    if {$level eq "lane"} {
      judge $clock $corner lane $pins $skew_within_lane $insertion_limit
      continue
    }
    foreach instance $lane_instances {
      set inside [lsearch -all -inline -glob $pins $instance/*]
      if {[llength $inside]} { judge $clock $corner $instance $inside $skew_within_lane $insertion_limit }
    }

    # Across the hierarchy
    judge $clock $corner all $pins $skew_across $insertion_limit
  }
}
close $summary
puts "Table in $report_dir/clock_tree_$level.txt"

# Judge
if {$misses} {
  puts "FAIL clock trees at the $level level: $misses groups over a limit"
  exit 1
}
puts "PASS clock trees at the $level level"
