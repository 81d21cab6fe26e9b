# Move the pin of cond[0] from the north edge to the south edge
/^    - cond\[0\] + NET cond\[0\]/,/FIXED/ s/+ FIXED ( \([0-9]*\) [0-9]* ) N ;/+ FIXED ( \1 96 ) S ;/
