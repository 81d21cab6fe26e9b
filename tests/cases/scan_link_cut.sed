# Scan input moved to the other chain, at the flop or at the buffer that the port drives
s/\.\(SI\|A\)(scan_in\[1\])/.\1(scan_in[0])/
