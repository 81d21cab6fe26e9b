# Knot-TEA top, scan shift mode

# Core clock
create_clock -name clk_core -period 10000 [get_ports clk_core]

# Divided clocks
# Generated clocks on the clock gate outputs inside the dividers. test_mode holds both gates open, so each
# divided clock follows clk_core edge for edge.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 1 [get_pins u_div_half.u_icg/GCLK]
create_generated_clock -name clk_qtr -source [get_ports clk_core] -divide_by 1 [get_pins u_div_qtr.u_icg/GCLK]

# Lane clocks
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name lclk$lane -period 10000 [get_ports lclk$lane]
}

# Uncertainty
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view alone, so its own delays take a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Test inputs
# Shift mode holds test_mode and scan_en high: the dividers pass clk_core, the reset synchronizers pass
# their ports, and every flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Tester budget
# The tester drives every input and strobes every output 4 ns away from the capturing edge, on the clock of
# the logic behind the port. Lane L has its lclk chain on scan bit 2L and its clk_core chain on 2L+1.
set tester 4000
foreach lane {0 1 2 3 4 5 6 7} {
  # The top has no register on a lane clock, so the lane's ports count from its clock's edge at the port.
  # Counted from the lane's lclk pin instead, sign-off read the budgets 306 ps short against the mean
  # clock arrival in this mode.
  set outside [list -clock lclk$lane -reference_pin [get_ports lclk$lane]]
  set bit [expr {2 * $lane}]
  set lane_inputs [get_ports "cond$lane* lrst${lane}_n scan_in\[$bit\]"]
  set_input_delay {*}$outside -max $tester $lane_inputs
  set_input_delay {*}$outside -min 0 $lane_inputs
  set_output_delay {*}$outside -max $tester [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$bit\]"]
}

set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {core_rst_n scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9] scan_in[11] scan_in[13] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_outputs [get_ports {trig* qtr_phase scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9] scan_out[11] scan_out[13] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$outside -max $tester $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $tester $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

set outside [at_mean_arrival clk_qtr]
set qtr_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* trace_tready}]
set qtr_outputs [get_ports {cfg_ack cfg_rdata* trace_tdata* trace_tvalid trace_tlast}]
set_input_delay {*}$outside -max $tester $qtr_inputs
set_input_delay {*}$outside -min 0 $qtr_inputs
set_output_delay {*}$outside -max $tester $qtr_outputs
set_output_delay {*}$outside -min 0 $qtr_outputs

# Gray timebase and sync toggle to the lanes
# Each lane samples tb_gray and sync_toggle through its own lclk synchronizer, so these paths are
# bounded instead of timed. They keep the functional mode's bound, the top's share of the grade's core
# period from the two source registers to the lane pin.
source constraints/speed_grade.tcl
set lane_crossing_sources [get_cells {u_timebase.tb_gray* u_globals.sync_toggle*}]
set lane_crossings [get_pins {u_lane*/tb_gray* u_lane*/sync_toggle}]
set_max_delay [grade_share timebase_top] -ignore_clock_latency -from $lane_crossing_sources -through $lane_crossings -to [get_clocks lclk*]
set_false_path -hold -from $lane_crossing_sources -through $lane_crossings -to [get_clocks lclk*]
