# Top scan flops

source [file join [file dirname [info script]] .. common scan_swap.tcl]
swap_scan_flops scan_en

# Read the constraints again, because the swap rebuilt every flop that they may name
read_sdc $::env(TOP_SDC)
