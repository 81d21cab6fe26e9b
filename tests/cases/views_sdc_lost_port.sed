# Drop the output delays of link_valid, which leaves that port unconstrained
/^set_output_delay .*\[get_ports {link_valid}\]$/d
