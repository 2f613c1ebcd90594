# The flow's floorplan step repairs timing before it bars any cell.
set_dont_use $::env(DONT_USE_CELLS)
