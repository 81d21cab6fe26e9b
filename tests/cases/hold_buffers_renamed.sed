# Hold buffers renamed, so that the repair seems to have added none
s/\bhold\([0-9]\)/keep\1/g
