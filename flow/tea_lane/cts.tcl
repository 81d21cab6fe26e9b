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
# (cond capture on lclk, link, register bus and sync registers on clk_core) are ordinary leaves
# of the balanced tree, and each must lie within 5% of its period or 30 ps of its clock's mean
# arrival. The stage report prints every port register's offset.

# Constrain the ports against the built tree
# The output delays set before the tree are removed first, because the new ones, which name a
# reference pin, would be added beside them rather than replace them.
foreach clock [all_clocks] { unset_output_delay -clock $clock [all_outputs] }
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)

# Repair setup and hold on the propagated clocks
estimate_parasitics -placement
repair_timing_helper

# Legalize the repaired cells
detailed_placement
check_placement -verbose
