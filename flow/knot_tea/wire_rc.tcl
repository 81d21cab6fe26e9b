# Top wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, the middle of the M4 to M7 range that the tree is routed on, because
# the platform's clock value (51 ohm/um) would have the tree builder expect far more delay.
set_wire_rc -clock -layer M5
