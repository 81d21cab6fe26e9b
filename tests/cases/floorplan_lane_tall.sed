# Make the lane 120 um tall, which gives the strip an aspect ratio of about 5.6:1
s/^DIEAREA ( 0 0 ) ( \([0-9]*\) [0-9]* ) ;/DIEAREA ( 0 0 ) ( \1 120000 ) ;/
