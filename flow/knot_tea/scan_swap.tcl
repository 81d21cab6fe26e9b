# Top scan flops

source [file join [file dirname [info script]] .. common scan_swap.tcl]
swap_scan_flops scan_en
