# Give reg_we a setup budget of 900 ps, about 300 ps later than the committed constraints allow
/-max \[get_ports {reg_we}\]$/s/^set_input_delay [0-9.]* /set_input_delay 900.0000 /
