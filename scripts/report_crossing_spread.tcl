# Arrival spread at the crossings between clk_core and the divided clocks

source [file join [file dirname [info script]] report_design.tcl]
if {$level ne "flat"} { stop "the crossing spread needs REPORT_LEVEL=flat" }
set limit [grade_share arrival_spread]

# Find every register pair between clk_core and a divided clock
# The timer names the endpoints of each crossing, and each endpoint's fan-in names every register
# that launches into it, so that no pair is hidden behind a worse path to the same endpoint.
set pairs {}
foreach {launch capture} {clk_core clk_half clk_half clk_core clk_core clk_qtr clk_qtr clk_core} {
  set endpoints {}
  foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                 -group_path_count 100000000 -endpoint_path_count 1] {
    dict set endpoints [get_full_name [get_property $end endpoint]] [get_property $end endpoint]
  }
  set count 0
  dict for {name endpoint} $endpoints {
    if {[get_property $endpoint is_port]} continue
    set capture_pins [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock"]
    if {[llength $capture_pins] != 1} { stop "endpoint $name has [llength $capture_pins] clock pins" }
    foreach start [get_fanin -to $endpoint -startpoints_only] {
      if {![get_property $start is_register_clock]} continue
      if {$launch ni [lmap clock [get_property $start clocks] { get_name $clock }]} continue
      set key [list $launch $capture [get_full_name $start] [get_full_name [lindex $capture_pins 0]]]
      if {[dict exists $pairs $key]} continue
      dict set pairs $key [list $start [lindex $capture_pins 0]]
      incr count
    }
  }
  puts [format "  %-8s to %-8s %6d endpoints, %6d register pairs" $launch $capture [dict size $endpoints] $count]
}
if {![dict size $pairs]} { stop "no register pair crosses between clk_core and a divided clock" }

# Measure the spread of each pair at both corners
# The spread is the capture clock pin's arrival less the launch clock pin's, each midway between
# early and late.
set spreads {}
set cache {}
dict for {key pins} $pairs {
  lassign $key launch capture
  foreach corner $corners {
    set times {}
    foreach pin $pins clock [list $launch $capture] {
      set name [get_full_name $pin]
      if {![dict exists $cache $corner $name]} { dict set cache $corner $name [lindex [clock_arrival $pin $clock $corner] 0] }
      lappend times [dict get $cache $corner $name]
    }
    dict set spreads $key $corner [expr {[lindex $times 1] - [lindex $times 0]}]
  }
}

# Name a register by its bus, with bit indices folded
proc bus {pin} {
  regsub {/[^/]+$} $pin {} cell
  regsub {\$.*$} $cell {} cell
  regsub -all {\[\d+\]} $cell {[*]} cell
  return $cell
}

# Sum up by direction and corner
set misses 0
set worst {}
set groups {}
set counts {}
dict for {key corners_spread} $spreads {
  lassign $key launch capture start end
  set group [list $launch $capture [bus $start] [bus $end]]
  dict for {corner spread} $corners_spread {
    set direction [list $launch $capture $corner]
    if {![dict exists $worst $direction] || abs($spread) > abs([lindex [dict get $worst $direction] 0])} {
      dict set worst $direction [list $spread $start $end]
    }
    dict lappend groups $group $corner $spread
    if {abs($spread) > $limit} { incr misses }
    dict incr counts $direction
  }
}

# Write a reStructuredText table sized to its cells
proc rst_table {channel header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  puts $channel $rule
  puts $channel [string trimright [join [lmap width $widths cell $header { format %-${width}s $cell }] "  "]]
  puts $channel $rule
  foreach row $rows {
    puts $channel [string trimright [join [lmap width $widths cell $row { format %-${width}s $cell }] "  "]]
  }
  puts $channel $rule
  puts $channel ""
}

