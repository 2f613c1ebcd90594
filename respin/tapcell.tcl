source $::env(FLOW_DIR)/tapcell.tcl
source $::env(RESPIN_DIR)/spare_cells.tcl
