# Hand-off constraints of one mode and corner

set name $::env(VIEW_NAME)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set work $::env(VIEW_WORK)
puts "Constraints of $name in mode $mode at the $corner corner"

# Load the routed level at this corner alone, with its extracted wires and built tree
foreach library $::env(VIEW_LIBS) { read_liberty $library }
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_CONSTRAINTS)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them, budgets still on reference pins
set written $work/$name.$mode.$corner.raw.sdc
write_sdc -digits 4 $written

# Give the early and late arrival of a clock's rising edge at a pin or port
proc clock_arrival {object clock} {
  with_output_to_variable text { report_arrival -digits 6 $object }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $object]"
  }
  list $early $late
}

# Resolve each budget to a number from the clock at its source
# An input counts from the reference pin's late arrival for setup and its early one for hold, and an
# output the other way round, as the timer does. A generated clock already brings its arrival at its
# source pin to a port, with a reconvergence credit from there on, so its other side is taken off.
# The credit below that pin is lost, so the written file is pessimistic by at most the spread of
# early and late arrival at the reference pin.
set source [open $written]
set lines [split [read $source] "\n"]
close $source
set resolved {}
set spreads {}
set count 0
foreach line $lines {
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*?) -reference_pin \[(get_pins|get_ports) \{([^\}]+)\}\] (.*)$} \
      $line -> command value options kind reference ports]} {
    lappend resolved $line
    continue
  }
  if {[string match *-clock_fall* $options] || ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
    error "cannot resolve: $line"
  }
  lassign [clock_arrival [$kind $reference] $clock] early late
  set origin [get_property [get_clocks $clock] sources]
  if {[llength $origin] != 1} { error "$clock has [llength $origin] sources" }
  lassign [clock_arrival $origin $clock] origin_early origin_late
  set sides [regexp -all -inline -- {-min|-max} $options]
  if {![llength $sides]} { set sides {-min -max} }
  set options [string trim [regsub -all -- {-min |-max } "$options " ""]]
  foreach side $sides {
    if {$command eq "set_input_delay"} {
      set number [expr {$value + ($side eq "-max" ? $late - $origin_early : $early - $origin_late)}]
    } else {
      set number [expr {$value - ($side eq "-max" ? $early - $origin_late : $late - $origin_early)}]
    }
    lappend resolved [format "%s %.4f %s %s %s" $command $number $options $side $ports]
  }
  regexp {\{([^\}]+)\}} $ports -> port
  dict set spreads $port [expr {$late - $early}]
  incr count
}
puts "Views: $count budgets resolved to numbers"

# Refuse a file that still leans on the sign-off helper
set text [join $resolved "\n"]
foreach word {-reference_pin at_mean_arrival mean_clock_arrival clock_arrival:: sdc.tcl} {
  if {[string first $word $text] >= 0} { error "the resolved constraints still hold $word" }
}
if {[regexp -line {^\s*source\s} $text]} { error "the resolved constraints source another file" }
set target [open $::env(VIEW_SDC) w]
puts $target $text
close $target
puts "Views: wrote $::env(VIEW_SDC)"

# Keep the slack of each port but the clocks, for the check that times the written file alone
set table [open $work/$name.$mode.$corner.slack w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set port_name [get_full_name $port]
  set spread [expr {[dict exists $spreads $port_name] ? [dict get $spreads $port_name] : 0.0}]
  puts $table [list $port_name [get_property $port slack_max] [get_property $port slack_min] $spread]
}
close $table
