# Port slack under the hand-off constraints alone

set name $::env(VIEW_NAME)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
puts "Port slack of $name in mode $mode at the $corner corner, from [file tail $::env(VIEW_SDC)] alone"

# Load the routed level with nothing but the written file
foreach library $::env(VIEW_LIBS) { read_liberty $library }
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# Compare each port with the slack under the project's constraints
# The written file may be more pessimistic, by the reference pin's spread at most, and never less.
set source [open $::env(VIEW_WORK)/$name.$mode.$corner.slack]
set rows [split [string trim [read $source]] "\n"]
close $source
set compared 0
set worst_loss 0.0
set worst {max 1e30 min 1e30}
set faults {}
foreach row $rows {
  lassign $row port_name max min spread
  set port [get_ports $port_name]
  foreach side {max min} expected [list $max $min] {
    set slack [get_property $port slack_$side]
    if {$expected eq "INF" || $expected > 1e20} {
      if {$slack ne "INF" && $slack < 1e20} { lappend faults "$port_name $side: timed now ($slack), untimed before" }
      continue
    }
    if {$slack eq "INF" || $slack > 1e20} {
      lappend faults "$port_name $side: untimed now, $expected before"
      continue
    }
    incr compared
    dict set worst $side [expr {min([dict get $worst $side], $slack)}]
    set loss [expr {$expected - $slack}]
    if {$loss > $worst_loss} { set worst_loss $loss }
    if {$loss < -0.01 || $loss > $spread + 0.01} {
      lappend faults [format "%s %s: slack %.2f against %.2f, spread %.2f" $port_name $side $slack $expected $spread]
    }
  }
}
puts [format "Views: %d port slacks compared, largest loss %.2f ps, %d faults" $compared $worst_loss [llength $faults]]
puts [format "Views: worst port slack under the written file, setup %.2f ps, hold %.2f ps" [dict get $worst max] [dict get $worst min]]
foreach fault [lrange $faults 0 19] { puts "  $fault" }
if {[llength $faults]} {
  puts "FAIL: the written constraints time [llength $faults] port sides differently"
  exit 1
}
