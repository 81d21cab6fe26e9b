# Top scan chains

# Stitch the scan flops of the three top clocks into three chains of equal length. In shift mode the
# dividers pass clk_core, so a chain may run through flops of every one of them.
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
set first_stages {*.stage?0?* *.first$*}
stitch_scan_chains {clk_core clk_half clk_qtr} {scan_in[16] scan_in[17] scan_in[18]} \
  {scan_out[16] scan_out[17] scan_out[18]} $first_stages
