# SETUP REPAIR
# Cells are sized and buffered for setup once they are placed, so that the placed timing shows the
# depth of the logic rather than cells that no step has sized against their wires yet. The flow's
# detailed placement step bars no cell by itself.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup

# Spare gates for later ECOs, legalized with the repaired cells
source [file join [file dirname [info script]] spare_cells.tcl]
detailed_placement
check_placement -verbose
