# Event counter bit 0 of the lane left without a clock, so that it keeps its power-up value
/\\u_registers\.event_count\[0\]\$/s/\.CLK([^)]*)/.CLK(1'b0)/
