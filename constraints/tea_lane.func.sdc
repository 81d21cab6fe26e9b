# Lane partition, functional mode

# Speed grade
source constraints/speed_grade.tcl

# Clocks
create_clock -name lclk -period [dict get $grade lclk] [get_ports lclk]
create_clock -name clk_core -period [dict get $grade clk_core] [get_ports clk_core]
set_clock_uncertainty -setup [dict get $grade lclk_setup] [get_clocks lclk]
set_clock_uncertainty -setup [dict get $grade clk_core_setup] [get_clocks clk_core]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Mode
# test_mode is low in functional operation, which selects the reset synchronizers.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional operation. The scan inputs of the flops keep their own setup and
# hold checks, so the shift paths are still repaired.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Condition bus
# The bus arrives at the top's port within the grade's budget after lclk, and the top's port
# buffer and wire to the lane pin take another 60 ps.
set condition [get_ports cond*]
set_input_delay {*}[at_mean_arrival lclk] -max [expr {[dict get $grade condition_in] + 60}] $condition
set_input_delay {*}[at_mean_arrival lclk] -min 0 $condition

# Core-side ports
# A path between a lane register and a top register takes one clk_core period. The top's share
# covers the long wires along the band to the merge nodes and the register bus, and the lane
# keeps the rest for its pin-to-register logic.
set top_share [grade_share lane_core_port]
set core_inputs [get_ports {core_rst_n lane_id* reg_sel reg_we reg_addr* reg_wdata* sync_toggle sync_id* link_ready}]
set core_outputs [get_ports {reg_ack reg_rdata* sync_pending link_valid link_event* link_bound*}]
set_input_delay {*}[at_mean_arrival clk_core] -max $top_share $core_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max $top_share $core_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $core_outputs

# Gray timebase
# The core side reads the bus as a clk_core input, and the lclk side through its synchronizer.
set timebase_top_share [grade_share timebase_top]
set timebase_lane_share [grade_share timebase_lane]
set_input_delay {*}[at_mean_arrival clk_core] -max $timebase_top_share [get_ports tb_gray*]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports tb_gray*]

# Lane reset
# lrst_n goes only to reset synchronizers, under the bound of the crossings, counted from its pin.
set_input_delay {*}[at_mean_arrival lclk] 0 [get_ports lrst_n]

# Scan chains
set_input_delay {*}[at_mean_arrival lclk] -max $top_share [get_ports {scan_in[0]}]
set_input_delay {*}[at_mean_arrival lclk] -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}[at_mean_arrival clk_core] -max $top_share [get_ports {scan_in[1]}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}[at_mean_arrival lclk] -max $top_share [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival lclk] -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival clk_core] -max $top_share [get_ports {scan_out[1]}]
set_output_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {scan_out[1]}]

# Crossings
# A crossing settles within one clk_core period, the shorter of the two.
set crossing_bound [grade_share crossing]
# The lane configuration settles within one lclk period.
set configuration_bound [grade_share lane_configuration]
source constraints/tea_lane.crossings.sdc
