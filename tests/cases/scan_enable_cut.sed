# Scan enable cut at one flop
0,/\.SE([^)]*)/s//.SE(1'b0)/
