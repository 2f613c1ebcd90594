# SETUP REPAIR
# As in release 1.0, with the spare clusters already placed and fixed since the floorplan.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup
detailed_placement
check_placement -verbose
