# Via resistance for extraction

# Give each cut layer the platform's via resistance before extraction. The kit's technology LEF has
# none, so extraction counted vias at 0 ohm and read a scan enable net with 17 loads 96 ps faster
# than sign-off. The platform's values are in the timing libraries' unit of 1 kohm.
set via_rc_file [open $::env(SET_RC_TCL)]
set via_count 0
foreach line [split [read $via_rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via_name via_kohm]} {
    set via_layer [[ord::get_db_tech] findLayer $via_name]
    if {$via_layer eq "NULL"} {
      error "No layer $via_name for its via resistance"
    }
    $via_layer setResistance [expr {$via_kohm * 1000.0}]
    incr via_count
  }
}
close $via_rc_file
if {$via_count == 0} {
  error "No via resistance in $::env(SET_RC_TCL)"
}
puts "Via resistance set on $via_count cut layers"
