# Lane wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, where the tree is routed, because the platform's clock value
# (51 ohm/um) would more than double the insertion delay that the tree builder aims at.
set_wire_rc -clock -layer M5
