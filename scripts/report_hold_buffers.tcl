# Hold buffer classes

source [file join [file dirname [info script]] report_inputs.tcl]
source flow/common/spare_cells.tcl

# Take the stage, the stage before it and the lane views
set mode [input_setting REPORT_MODE {func shift}]
puts "Inputs ($mode mode, commit $commit)"
set stage_def [input_file REPORT_HOLD_DEF "stage DEF"]
set before_def ""
if {[info exists ::env(REPORT_HOLD_BEFORE_DEF)] && $::env(REPORT_HOLD_BEFORE_DEF) ne ""} {
  set before_def [input_file REPORT_HOLD_BEFORE_DEF "earlier DEF"]
}
set lane_lef [input_file REPORT_LANE_LEF "lane LEF"]
set lane_lib [input_file REPORT_LANE_FAST_LIB "lane Liberty"]

# Read the cells and the fast corner, where the repairs find nearly all hold
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $lane_lef
foreach vt {RVT LVT SLVT} {
  foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_$date$suffix
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $lane_lib

# Read the stage
read_def $stage_def
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} { stop "$stage_def holds no placed design" }

# Time the stage on its built tree
# Placement estimates serve, because the wires change no group or clock of a path.
set sdc constraints/knot_tea.$mode.sdc
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { stop "$sdc: $message" }
set_propagated_clock [all_clocks]
set ::env(PLATFORM_DIR) $platform
source flow/knot_tea/wire_rc.tcl
estimate_parasitics -placement
puts [format "  %-14s %s" constraints $sdc]

# Take the repair's buffers from the earlier stage's DEF
set earlier {}
if {$before_def ne ""} {
  set channel [open $before_def]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline -line {^\s*-\s+(hold\d+)\s} $text] { dict set earlier $name 1 }
  unset text
}

# Tell repeaters from other cells
# A repeater has one signal input and one signal output and no state: buffers, inverters and the
# repair's own hold buffers.
proc repeater {inst} {
  global repeaters
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists repeaters($name)]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      switch [$mterm getIoType] {
        INPUT { incr inputs }
        OUTPUT { incr outputs }
      }
    }
    set repeaters($name) [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential] && ![$master isBlock]}]
  }
  return $repeaters($name)
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc plain {name} { string map {\\ ""} $name }

# Follow a net through repeaters to the pins that end it
proc endpoints {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[repeater $inst]} {
        lappend nets [[output_of $inst] getNet]
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend found [list pin $iterm]
      } else {
        # Past other logic the timer names the endpoints
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
          set end_name [get_full_name $end]
          if {[string first / $end_name] < 0} {
            lappend found [list port $end_name]
          } else {
            lappend found [list pin [sta::sta_to_db_pin $end]]
          }
        }
      }
    }
  }
  return $found
}

# Follow a net back through repeaters to the pin that launches it
proc launch {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![repeater $inst]} { return "[plain [$inst getName]]/[[$driver getMTerm] getName]" }
    set net [[input_of $inst] getNet]
  }
  return ""
}

# Name the endpoint group of a pin, or nothing when it fits none
# Lane pins go by their port name, because the lane is a macro here.
proc group_of {kind object} {
  if {$kind eq "port"} {
    return [expr {[string match scan_out* $object] ? "scan" : "other"}]
  }
  set inst [$object getInst]
  set master [$inst getMaster]
  set pin [[$object getMTerm] getName]
  if {[$master getName] eq "tea_lane"} {
    if {[string match cond* $pin]} { return condition }
    if {[string match scan_in* $pin]} { return scan }
    foreach pattern {link_* reg_* sync_* tb_gray* lane_id*} {
      if {[string match $pattern $pin]} { return lane }
    }
    return ""
  }
  if {[string match fakeram* [$master getName]]} { return sram }
  if {[$master isBlock]} { return "" }
  if {[$master isSequential]} { return [expr {$pin eq "SI" ? "scan" : "other"}] }
  return ""
}

