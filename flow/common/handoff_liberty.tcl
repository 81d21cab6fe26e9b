# Hand-off timing model of one corner

set name $::env(VIEW_NAME)
set corner $::env(VIEW_CORNER)
puts "Timing model of $name at the $corner corner"

# Load the routed level at this corner alone
# With several corners in one session, every model gets the slow corner's clock-to-output.
foreach library $::env(VIEW_LIBS) { read_liberty $library }
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# Read the constraints without their port drivers, which the model would count into every arc
set source [open $::env(VIEW_CONSTRAINTS)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
set copy $::env(VIEW_WORK)/[file tail [file rootname $::env(VIEW_LIB)]].sdc
set target [open $copy w]
puts $target [join $kept "\n"]
close $target
set ::clock_tree_built 1
read_sdc $copy
puts "Views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of [file tail $::env(VIEW_CONSTRAINTS)]"

# Time on the extracted wires with the built tree
# The parasitics are read again because a load set after them is timed wrongly until then.
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# Leave the source latency of the primary clocks out, which the next level adds from its own tree
# A generated clock keeps its own, because that is the delay from its master through the divider.
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} { set_clock_latency -source 0 $clock }
}

# Name the ports whose arcs pass through a macro with a typical view alone, without a register between
if {[info exists ::env(VIEW_TYPICAL_ONLY)] && $::env(VIEW_TYPICAL_ONLY) ne ""} {
  set macros [get_cells -hierarchical -filter "ref_name == $::env(VIEW_TYPICAL_ONLY)" *]
  set reached [get_fanout -from [get_pins -of_objects $macros -filter "direction == output"] -endpoints_only -flat]
  set feeding [get_fanin -to [get_pins -of_objects $macros -filter "direction == input"] -startpoints_only -flat]
  set ports [lsort -unique [lmap object [concat $reached $feeding] {
    if {[get_ports -quiet [get_full_name $object]] eq ""} continue
    get_full_name $object
  }]]
  puts "Views: [llength $macros] $::env(VIEW_TYPICAL_ONLY) macros, [llength $ports] ports reach them without a register: $ports"
  foreach side {max min} {
    set through [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $macros] {
      set slack [get_property $pin slack_$side]
      if {$slack eq "INF" || $slack > 1e20} continue
      set slack
    }]]
    with_output_to_variable worst { report_worst_slack -$side -digits 2 }
    puts [format "Views: %s slack through them %.2f ps, %s" [expr {$side eq "max" ? "setup" : "hold"}] $through [string trim $worst]]
  }
}

# Write the model
write_timing_model -library_name ${name}_$corner $::env(VIEW_LIB)
puts "Views: wrote $::env(VIEW_LIB)"
