# Scan input moved to the other chain
s/\.SI(scan_in\[1\])/.SI(scan_in[0])/
