# Strip outline shared by the lane and the top

# The lane's height is chosen so that the top comes nearest this aspect ratio.
export STRIP_ASPECT = 7
export TOP_BAND_ROWS = 68
export TOP_NORTH_ROWS = 7
export TOP_CHANNEL = 10
export TOP_SRAM_GAP = 19.2
