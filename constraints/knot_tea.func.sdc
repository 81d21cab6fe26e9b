# Knot-TEA top, functional mode

# Speed grade
source constraints/speed_grade.tcl

# Core clock
create_clock -name clk_core -period [dict get $grade clk_core] [get_ports clk_core]
set_clock_uncertainty -setup [dict get $grade clk_core_setup] [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Divided clocks
# Generated clocks on the clock gate outputs inside the dividers. A gate passes the high phase of every
# second or fourth clk_core cycle, so each divided clock rises with clk_core and stays high for half a
# clk_core period.
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} [get_pins u_div_half.u_icg/GCLK]
create_generated_clock -name clk_qtr -source [get_ports clk_core] -edges {1 2 9} [get_pins u_div_qtr.u_icg/GCLK]
set_clock_uncertainty -setup [dict get $grade clk_half_setup] [get_clocks clk_half]
set_clock_uncertainty -setup [dict get $grade clk_qtr_setup] [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [get_clocks {clk_half clk_qtr}]

# Lane clocks
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name lclk$lane -period [dict get $grade lclk] [get_ports lclk$lane]
}
set_clock_uncertainty -setup [dict get $grade lclk_setup] [get_clocks lclk*]
set_clock_uncertainty -hold 8 [get_clocks lclk*]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view alone, so its own delays take a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Test inputs
# Functional mode holds test_mode and scan_en low, so the dividers divide and the flops take D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Condition buses
# The registers that capture a condition bus are inside its lane. Where the lane is a hardened block,
# the mean clock arrival that at_mean_arrival takes leaves them out and would count the budget from
# the lclk port's edge, so the budget counts from the clock's arrival at the lane's lclk pin instead,
# the nearest point to those registers that the top can name. The lane's own insertion to them (about
# 150 ps at SS and 76 ps at FF) still falls on the top's side, so the top pads each bit for hold,
# although the chip, whose tree balances the launching registers against the block's whole insertion,
# needs none. Timed flat, the lane's registers are seen and the budget counts from their mean arrival.
foreach lane {0 1 2 3 4 5 6 7} {
  set outside [at_mean_arrival lclk$lane]
  if {"-reference_pin" ni $outside && [get_property [get_cells u_lane$lane] is_macro]} {
    set outside [list -clock lclk$lane -reference_pin [get_pins u_lane$lane/lclk]]
  }
  set_input_delay {*}$outside -max [dict get $grade condition_in] [get_ports cond$lane*]
  set_input_delay {*}$outside -min 0 [get_ports cond$lane*]
}

# Register port
set outside [at_mean_arrival clk_qtr]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$outside -max [dict get $grade register_port] $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max [dict get $grade register_port] $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# Local register reads
# The bridge loads bus_addr and bus_we at the start edge of an access, samples the local read data two
# clk_core edges later, at step[0], and holds the sample one edge after that, at step[1]. Both request
# registers stay put until the next start, at least 16 cycles on, which assertions in the bridge check at
# the sample and at the hold.
set read_request [get_cells {u_bridge.bus_addr* u_bridge.bus_we*}]
set read_sample [get_cells u_bridge.local_sample*]
set read_held [get_cells u_bridge.local_held*]
# The read decode has two core periods to the sample.
set_multicycle_path 2 -setup -from $read_request -to $read_sample
# Its hold check stays at the start edge, as for a single-cycle path.
set_multicycle_path 1 -hold -from $read_request -to $read_sample
# Logic from the request to the held data has three core periods.
set_multicycle_path 3 -setup -from $read_request -to $read_held
# Its hold check stays at the start edge too.
set_multicycle_path 2 -hold -from $read_request -to $read_held

# Trace stream
set trace_outputs [get_ports {trace_tdata* trace_tvalid trace_tlast}]
set_input_delay {*}$outside -max [dict get $grade trace_ready_in] [get_ports trace_tready]
set_input_delay {*}$outside -min 0 [get_ports trace_tready]
set_output_delay {*}$outside -max [dict get $grade trace_data_out] $trace_outputs
set_output_delay {*}$outside -min 0 $trace_outputs

# Triggers
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max [dict get $grade trigger_out] [get_ports trig*]
set_output_delay {*}$outside -min 0 [get_ports trig*]

# Quarter-rate phase
# The debug fabric samples qtr_phase on clk_core beside the triggers, so it takes their budget.
set_output_delay {*}$outside -max [dict get $grade trigger_out] [get_ports qtr_phase]
set_output_delay {*}$outside -min 0 [get_ports qtr_phase]

# Gray timebase and sync toggle to the lanes
# Each lane samples tb_gray and sync_toggle through its own lclk synchronizer, and one bit changes at a
# time, so these paths are bounded instead of timed. The bound is less than one core period, split
# between the centre register to the lane pin and the lane's own share. sync_toggle is also read on
# clk_core in the lane, and that path stays timed.
# The bounds start at the two source registers. Written from clk_core, sign-off's exception check found
# no path under them at the 1.2 GHz grade's periods, although the timer applied them.
set lane_crossing_sources [get_cells {u_timebase.tb_gray* u_globals.sync_toggle*}]
set lane_crossings [get_pins {u_lane*/tb_gray* u_lane*/sync_toggle}]
set_max_delay [grade_share timebase_top] -ignore_clock_latency -from $lane_crossing_sources -through $lane_crossings -to [get_clocks lclk*]
set_false_path -hold -from $lane_crossing_sources -through $lane_crossings -to [get_clocks lclk*]

# Resets
# Both resets enter asynchronously and meet a synchronizer first, so they are bounded to one core period
# instead of timed.
set_input_delay 0 -clock clk_core [get_ports core_rst_n]
foreach lane {0 1 2 3 4 5 6 7} {
  set_input_delay 0 -clock lclk$lane [get_ports lrst${lane}_n]
}
set reset_inputs [get_ports {core_rst_n lrst*_n}]
set_max_delay [grade_share reset] -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Scan ports
# Scan data is ignored while scan_en is low, but the ports keep a budget here: half a core period each
# way on the chain's clock. Lane L has its lclk chain on bit 2L and its clk_core chain on 2L+1.
set scan_budget [grade_share scan_port]
foreach lane {0 1 2 3 4 5 6 7} {
  set outside [at_mean_arrival lclk$lane]
  set bit [expr {2 * $lane}]
  set_input_delay {*}$outside -max $scan_budget [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$outside -max $scan_budget [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$bit\]"]
}
set outside [at_mean_arrival clk_core]
set core_bits {1 3 5 7 9 11 13 15 16 17 18}
set core_scan_inputs [get_ports [lmap bit $core_bits { string cat "scan_in\[" $bit "\]" }]]
set core_scan_outputs [get_ports [lmap bit $core_bits { string cat "scan_out\[" $bit "\]" }]]
set_input_delay {*}$outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
