# Lane clock tree

# Plan
#
# clk_core enters at the middle of the south edge and lclk at the middle of the north edge.
# Each clock gets one tree from its own pin over the whole lane, of LVT buffers with wires
# estimated on M5. The lane has no clock gates, so every sink is a flop.
#
#   clock     sinks    insertion at SS    skew
#   clk_core  2,300    250 ps at most     80 ps at most
#   lclk      2,300    400 ps at most     80 ps at most
#
# The top's clk_core budget is 600 ps, of which about 350 ps reach the lane pin. Port registers
# (link, register bus and sync registers on clk_core) are ordinary leaves of the balanced tree,
# and each must lie within 5% of its period or 30 ps of its clock's mean arrival. The stage
# report prints every port register's offset.
#
# The cond capture registers are the exception. They hang on a branch of their own, two buffers
# from the lclk port, and take the bus ahead of the mean, inside the 5% of the lclk period that
# the rule allows (52.1 ps at the 1.2 GHz grade's 1.0417 ns). The lane's hold check on cond,
# which counts from the mean, then needs no delay cells on the bus.

# Find the cond capture registers, the first registers behind the cond ports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set capture {}
foreach bterm [$block getBTerms] {
  if {![string match {cond\[*} [$bterm getName]]} continue
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend capture $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
      }
    }
  }
}
set capture [lsort -unique $capture]
puts "Condition capture: [llength $capture] registers"

# Split them into a west and an east half
set placed {}
foreach inst $capture {
  set box [$inst getBBox]
  lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
}
set placed [lsort -real -index 0 $placed]
set half [expr {[llength $placed] / 2}]

# Drive each half from a buffer at its centre, off the lclk port net
# The branch is RVT, which slows more than LVT from FF to SS, so for the offset that SS allows
# it gains more hold at FF.
set port_net [[$block findBTerm lclk] getNet]
set driver_inputs {}
foreach side {west east} part [list [lrange $placed 0 $half-1] [lrange $placed $half end]] {
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $part {
    lassign $entry x y inst
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins [get_pins "[$inst getName]/CLK"]
  }
  set centre [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
  set driver [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins -load_pins_on_diff_nets \
    -location $centre -buffer_name cond_clock_$side -net_name cond_clock_$side]
  set driver [$block findInst [get_full_name $driver]]
  set input [$driver findITerm A]
  $input disconnect
  $input connect $port_net
  [[$driver findITerm Y] getNet] setSigType CLOCK
  lappend driver_inputs [get_pins "[$driver getName]/A"]
  puts [format "Condition capture: %s half, %d registers under %s at (%.1f, %.1f)" $side [llength $part] \
    [$driver getName] {*}$centre]
}

# Put one buffer beside the lclk pin in front of both
set pin_box [[lindex [[$block findBTerm lclk] getBPins] 0] getBBox]
set beside [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu) - 2.0}]]
set root [insert_buffer -buffer_cell BUFx3_ASAP7_75t_R -load_pins $driver_inputs \
  -location $beside -buffer_name cond_clock_root -net_name cond_clock_root]
set root [$block findInst [get_full_name $root]]
[[$root findITerm Y] getNet] setSigType CLOCK

# Constrain the ports against the built tree
# The output delays set before the tree are removed first, because the new ones, which name a
# reference pin, would be added beside them rather than replace them.
foreach clock [all_clocks] { unset_output_delay -clock $clock [all_outputs] }
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)

# Hold the capture registers within 72% of the port register window ahead of the tree's mean at SS
# The gated branches make the lclk tree's depth depend on the RTL, so the branch is lengthened in
# front of its root, one buffer at a time, until it lies within the port register rule with margin.
# Routing moved the branch by up to 8 ps against the mean, which the margin covers.
set ahead_limit [expr {0.72 * 0.05 * [get_property [get_clocks lclk] period]}]
puts [format "Condition capture: target %.1f ps ahead of the lclk mean at SS at most" $ahead_limit]
estimate_parasitics -placement
set capture_pins [lmap inst $capture { get_pins "[$inst getName]/CLK" }]
proc late_mean {pins} {
  set values [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set lengthened 0
while {1} {
  set ahead [expr {[late_mean [all_registers -clock lclk -rise_clock lclk -clock_pins]] - [late_mean $capture_pins]}]
  puts [format "Condition capture: %.1f ps ahead of the lclk mean at SS" $ahead]
  if {$ahead <= $ahead_limit} break
  if {$lengthened == 4} {
    error [format "Condition capture: %.1f ps ahead of the lclk mean after four buffers, target %.1f ps" $ahead $ahead_limit]
  }
  set root [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins "[$root getName]/A"] \
    -location $beside -buffer_name cond_clock_delay -net_name cond_clock_delay]
  set root [$block findInst [get_full_name $root]]
  [[$root findITerm Y] getNet] setSigType CLOCK
  estimate_parasitics -placement
  incr lengthened
}

# Keep hold buffers and leaf clock buffers one site apart
# The lane's global-route overflow sat over clusters of hold buffers and of BUFx12f leaf buffers in the
# lane's middle, whose M1 pins need more M2 than a global-route cell holds, as at the top's SRAM pins.
set_placement_padding -masters [get_lib_cells {BUFx2_ASAP7_75t_* BUFx4_ASAP7_75t_* BUFx12f_ASAP7_75t_L}] \
  -left 1 -right 1

# Repair setup and hold on the propagated clocks
repair_timing_helper

# Repair the nets behind scan_en and test_mode
# Both modes hold the two ports constant, and the timer gives a constant net's driver no slew, so no
# repair sees the scan enable tree, which also reaches the clock gates' test enables. It is repaired
# here with both ports free, with half the limit in reserve, because routing took the tree from
# within 20% of the slew limit at this stage to 10% over it at SS.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 50 -cap_margin 50
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalize the repaired cells
detailed_placement
check_placement -verbose
