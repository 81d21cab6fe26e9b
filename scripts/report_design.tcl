# Routed design for the timing reports

source [file join [file dirname [info script]] report_inputs.tcl]

# Take the level and the mode
set level [input_setting REPORT_LEVEL {lane flat}]
set mode [input_setting REPORT_MODE {func shift}]
puts "Inputs ($level level, $mode mode, commit $commit)"

# Read the slow and fast corners
# The SRAM macro has a typical view alone, so that view serves both corners and the SDC
# derates its delays by 10%.
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date$suffix
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

# Read the netlists
# ASAP7 has one set of extraction rules, so the same parasitics serve both corners.
set lane_netlist [input_file REPORT_LANE_NETLIST "lane netlist" "no routed lane yet"]
set lane_spef [input_file REPORT_LANE_SPEF "lane SPEF" "no extracted lane yet"]
read_verilog $lane_netlist
if {$level eq "lane"} {
  set design tea_lane
  link_design tea_lane
  read_spef $lane_spef
  set lane_instances {}
} else {
  set design knot_tea
  set top_netlist [input_file REPORT_TOP_NETLIST "top netlist" "no routed top yet"]
  set top_spef [input_file REPORT_TOP_SPEF "top SPEF" "no extracted top yet"]
  read_verilog $top_netlist
  link_design knot_tea
  read_spef $top_spef
  set lane_instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == tea_lane" *] { get_full_name $cell }]]
  if {![llength $lane_instances]} { stop "the top netlist holds no tea_lane instance" }
  foreach instance $lane_instances {
    if {![llength [get_cells -quiet $instance/*]]} { stop "$instance is empty: the top netlist holds a tea_lane of its own" }
    read_spef -path $instance $lane_spef
  }
  puts "  lanes          [llength $lane_instances]: [join $lane_instances {, }]"
}

# Check that every driven net has parasitics
# A driver whose net reaches no load (an unused carry output, say) is left out of the SPEF.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set partial {}
set list ""
foreach line [split $annotation "\n"] {
  if {[regexp {Found \d+ unannotated} $line]} {
    set list missing
  } elseif {[regexp {Found \d+ partially unannotated} $line]} {
    set list partial
  } elseif {$list ne "" && [string trim $line] ne ""} {
    set driver [string trim $line]
    if {$list eq "missing"} {
      set object [get_ports -quiet $driver]
      if {![llength $object]} { set object [get_pins $driver] }
      set net [get_property $object net]
      if {$net in {"" NULL}} continue
      if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    }
    lappend $list $driver
  }
}
if {[llength $missing] || [llength $partial]} {
  stop "[llength $missing] driven nets without parasitics and [llength $partial] in part, first [lrange [concat $missing $partial] 0 4]"
}
puts "  parasitics     every driven net annotated"

# Read the mode's constraints with the clocks propagated
# The tree is flagged as built, so that the port budgets count from each clock's mean arrival.
set ::clock_tree_built 1
source constraints/speed_grade.tcl
set sdc constraints/$design.$mode.sdc
puts [format "  %-14s %s at speed grade %s" constraints $sdc $speed_grade]
read_sdc $sdc
set_propagated_clock [all_clocks]

# Look up lane names below one lane instance
# Ports of the lane become pins of its instance, and lclk becomes that lane's clock. A lookup that
# finds nothing stops the report, because the exception it feeds would be lost.
proc lane_lookup {instance clock command args} {
  if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
    stop "lane constraints: $command $args cannot be taken below $instance"
  }
  set patterns [lindex $args 0]
  switch $command {
    get_clocks {
      set found [get_clocks [lmap pattern $patterns { expr {$pattern eq "lclk" ? $clock : $pattern} }]]
    }
    get_cells {
      set found [get_cells [lmap pattern $patterns { string cat $instance / $pattern }]]
    }
    default {
      set found [get_pins [lmap pattern $patterns { string cat $instance / $pattern }]]
    }
  }
  if {![llength $found]} { stop "lane constraints: $command $patterns matches nothing below $instance" }
  if {$command eq "get_ports"} {
    foreach pin $found { dict set ::lane_port_pins $pin 1 }
  }
  return $found
}

# Apply a lane exception in the flat design
# A lane port is no startpoint or endpoint once the lane is flat, so -from and -to at a port
# become -through its pin, at the start or the end of the path.
proc lane_exception {command args} {
  set head {}
  set tail {}
  set rest {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-from -to} && $index + 1 < [llength $args]} {
      set objects [lindex $args [incr index]]
      set ports [llength [lmap object $objects { if {![dict exists $::lane_port_pins $object]} continue; set object }]]
      if {$ports == [llength $objects]} {
        # Start a bound from a lane port at the top's startpoints behind it, so that it is as specific
        # as the top's own bound on the same path, which it must outrank in the flat design
        if {$word eq "-from"} {
          set starts [lmap cell [get_fanin -to $objects -startpoints_only -only_cells] { get_full_name $cell }]
          if {[llength $starts]} { lappend head -from [get_cells $starts] }
          lappend head -through $objects
        } else {
          lappend tail -through $objects
        }
        continue
      }
      if {$ports} { stop "lane constraints: $command $word mixes lane ports and other objects" }
      lappend rest $word $objects
    } else {
      lappend rest $word
    }
  }
  $command {*}$head {*}$rest {*}$tail
  incr ::lane_exceptions
}

# Apply lane case analysis on inner pins only
# Case analysis on a lane port already comes from the top's own ports.
proc lane_case_analysis {value objects} {
  foreach object $objects {
    if {[dict exists $::lane_port_pins $object]} continue
    set_case_analysis $value $object
  }
}

# Read a file of the lane's constraints in its scope
# The sign-off helper for port budgets is left out, because port delays are the top's.
proc lane_source {scope file} {
  if {[file normalize $file] eq "/opt/signoff/sdc.tcl"} return
  set channel [open $file]
  set text [read $channel]
  close $channel
  $scope eval $text
}

# Take the lane's exceptions into every lane instance
# Clocks, port delays and drivers come from the top's SDC, so the lane's own are skipped. Any
# other command stops the report rather than be applied to the wrong names.
if {$level eq "flat"} {
  set lane_sdc constraints/tea_lane.$mode.sdc
  foreach instance $lane_instances {
    set lane [string range $instance [string length u_lane] end]
    set ::lane_port_pins {}
    set ::lane_exceptions 0
    set scope [interp create]
    foreach command {get_ports get_pins get_cells get_clocks} {
      interp alias $scope $command {} lane_lookup $instance lclk$lane $command
    }
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
      interp alias $scope $command {} lane_exception $command
    }
    foreach command {create_clock set_clock_uncertainty set_timing_derate set_driving_cell set_load
                     set_input_delay set_output_delay all_inputs all_outputs all_clocks at_mean_arrival} {
      interp alias $scope $command {} list
    }
    interp alias $scope set_case_analysis {} lane_case_analysis
    interp alias $scope source {} lane_source $scope
    if {[catch {lane_source $scope $lane_sdc} error]} { stop "lane constraints $lane_sdc below $instance: $error" }
    interp delete $scope
    if {!$::lane_exceptions} { stop "lane constraints $lane_sdc gave no exception below $instance" }
  }
  puts [format "  %-14s %s, %d exceptions in each lane" "lane SDC" $lane_sdc $::lane_exceptions]
}

# Measure a clock's arrival at a register clock pin in ps, midway between early and late, and late
proc clock_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    stop "no arrival of $clock at [get_full_name $pin] at $corner: $text"
  }
  return [list [expr {($early + $late) / 2.0}] $late]
}

# Keep the pins where a clock arrives
proc reached_by {clock pins} {
  lmap pin $pins {
    if {$clock ni [lmap other [get_property $pin clocks] { get_name $other }]} continue
    set pin
  }
}

# Find the register clock pins that a clock reaches
# The register queries also name registers behind a generated clock of this one, so only pins
# where the clock itself arrives are kept. Cells that pass the clock on (the divider clock
# gates) are no sinks of the tree, and neither are the top's scan lock-up latches, which only
# shift mode uses.
proc clock_sinks {clock} {
  set pins [reached_by $clock [all_registers -clock $clock -clock_pins]]
  set pins [lmap pin $pins {
    if {[string match scan_lockup* [get_full_name [get_property $pin instance]]]} continue
    set pin
  }]
  set rising [reached_by $clock [all_registers -rise_clock $clock -edge_triggered -clock_pins]]
  if {[llength $pins] != [llength $rising]} {
    stop "$clock reaches [expr {[llength $pins] - [llength $rising]}] registers on its falling edge or through a latch"
  }
  set sinks {}
  foreach pin $rising {
    set cell [get_cells -of_objects $pin]
    set drives_clock 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} { set drives_clock 1 }
    }
    if {!$drives_clock} { lappend sinks $pin }
  }
  if {![llength $sinks]} { stop "$clock reaches no register" }
  return $sinks
}
