# Slow clock pin in a SPEF file

# Find the name map entry of the register
NR == FNR {
  if ($1 ~ /^\*[0-9]+$/ && NF == 2) {
    name = $2
    gsub(/\\/, "", name)
    if (name == register) {
      target = $1 ":" pin
    }
  }
  next
}

# Keep track of the resistor sections
/^\*RES/ { resistors = 1 }
/^\*(CAP|CONN|END|D_NET)/ { resistors = 0 }

# Give each wire segment that ends at its clock pin the resistance asked for
resistors && /^[0-9]+ / && ($2 == target || $3 == target) {
  $4 = ohms
  raised++
}

{ print }

END {
  if (!raised) {
    print "no wire segment ends at " register "/" pin > "/dev/stderr"
    exit 1
  }
}
