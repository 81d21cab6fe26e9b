# Barred cells

# The database keeps no dont_use list, so every stage that repairs sets it again
set_dont_use $::env(DONT_USE_CELLS)
