source $::env(RESPIN_DIR)/tapcell.tcl
source $::env(RECT_DIR)/reset.tcl
