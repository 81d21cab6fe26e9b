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

# Die width
# Eight lanes, each with a channel beside it (three between the lanes of each half and one on each side
# of the centre), and a centre of four SRAM bank columns with a gap before, between and after them.
set centre [expr {4 * 2 * $ram_width + 5 * $::env(TOP_SRAM_GAP)}]
set width [expr {8 * ($lane_width + $::env(TOP_CHANNEL)) + $centre}]
set grid 0.432
set width [expr {$grid * ceil($width / $grid - 1e-6)}]

# Die height
# The band under the lanes and the port strip above them are whole rows, and so is the lane row.
set row 0.27
set rows [expr {$::env(TOP_BAND_ROWS) + $::env(TOP_NORTH_ROWS) + int(ceil($lane_height / $row - 1e-6))}]
set height [expr {$rows * $row}]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list 0 0 $width $height]
puts [format "outline: die %.3f x %.3f um for lanes of %.3f x %.3f um and a centre of %.3f um" \
  $width $height $lane_width $lane_height $centre]
