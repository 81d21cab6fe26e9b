# Strip outline

# Read the history SRAM's width from its abstract
proc strip_sram_width {} {
  set lef [file join $::env(PLATFORM_DIR) lef fakeram_256x128.lef]
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regexp {SIZE\s+([0-9.]+)\s+BY} $text -> width]} {
    error "strip: no macro size in $lef"
  }
  return $width
}

# Size the strip around eight lanes, their channels and the SRAM centre
proc strip_size {lane_width lane_height ram_width} {
  set centre [expr {4 * 2 * $ram_width + 5 * $::env(TOP_SRAM_GAP)}]
  set width [expr {8 * ($lane_width + $::env(TOP_CHANNEL)) + $centre}]
  set width [expr {0.432 * ceil($width / 0.432 - 1e-6)}]
  set rows [expr {$::env(TOP_BAND_ROWS) + $::env(TOP_NORTH_ROWS) + int(ceil($lane_height / 0.27 - 1e-6))}]
  return [list $width [expr {$rows * 0.27}] $centre]
}
