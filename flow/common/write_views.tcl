# Timing and abstract views of a placed block

# Load the block at one corner
foreach library $::env(VIEW_LIBS) { read_liberty $library }
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the constraints without their port drivers, which the timing model would count into every arc
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
set copy [file join [file dirname $::env(VIEW_LIB)] [file tail $::env(VIEW_SDC)]]
set target [open $copy w]
puts $target [join $kept "\n"]
close $target
read_sdc $copy
puts "Views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of [file tail $::env(VIEW_SDC)]"

# Time on placement parasitics with ideal clocks, and keep source latency out of the arcs
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# Write the corner's timing model, and the abstract once
write_timing_model $::env(VIEW_LIB)
puts "Views: wrote $::env(VIEW_LIB)"
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "Views: wrote $::env(VIEW_LEF)"
}
