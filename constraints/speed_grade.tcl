# Speed grades

# Pick the grade
# SPEED_GRADE comes from a sign-off mode's variables or the flow's environment. Without it the
# requirements' grade applies.
if {[info exists SPEED_GRADE]} {
  set speed_grade $SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
  set speed_grade $::env(SPEED_GRADE)
} else {
  set speed_grade 1g0
}

# Periods, setup uncertainties and port budgets in ps
# 1g0 is the requirements' 1.0 GHz grade, 1g2 the faster bin with every functional clock 1.2
# times faster. The 1g2 figures are the specification's own, rounded as its limits are (periods
# down, budgets up), so they are written out rather than divided.
set speed_grades {
  1g0 {
    clk_core 1000 clk_half 2000 clk_qtr 4000 lclk 1250
    clk_core_setup 30 clk_half_setup 60 clk_qtr_setup 120 lclk_setup 37.5
    condition_in 560 register_port 2000 trace_ready_in 1800 trace_data_out 2000 trigger_out 550
  }
  1g2 {
    clk_core 833.3 clk_half 1666.7 clk_qtr 3333.3 lclk 1041.7
    clk_core_setup 25 clk_half_setup 50 clk_qtr_setup 100 lclk_setup 31.25
    condition_in 466.7 register_port 1666.7 trace_ready_in 1500 trace_data_out 1666.7 trigger_out 458.3
  }
}
if {![dict exists $speed_grades $speed_grade]} {
  error "unknown speed grade '$speed_grade', expected one of [dict keys $speed_grades]"
}
set grade [dict get $speed_grades $speed_grade]

# Shares of a clock period
# Budgets and bounds of the project's own are shares of a named clock's period, so that both
# grades take them from the one table above.
set grade_shares {
  lane_core_port         {clk_core 0.45}
  timebase_top           {clk_core 0.55}
  timebase_lane          {clk_core 0.40}
  crossing               {clk_core 1.0}
  reset                  {clk_core 1.0}
  scan_port              {clk_core 0.5}
  lane_configuration     {lclk 1.0}
  skew_within_lane       {clk_core 0.08}
  skew_across            {clk_core 0.10}
  insertion_clk_core     {clk_core 0.60}
  insertion_divided      {clk_core 0.70}
  insertion_lclk         {lclk 0.32}
  arrival_spread         {clk_core 0.10}
}

# Resolution time of a synchronizer stage, a share of the period of the clock that captures it
set synchronizer_resolution_share 0.60

# Return a share of a period in ps, to 0.1 ps
# The table is read from the caller's frame, because a tool may source the constraints inside a procedure.
proc grade_share {name} {
  upvar 1 grade grade grade_shares shares
  lassign [dict get $shares $name] clock share
  return [expr {round(10.0 * $share * [dict get $grade $clock]) / 10.0}]
}
