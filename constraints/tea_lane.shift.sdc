# Lane partition, scan shift mode

# Clocks
create_clock -name lclk -period 10000 [get_ports lclk]
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Mode
# test_mode is high in shift, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high in shift, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains
set top_share 4000
set_input_delay {*}[at_mean_arrival lclk] -max $top_share [get_ports {scan_in[0]}]
set_input_delay {*}[at_mean_arrival lclk] -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}[at_mean_arrival clk_core] -max $top_share [get_ports {scan_in[1]}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}[at_mean_arrival lclk] -max $top_share [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival lclk] -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival clk_core] -max $top_share [get_ports {scan_out[1]}]
set_output_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {scan_out[1]}]

# Functional ports
set condition [get_ports cond*]
set_input_delay {*}[at_mean_arrival lclk] -max $top_share $condition
set_input_delay {*}[at_mean_arrival lclk] -min 0 $condition
set core_inputs [get_ports {core_rst_n lane_id* reg_sel reg_we reg_addr* reg_wdata* sync_toggle sync_id* link_ready}]
set core_outputs [get_ports {reg_ack reg_rdata* sync_pending link_valid link_event* link_bound*}]
set_input_delay {*}[at_mean_arrival clk_core] -max $top_share $core_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max $top_share $core_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $core_outputs

# Gray timebase
# The top's share is the tester's budget, and the lane keeps the functional mode's share of the
# grade's core period from the pin to the first stage.
source constraints/speed_grade.tcl
set timebase_top_share $top_share
set timebase_lane_share [grade_share timebase_lane]
set_input_delay {*}[at_mean_arrival clk_core] -max $timebase_top_share [get_ports tb_gray*]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports tb_gray*]

# Lane reset
set_input_delay {*}[at_mean_arrival lclk] 0 [get_ports lrst_n]

# Crossings
# Both clocks run at 100 MHz, and a crossing settles within one period.
set crossing_bound 10000
# The lane configuration keeps the bound of the functional mode at the requirements' grade.
set configuration_bound 1250
source constraints/tea_lane.crossings.sdc
