# Lane partition, clock-domain crossings

# Each crossing keeps a bound from the launching register or port, without clock latency, and
# has no hold check. The mode's constraints set crossing_bound, configuration_bound, top_share and
# the timebase shares.

# Gray timebase, clk_core to lclk
# The spread of the Gray bus must stay below one core period, so that at most one bit is in
# flight when lclk samples it. The top's share runs from its Gray register to the lane pin and
# is the input delay, and the lane keeps timebase_lane_share from the pin to the first stage.
set timebase_first [get_pins {u_event_former.u_timebase_sync.stage?0?*/D}]
set_max_delay -ignore_clock_latency [expr {$timebase_top_share + $timebase_lane_share}] -from [get_ports tb_gray*] -to $timebase_first
# The first stage of the timebase synchronizer resolves late samples, so no hold relation exists.
set_false_path -hold -from [get_ports tb_gray*] -to $timebase_first

# FIFO write pointer, lclk to clk_core
# The Gray pointer changes one bit at a time, so its bits need only settle within a period.
set write_pointer_first [get_pins {u_fifo.u_write_sync.stage?0?*/D}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks lclk] -to $write_pointer_first
# The first stage of the write pointer synchronizer resolves late samples.
set_false_path -hold -from [get_clocks lclk] -to $write_pointer_first

# FIFO read pointer, clk_core to lclk
# The Gray pointer changes one bit at a time, so its bits need only settle within a period.
set read_pointer_first [get_pins {u_fifo.u_read_sync.stage?0?*/D}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to $read_pointer_first
# The first stage of the read pointer synchronizer resolves late samples.
set_false_path -hold -from [get_clocks clk_core] -to $read_pointer_first

# FIFO words, lclk to clk_core
# A word is written at the lclk edge that moves the write pointer, and the read side takes it
# no sooner than two clk_core edges after that pointer reaches its first stage.
set fifo_entries [get_cells {u_fifo.entry_slot*bits*}]
set_max_delay -ignore_clock_latency $crossing_bound -from $fifo_entries -to [get_clocks clk_core]
# The read side takes a word only once the synchronized write pointer covers it.
set_false_path -hold -from $fifo_entries -to [get_clocks clk_core]

# SYNC marker record, lclk to clk_core
# The record changes only at a toggle flip and is taken two clk_core edges after the echo of
# that flip reaches its first stage.
set marker_record [get_cells {u_event_former.hold_*}]
set_max_delay -ignore_clock_latency $crossing_bound -from $marker_record -to [get_clocks clk_core]
# The core side takes the record only after the echoed toggle shows it settled.
set_false_path -hold -from $marker_record -to [get_clocks clk_core]

# Lane configuration, clk_core to lclk
# Software changes the configuration only while the lane is disabled in lclk, and the lclk side
# samples it once the enable has passed its synchronizer, one lclk period later at the least.
# The exception is a core reset and the writes soon after it, which can reach an lclk side that
# is still enabled. The entries formed then are discarded by the reset handshake.
set lane_configuration [get_cells {u_registers.capture_mask_* u_registers.filter_mask* u_registers.qualifier_bank*mask_* u_registers.qualifier_bank*match_*}]
set_max_delay -ignore_clock_latency $configuration_bound -from $lane_configuration -to [get_clocks lclk]
# The lclk side ignores the configuration while its synchronized enable is low.
set_false_path -hold -from $lane_configuration -to [get_clocks lclk]

# Lane enable and clear request, clk_core to lclk
set control_first [get_pins {u_write_control.u_enable_sync.stage?0?*/D u_write_control.u_request_sync.stage?0?*/D}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to $control_first
# The first stages of the enable and request synchronizers resolve late samples.
set_false_path -hold -from [get_clocks clk_core] -to $control_first

# Sync toggle, clk_core to lclk
# The toggle takes the timebase's path into lclk and is sampled by three stages like it. Its
# bound counts from the top's register, whose share is the toggle's input delay, and leaves the
# timebase's lane share from the pin to the first stage.
set toggle_first [get_pins {u_write_control.u_toggle_sync.stage?0?*/D}]
set_max_delay -ignore_clock_latency [expr {$top_share + $timebase_lane_share}] -from [get_ports sync_toggle] -to $toggle_first
# The first stage of the toggle synchronizer resolves late samples.
set_false_path -hold -from [get_ports sync_toggle] -to $toggle_first

# Write-side reports and toggle echo, lclk to clk_core
set report_first [get_pins {u_core_control.u_report_sync.stage?0?*/D u_reader.u_echo_sync.stage?0?*/D}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks lclk] -to $report_first
# The first stages of the report and echo synchronizers resolve late samples.
set_false_path -hold -from [get_clocks lclk] -to $report_first

# Lane reset
# lrst_n may change at any time and enters through a reset synchronizer in each clock. In test
# mode it bypasses them and reaches the registers directly under the same bound.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports lrst_n]
# Release is synchronized again in each clock, so the raw reset has no hold relation.
set_false_path -hold -from [get_ports lrst_n]
