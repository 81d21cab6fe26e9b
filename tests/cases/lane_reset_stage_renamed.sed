# Lane reset synchronizer with its second stage under another name, in the netlist and the SPEF
s/u_lane_reset\(\\\{0,1\}\)\.second/u_lane_reset\1.settled/g