proc endpoint_name {kind object} {
  if {$kind eq "port"} { return $object }
  return "[plain [[$object getInst] getName]]/[[$object getMTerm] getName]"
}

# Find the worst hold path through a pin and keep its clocks and endpoint
# A path object is freed by the next search, so its properties are read at once.
proc hold_path {pin_name} {
  set paths [find_timing_paths -through [get_pins $pin_name] -path_delay min -sort_by_slack]
  if {![llength $paths]} { return {untimed untimed "" ""} }
  set path [lindex $paths 0]
  set clocks {}
  foreach side {startpoint_clock endpoint_clock} {
    set clock [get_property $path $side]
    lappend clocks [expr {$clock eq "" ? "none" : [get_name $clock]}]
  }
  return [list {*}$clocks [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

# Classify every hold buffer of the repairs
# Only the repair's own hold<number> cells count. Spare buffers and delay cells keep their spare_
# names once an ECO uses them, so they are never taken for hold buffers and are listed apart.
report_spare_cells
set groups {condition scan lane sram other}
set titles {condition "condition bus pins" scan "scan links" lane "lane link and register buses" sram "SRAM pins" other other}
set buffers {}
set unclassified {}
set mixed 0
set cache {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name]} continue
  if {![repeater $inst]} { stop "$name is a [[$inst getMaster] getName], not a buffer" }
  set output [output_of $inst]
  set ends [endpoints [$output getNet]]
  set source [launch [[input_of $inst] getNet]]
  if {![llength $ends]} {
    lappend unclassified "$name drives nothing"
    continue
  }

  # Time the chain once for all its buffers
  set key [list $source [lsort [lmap end $ends { endpoint_name {*}$end }]]]
  if {![dict exists $cache $key]} { dict set cache $key [hold_path "$name/[[$output getMTerm] getName]"] }
  lassign [dict get $cache $key] launch_clock capture_clock timed_end slack

  # Group by the endpoints, and by the timed endpoint where they differ
  set found {}
  foreach end $ends {
    set group [group_of {*}$end]
    if {$group eq ""} {
      lappend unclassified "$name reaches [endpoint_name {*}$end]"
      continue
    }
    dict set found [endpoint_name {*}$end] $group
  }
  if {![dict size $found]} continue
  set kinds [lsort -unique [dict values $found]]
  if {[llength $kinds] == 1} {
    set group [lindex $kinds 0]
  } else {
    incr mixed
    set group [expr {[dict exists $found $timed_end] ? [dict get $found $timed_end] : [lindex $kinds 0]}]
  }
  set repair [expr {[dict exists $earlier $name] ? "earlier" : "stage"}]
  lassign [$inst getLocation] x y
  lappend buffers [list $name $repair $group "$launch_clock>$capture_clock" $source $x $y]
}
puts "Hold buffers: [llength $buffers] classified, [dict size $cache] timed chains, $mixed reaching more than one group"

# Count by group for the earlier and this stage's repairs
set stage_name [file tail $stage_def]
set repairs [expr {$before_def eq "" ? {stage} : {earlier stage}}]
set heads [expr {$before_def eq "" ? [list $stage_name] : [list [file tail $before_def] "added since"]}]
proc count {args} {
  set fields {repair 1 group 2 pair 3}
  set total 0
  foreach buffer $::buffers {
    set match 1
    foreach {field value} $args {
      if {[lindex $buffer [dict get $fields $field]] ne $value} { set match 0 }
    }
    incr total $match
  }
  return $total
}
puts ""
puts "Hold buffers by endpoint group, $stage_name, $mode mode"
puts [format "  %-30s %s %8s" "endpoint group" [join [lmap head $heads { format %14s $head }] " "] total]
foreach group $groups {
  set cells [lmap repair $repairs { format %14d [count group $group repair $repair] }]
  puts [format "  %-30s %s %8d" [dict get $titles $group] [join $cells " "] [count group $group]]
}
set cells [lmap repair $repairs { format %14d [count repair $repair] }]
puts [format "  %-30s %s %8d" total [join $cells " "] [llength $buffers]]

# Count by launching and capturing clock
set pairs [lsort -unique [lmap buffer $buffers { lindex $buffer 3 }]]
foreach repair $repairs head $heads {
  puts ""
  puts "Hold buffers by launching and capturing clock, $head"
  puts [format "  %-22s %s %8s" "clocks" [join [lmap group $groups { format %10s $group }] " "] total]
  foreach pair $pairs {
    set total [count pair $pair repair $repair]
    if {!$total} continue
    set cells [lmap group $groups { format %10d [count pair $pair repair $repair group $group] }]
    puts [format "  %-22s %s %8d" [string map {> " to "} $pair] [join $cells " "] $total]
  }
}

# Name the blocks that launch most of each group
puts ""
puts "Largest launching blocks by group, all repairs"
foreach group $groups {
  set blocks {}
  foreach buffer $buffers {
    lassign $buffer name repair kind pair source
    if {$kind ne $group} continue
    regexp {^[^./\[]+} $source top
    dict incr blocks $top
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $blocks]
  puts [format "  %-30s %s" [dict get $titles $group] [join [lmap {top total} [lrange $ranked 0 9] { string cat $top " " $total }] ", "]]
}

# Place each buffer in a part of the floorplan
# The band lies below the lanes and the strip above them; the centre is the widest gap between
# lanes, where the SRAMs stand.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tea_lane"} { lappend lanes [$inst getBBox] }
}
if {[llength $lanes] < 2} { stop "$stage_def holds [llength $lanes] lanes" }
set lanes [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $lanes]
set lane_bottom [[lindex $lanes 0] yMin]
set lane_top [[lindex $lanes 0] yMax]
set widest 0
foreach left [lrange $lanes 0 end-1] right [lrange $lanes 1 end] {
  if {[$right xMin] - [$left xMax] > $widest} {
    set widest [expr {[$right xMin] - [$left xMax]}]
    set centre [list [$left xMax] [$right xMin]]
  }
}
proc region {x y} {
  lassign $::centre west east
  set side [expr {$x < $west ? "west" : ($x >= $east ? "east" : "centre")}]
  if {$y < $::lane_bottom} { return "band, $side" }
  if {$y >= $::lane_top} { return "strip above the lanes" }
  if {$side eq "centre"} { return "centre above the band" }
  return "beside a lane"
}
set places {"band, west" "band, centre" "band, east" "centre above the band" "strip above the lanes" "beside a lane"}
set dbu [$block getDbUnitsPerMicron]
puts ""
puts [format "Where the buffers of %s stand (centre from x = %.1f to %.1f um, band below y = %.1f um)" \
  [lindex $heads end] [expr {double([lindex $centre 0]) / $dbu}] [expr {double([lindex $centre 1]) / $dbu}] \
  [expr {double($lane_bottom) / $dbu}]]
puts [format "  %-24s %s %8s" "region" [join [lmap group $groups { format %10s $group }] " "] total]
foreach place $places {
  set row {}
  set total 0
  foreach group $groups {
    set number 0
    foreach buffer $buffers {
      lassign $buffer name repair kind pair source x y
      if {$repair eq "stage" && $kind eq $group && [region $x $y] eq $place} { incr number }
    }
    lappend row [format %10d $number]
    incr total $number
  }
  puts [format "  %-24s %s %8d" $place [join $row " "] $total]
}

# Judge
set failures {}
if {![llength $buffers]} { lappend failures "no hold buffer (hold<number>) in $stage_def" }
if {[llength $unclassified]} {
  foreach line [lrange $unclassified 0 9] { puts "  unclassified: $line" }
  lappend failures "[llength $unclassified] endpoints of hold buffers fit no group"
}
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL hold buffers: $failure" }
  exit 1
}
puts "PASS hold buffers: every one of [llength $buffers] in a group"
