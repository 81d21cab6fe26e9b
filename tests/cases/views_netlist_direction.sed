# Declare the reg_ack output of the netlist as an input
s/^ output reg_ack;$/ input reg_ack;/
