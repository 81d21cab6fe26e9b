# Port register offsets from the mean clock arrival

source [file join [file dirname [info script]] report_design.tcl]

# Limits
# A port register may lie 5% of its clock period or 30 ps from the mean, whichever is more.
set period_share 0.05
set least_limit 30.0

# Find the registers on timed port paths
# Bounded crossings (a reset or the Gray timebase into a synchronizer) are no port budgets and
# are left out.
set registers {}
foreach {direction ends} [list \
    in [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000000 -endpoint_path_count 1] \
    out [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000000 -endpoint_path_count 1]] {
  foreach end $ends {
    if {[$end is_path_delay]} continue
    set port [get_property $end [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]
    set register [get_property $end [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]
    if {[get_property $register is_port]} continue
    set port [regsub -all {\[\d+\]} [get_full_name $port] {[*]}]
    foreach pin [get_pins -of_objects [get_cells -of_objects $register] -filter "is_register_clock"] {
      foreach clock [get_property $pin clocks] {
        dict set registers [get_name $clock] [get_full_name $pin] [list $pin $port]
      }
    }
  }
}
if {![dict size $registers]} { stop "no register lies on a timed port path" }

# Measure each clock's mean over its registers at both corners
# Macros are left out of the mean, as their clock pins are no leaves of the tree.
set means {}
dict for {clock entries} $registers {
  set sinks [lmap pin [clock_sinks $clock] { if {[get_property [get_cells -of_objects $pin] is_macro]} continue; set pin }]
  foreach corner $corners {
    set total 0.0
    foreach pin $sinks { set total [expr {$total + [lindex [clock_arrival $pin $clock $corner] 0]}] }
    dict set means $clock $corner [expr {$total / [llength $sinks]}]
  }
  puts [format "  %-8s %5d port registers, mean over %d registers" $clock [dict size $entries] [llength $sinks]]
}

set table [open $report_dir/port_registers_$level.txt w]
puts $table [format "%-8s %-60s %-16s %9s %9s %7s %s" clock register port "SS ps" "FF ps" limit verdict]

# Compare each port register with its clock's mean
set misses 0
set summary {}
dict for {clock entries} $registers {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max($period_share * $period, $least_limit)}]
  set worst 0.0
  set worst_register ""
  set over 0
  foreach name [lsort -dictionary [dict keys $entries]] {
    lassign [dict get $entries $name] pin port
    set offsets {}
    foreach corner $corners {
      lappend offsets [expr {[lindex [clock_arrival $pin $clock $corner] 0] - [dict get $means $clock $corner]}]
    }
    set largest [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
    set verdict [expr {$largest <= $limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} { incr over }
    if {$largest > $worst || $worst_register eq ""} {
      set worst $largest
      set worst_register $name
    }
    puts $table [format "%-8s %-60s %-16s %+9.1f %+9.1f %7.1f %s" $clock $name $port {*}$offsets $limit $verdict]
  }
  incr misses $over
  lappend summary [format "  %-8s %5d registers  mean SS %6.1f FF %6.1f ps  worst %5.1f ps of %5.1f at %s  over: %d" \
    $clock [dict size $entries] [dict get $means $clock SS] [dict get $means $clock FF] $worst $limit $worst_register $over]
}
close $table

# Print the summary
puts "Port registers at the $level level, offsets from the mean clock arrival at SS and FF"
puts [join $summary "\n"]
puts "Every register in $report_dir/port_registers_$level.txt"

# Judge
if {$misses} {
  puts "FAIL port registers at the $level level: $misses registers beyond their limit"
  exit 1
}
puts "PASS port registers at the $level level"
