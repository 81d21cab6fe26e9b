# Synthesis with gatesyn

# Read the slow-corner libraries of every threshold voltage
read_liberty {*}$env(SYNTH_LIBS)
set_dont_use $env(DONT_USE_CELLS)
set_thread_count $env(NUM_CORES)

# Keep every register of the RTL, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Tie cells and port buffers
set_tie_cells -high $env(TIEHI_CELL_AND_PORT) -low $env(TIELO_CELL_AND_PORT)
set_port_buffer [lindex $env(MIN_BUF_CELL_AND_PORTS) 0]

# Read the design and its functional constraints
read_lef $env(TECH_LEF)
read_rtl -top $env(DESIGN_NAME) {*}$env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Synthesize
file mkdir $env(SYNTH_STAGES)
synthesize -stages $env(SYNTH_STAGES)
report_results
report_cell_usage > $env(SYNTH_REPORTS)/synth_stat.txt
report_estimate > $env(SYNTH_REPORTS)/synth_estimate.txt
report_checks -path_count 20 > $env(SYNTH_REPORTS)/synth_paths.txt
write_netlist $env(SYNTH_NETLIST)

# Count cells by threshold voltage
set counts [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
  set flavour [lindex [split [get_property [get_lib_cells -of_objects $cell] name] _] end]
  dict incr counts $flavour
}
set total 0
dict for {flavour count} $counts { incr total $count }
puts "Cells by threshold voltage: LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL]"
puts [format "SLVT share %.1f%% of %d cells" [expr {100.0 * [dict get $counts SL] / $total}] $total]
