# Top outline

source [file join [file dirname [info script]] dont_use.tcl]

set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Find the lane and SRAM views
set lane [$db findMaster tea_lane]
set ram [$db findMaster fakeram_256x128]
if {$lane eq "NULL" || $ram eq "NULL"} {
  error "outline: the tea_lane or fakeram_256x128 abstract is missing"
}
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]
set ram_width [expr {double([$ram getWidth]) / $dbu}]

# Die size
# Eight lanes, each with a channel beside it (three between the lanes of each half and one on each side
# of the centre), a centre of four SRAM bank columns with a gap before, between and after them, and
# the band and port rows above and below the lane row.
source [file join [file dirname [info script]] .. common strip.tcl]
lassign [strip_size $lane_width $lane_height $ram_width] width height centre

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list 0 0 $width $height]
puts [format "outline: die %.3f x %.3f um for lanes of %.3f x %.3f um and a centre of %.3f um" \
  $width $height $lane_width $lane_height $centre]
