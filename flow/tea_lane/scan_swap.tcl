# Lane scan flops

source flow/common/scan_swap.tcl
swap_scan_flops scan_en

# Read the constraints again, because the exceptions that named the old flops went with them
read_sdc $::env(LANE_SDC)
