# Top clock tree

# Plan
#
# clk_core enters on the south edge in the middle of the centre. Its trunk runs west and east along
# the band to the clk_core pin on each lane's south edge, and north into the centre, where the two
# divider gates make clk_half and clk_qtr. One tree is built over all of it. The tree builder
# balances each lane pin against the lane's own insertion, which the lane's views give as about
# 135 ps at SS and 80 ps at FF, and the gated branches against the free ones, so that every register
# of the block, lanes included, sees its clock edge at about the same time.
#
#   clock      sinks                                 insertion at SS        skew
#   clk_core   7,990 registers, 8 lane pins          600 ps, lane pins      100 ps across both levels
#                                                    at 350 ps at most
#   clk_half   570 registers, 8 SRAMs                700 ps                 100 ps to clk_core
#   clk_qtr    340 registers                         700 ps                 100 ps to clk_core
#   lclk0-7    the lane pin straight below the port  400 ps                 lane only
#
# Every register pair that crosses between clk_core and a divided clock lies in the centre, and the
# arrivals of each pair must lie within 100 ps of each other at SS and FF. Port registers (trig,
# qtr_phase, the clk_qtr port registers, the ends of the top scan chains) are ordinary leaves of the
# balanced tree, within 5% of their period or 30 ps of their clock's mean arrival.
#
# The SRAMs stay on clk_half while the tree is built. This tree builder gives each SRAM clock pin a
# leaf of its own on a branch shared with registers and balances it with them, so the SRAMs are
# clocked with the registers that write and read them. Their hold time of 50 ps is met partly by
# clocking the registers that write their data a little later, and the rest by the repair below. The
# stage report prints the arrivals, the crossing spread and the port register offsets.

# Constrain the ports against the built tree
# The output delays are removed first, because those with a reference pin would be added beside the
# ones of the placement instead of replacing them.
foreach clock [all_clocks] { unset_output_delay -clock $clock [all_outputs] }
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Free the kit's delay buffers for hold repair, and keep hold buffers one site apart
# The repairs put clusters of small buffers beside the SRAM pins, whose M1 pins then need more M2 than a
# global-route cell there holds: the last overflow was a few single M2 tracks at such clusters.
unset_dont_use $::env(HOLD_BUFFER_CELLS)
set_placement_padding -masters [concat {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} $::env(HOLD_BUFFER_CELLS)] \
  -left 1 -right 1

# Keep the multiplexer cells one site apart
# At the 1.2 GHz grade about 120 AO32 cells of the read and trace multiplexers gathered in the band's
# centre below the trace pins, and global routing ended with single tracks over on three gcell edges there
# and at the band's top edge. One site on each side took it to one edge.
set_placement_padding -masters [get_lib_cells {AO32x1_ASAP7_75t_* AO32x2_ASAP7_75t_*}] -left 1 -right 1

# Clock the SRAM write data registers later
# An SRAM input holds 50 ps past its clock, more than a register's clock-to-output at FF, and the SRAMs
# sit on one balanced tree with the registers that write their data, so the hold repair padded the SRAM
# data inputs. An earlier branch for the SRAMs saves nothing, because the wire from the clk_half gate to
# the SRAMs takes as long as the buffers that it skips. The data registers get a clock buffer of their
# own under each of their leaves instead, about 13 ps at FF. A BUFx4 there, about 24 ps, moved the
# padding onto the registers' own inputs.
set data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name =~ wd_in*"]
set data_registers [lmap cell [get_fanin -to $data_pins -startpoints_only -only_cells] {
  if {[get_name $cell] eq ""} continue
  set cell
}]
set leaves {}
foreach pin [get_pins -of_objects $data_registers -filter "is_register_clock"] {
  dict lappend leaves [get_name [get_nets -of_objects $pin]] $pin
}
set inserted 0
dict for {leaf pins} $leaves {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -buffer_name sram_data_clock -net_name sram_data_clock
  incr inserted
}
puts "cts: [llength $data_registers] SRAM data registers under $inserted buffers of their own"

# Order the top scan chains along the built tree
source [file join [file dirname [info script]] scan_order.tcl]

# Repair setup, then hold, on the propagated clocks
# The delay buffers stay barred while setup is repaired, because its sizing of paths that meet took
# them for the port buffers and so moved hundreds of hold buffers onto the condition bus pins.
estimate_parasitics -placement
set_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing_helper -setup
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing_helper -hold

# Pad the core reset synchronizer for shift mode
# In shift mode the tester may change core_rst_n right at the clk_core edge, a hold check that the
# functional constraints cut, so the repair above never sees it. After the tree the first stage missed
# it by 36 ps at SS and 31 ps at FF, and five small buffers add about 50 ps at FF.
foreach step {1 2 3 4 5} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins u_core_reset.first*/D] \
    -buffer_name reset_hold -net_name reset_hold
}

# Put back the port buffers that the placement repairs took away
# The setup repair of placement removed the input buffer of core_rst_n, which then met the reset bypass
# gate directly, and sign-off wants every data input to meet a buffer first. The new buffers are kept
# from the later repairs.
set restored 0
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] in {scan_en test_mode}} continue
  set net [get_nets -of_objects $port]
  set bare 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {![string match {BUF*} $cell] && ![string match {HB*} $cell]} { set bare 1 }
  }
  if {!$bare} continue
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -buffer_name input_restored -net_name input_restored]
  set_dont_touch $buffer
  incr restored
}
puts "cts: $restored port buffers restored"

# Repair the nets behind scan_en and test_mode
# Both modes hold the two ports constant, and the timer gives a constant net's driver no slew, so the
# repairs of placement saw none on the scan enable tree. They are repaired here with both ports free.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Size up the scan enable tree
# A small buffer at the end of the tree gave the lane scan_en pins a slew of 296 ps at SS, above their
# 282 ps. Every buffer of the tree becomes at least a BUFx4f and is kept from the later repairs, which
# see the tree constant again.
set nets [list [get_nets -of_objects [get_ports scan_en]]]
set sized 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set buffer [get_property $pin instance]
    if {![string match BUF* [get_property $buffer ref_name]]} continue
    if {[regexp {BUFx(2|3)_} [get_property $buffer ref_name]]} {
      replace_cell $buffer BUFx4f_ASAP7_75t_R
      incr sized
    }
    set_dont_touch $buffer
    lappend nets [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  }
}
puts "cts: $sized scan enable buffers sized up"

# Legalize the new and repaired cells
detailed_placement
check_placement -verbose