# Write the working tables by direction and register group
set table $report_dir/crossing_spread.rst
set out [open $table w]
puts $out "Arrival spread at the synchronous crossings"
puts $out "==========================================="
puts $out ""
puts $out "These tables hold every register pair between clk_core and clk_half or clk_qtr, measured on"
puts $out "the routed database with propagated clocks. The spread is the capture clock pin's arrival"
puts $out "less the launch clock pin's, each taken midway between its early and late arrival. It must"
puts $out "stay within [format %g $limit] ps either way at SS and at FF."
puts $out ""
puts $out "The top was read from $top_netlist and $top_spef, each of the [llength $lane_instances] lanes"
puts $out "from $lane_netlist and $lane_spef, with constraints/knot_tea.$mode.sdc at commit $commit."
puts $out ""
puts $out "Worst pair by direction"
puts $out "-----------------------"
puts $out ""
set rows {}
dict for {direction entry} $worst {
  lassign $direction launch capture corner
  lassign $entry spread start end
  lappend rows [list $launch $capture $corner [dict get $counts $direction] [format %.1f $spread] $start $end]
}
rst_table $out {launch capture corner pairs "spread (ps)" "launch pin" "capture pin"} $rows
puts $out "Pairs by register group"
puts $out "-----------------------"
puts $out ""
puts $out "Bit indices are folded into ``\[*\]``, and each spread is given as the least and the"
puts $out "greatest of its group."
puts $out ""
set rows {}
foreach group [lsort -dictionary [dict keys $groups]] {
  lassign $group launch capture start end
  set by_corner {}
  foreach {corner spread} [dict get $groups $group] { dict lappend by_corner $corner $spread }
  set row [list $launch $capture $start $end [llength [dict get $by_corner SS]]]
  foreach corner $corners {
    set values [dict get $by_corner $corner]
    lappend row [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  lappend rows $row
}
rst_table $out [concat {launch capture "launch group" "capture group" pairs} [lmap corner $corners { string cat "$corner (ps)" }]] $rows
close $out

# Write every pair for other tools
set listing [open $report_dir/crossing_spread_pairs.tsv w]
puts $listing [join [concat launch_clock capture_clock launch_pin capture_pin [lmap corner $corners { string cat spread_ps_ $corner }]] \t]
dict for {key corners_spread} $spreads {
  puts $listing [join [concat $key [lmap corner $corners { format %.1f [dict get $corners_spread $corner] }]] \t]
}
close $listing

# Print the summary
puts "Crossing spread, limit $limit ps at SS and FF"
dict for {direction entry} $worst {
  lassign $entry spread start end
  puts [format "  %-8s to %-8s %-2s %6d pairs  worst %7.1f ps  %s to %s" {*}$direction [dict get $counts $direction] $spread $start $end]
}
puts "Table in $table, every pair in $report_dir/crossing_spread_pairs.tsv"

# Judge
if {$misses} {
  puts "FAIL crossing spread: $misses pair corners over $limit ps"
  exit 1
}

# Take a percentile of sorted values by nearest rank
proc percentile {sorted share} {
  set rank [expr {max(1, int(ceil($share * [llength $sorted] / 100.0)))}]
  return [lindex $sorted [expr {$rank - 1}]]
}

# Name the run that holds an exported file
# Sign-off keeps its netlist in layout/ and its parasitics in parasitics/ below the run folder.
proc run_folder {path} {
  set folder [file dirname $path]
  if {[file tail $folder] in {layout parasitics}} { set folder [file dirname $folder] }
  return $folder
}

# Name a register by its cell, as a literal
proc register {pin} {
  regsub {/[^/]+$} $pin {} cell
  return "``$cell``"
}

# Write the hand-off document, only after every pair has passed
# It goes to a temporary file first, so that a failure while writing leaves the committed copy intact.
if {![info exists ::env(REPORT_SPREAD_DOC)] || $::env(REPORT_SPREAD_DOC) eq ""} {
  puts "No document written: REPORT_SPREAD_DOC is not set"
  puts "PASS crossing spread"
  exit 0
}
set document $::env(REPORT_SPREAD_DOC)
set draft $document.part
if {[catch {open $draft w} out]} { stop "cannot write $draft: $out" }
puts $out ".. Generated by scripts/report_crossing_spread.tcl through make report-crossing-spread. Do not edit by hand."
puts $out ""
puts $out "Arrival spread at the synchronous crossings"
puts $out "==========================================="
puts $out ""
puts $out "This report covers every register pair between clk_core and a divided clock (clk_half or"
puts $out "clk_qtr), in both directions, on the routed database with propagated clocks. The spread of a"
puts $out "pair is the arrival of the capture clock at its register's clock pin less the arrival of the"
puts $out "launch clock at its register's clock pin, each taken midway between the early and the late"
puts $out "arrival. The specification allows a tenth of the core period either way at SS and at FF,"
puts $out "[format %g $limit] ps at speed grade $speed_grade, and every pair below is within it."
puts $out ""

puts $out "Spread by corner and clock pair"
puts $out "-------------------------------"
puts $out ""
puts $out "Percentiles are of the spread's magnitude over the pairs of each row."
puts $out ""
set rows {}
foreach corner $corners {
  foreach {launch capture} {clk_core clk_half clk_half clk_core clk_core clk_qtr clk_qtr clk_core} {
    set sizes {}
    dict for {key corners_spread} $spreads {
      if {[lrange $key 0 1] ne [list $launch $capture]} continue
      lappend sizes [expr {abs([dict get $corners_spread $corner])}]
    }
    if {![llength $sizes]} {
      lappend rows [list $corner $launch $capture 0 - - - -]
      continue
    }
    set sizes [lsort -real $sizes]
    lappend rows [concat [list $corner $launch $capture [llength $sizes]] \
      [lmap share {50 90 99 100} { format %.1f [percentile $sizes $share] }]]
  }
}
rst_table $out {corner launch capture pairs "50% (ps)" "90% (ps)" "99% (ps)" "100% (ps)"} $rows

puts $out "Worst pair by corner and clock pair"
puts $out "-----------------------------------"
puts $out ""
puts $out "A positive spread means that the capture clock arrives after the launch clock."
puts $out ""
set rows {}
foreach corner $corners {
  foreach {launch capture} {clk_core clk_half clk_half clk_core clk_core clk_qtr clk_qtr clk_core} {
    if {![dict exists $worst [list $launch $capture $corner]]} continue
    lassign [dict get $worst [list $launch $capture $corner]] spread start end
    lappend rows [list $corner $launch $capture [format %.1f $spread] [register $start] [register $end]]
  }
}
rst_table $out {corner launch capture "spread (ps)" "launch register" "capture register"} $rows

puts $out "Inputs"
puts $out "------"
puts $out ""
puts $out "ASAP7 has one set of extraction rules, so each level's parasitics were extracted once and"
puts $out "read at both corners."
puts $out ""
set rows {}
lappend rows [list "``$top_spef``" knot_tea [join $corners " and "] [clock format [file mtime $top_spef] -format {%Y-%m-%d %H:%M}]]
lappend rows [list "``$lane_spef``" "[lindex $lane_instances 0] to [lindex $lane_instances end]" [join $corners " and "] \
  [clock format [file mtime $lane_spef] -format {%Y-%m-%d %H:%M}]]
rst_table $out {parasitics "read for" corners written} $rows
set clean [expr {[string match "* with local changes" $commit] ? "with local changes" : "with a clean working tree"}]
puts $out "The top's netlist and parasitics come from the run ``[run_folder $top_netlist]`` and the lane's"
puts $out "from ``[run_folder $lane_netlist]``. The constraints were ``constraints/knot_tea.$mode.sdc`` with the"
puts $out "lane's exceptions from ``constraints/tea_lane.$mode.sdc``. The report ran at commit"
puts $out "[lindex $commit 0] $clean. ``make signoff`` routes, signs off and reports in one checkout, so in"
puts $out "that run this is also the commit of the routed database."
close $out
file rename -force $draft $document
puts "Document in $document"
puts "PASS crossing spread"
