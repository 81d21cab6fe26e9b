# Narrow the fast model's reg_addr bus to seven bits, one fewer than the netlist declares
/^  type ("reg_addr") {$/,/^  }$/{
  s/bit_width : 8;/bit_width : 7;/
  s/bit_from : 7;/bit_from : 6;/
}
