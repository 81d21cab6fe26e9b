# Static IR drop shared between the levels

source [file join [file dirname [info script]] report_inputs.tcl]
package require json
set limit 2.0
set shares {tea_lane 0.5 knot_tea 1.5}
set signoff_dir [expr {[info exists ::env(REPORT_SIGNOFF_DIR)] ? $::env(REPORT_SIGNOFF_DIR) : "build/signoff"}]

# Read each level from the sign-off of the layout that ships, at the speed grade asked for
set folders [dict create \
  tea_lane [expr {[info exists ::env(REPORT_IR_LANE)] && $::env(REPORT_IR_LANE) ne "" ? $::env(REPORT_IR_LANE) : "tea_lane"}] \
  knot_tea [expr {[info exists ::env(REPORT_IR_TOP)] && $::env(REPORT_IR_TOP) ne "" ? $::env(REPORT_IR_TOP) : "knot_tea"}]]
puts "Inputs (commit $commit)"

# Take a level's drop on each supply net from its newest sign-off report that has one
# The layout must be the one now on disk, or the sum would mix two layouts.
proc level_drops {level} {
  set folder [dict get $::folders $level]
  set newest ""
  foreach file [glob -nocomplain $::signoff_dir/$folder/report.json $::signoff_dir/$folder.*/report.json] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} report]} { stop "$file is no JSON report: $report" }
    if {![dict exists $report checks ir items]} continue
    set drops {}
    foreach item [dict get $report checks ir items] {
      if {![regexp {^drop/(.+)$} [dict get $item name] -> net]} continue
      if {![regexp {^\s*([-+0-9.eE]+) %} [dict get $item text] -> percent]} { stop "$file: unread item [dict get $item name]: [dict get $item text]" }
      dict set drops $net $percent
    }
    if {![dict size $drops]} continue
    if {$newest eq "" || [file mtime $file] > [file mtime $newest]} {
      set newest $file
      set found $drops
      set inputs [expr {[dict exists $report inputs] ? [dict get $report inputs] : {}}]
    }
  }
  if {$newest eq ""} { stop "no sign-off report of $folder in $::signoff_dir holds the static IR drop" }
  puts [format "  %-10s %s (%s)" $level $newest [clock format [file mtime $newest] -format {%Y-%m-%d %H:%M}]]
  dict for {path hash} $inputs {
    if {[file extension $path] ne ".def"} continue
    if {![file isfile $path]} { stop "$newest was run on $path, which is gone" }
    if {[lindex [exec sha256sum $path] 0] ne $hash} { stop "$newest was run on an older $path: run sign-off of $level again" }
    puts [format "  %-10s run on %s as it is now" "" $path]
  }
  return $found
}

# Read both levels
set drops {}
foreach level [dict keys $shares] {
  dict set drops $level [level_drops $level]
}

# Add the levels on each rail
set nets [lsort -unique [concat {*}[lmap level [dict keys $shares] { dict keys [dict get $drops $level] }]]]
set misses 0
puts [format "Static IR drop by rail (limit %.1f%% for the sum; level shares for reference)" $limit]
puts [format "  %-6s %16s %16s %8s  %s" rail "tea_lane" "knot_tea" sum verdict]
foreach net $nets {
  set row {}
  set sum 0.0
  foreach level [dict keys $shares] {
    if {![dict exists $drops $level $net]} { stop "rail $net has no figure at $level" }
    set percent [dict get $drops $level $net]
    set sum [expr {$sum + $percent}]
    lappend row [format "%.3f%% of %.1f%%" $percent [dict get $shares $level]]
  }
  set verdict [expr {$sum <= $limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} { incr misses }
  puts [format "  %-6s %16s %16s %7.3f%%  %s" $net {*}$row $sum $verdict]
}

# Judge
if {$misses} {
  puts "FAIL IR drop: $misses rails over $limit% in sum"
  exit 1
}
puts "PASS IR drop"
