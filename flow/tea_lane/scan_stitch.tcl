# Lane scan chains

# Stitch one chain on lclk and one on clk_core
source flow/common/scan_stitch.tcl
set first_stages {*.stage?0?* *.first$*}
stitch_scan_chains lclk {scan_in[0]} {scan_out[0]} $first_stages
stitch_scan_chains clk_core {scan_in[1]} {scan_out[1]} $first_stages

# Place the spare cells once the chains are stitched, so that none joins a chain
source flow/common/place_spares.tcl
