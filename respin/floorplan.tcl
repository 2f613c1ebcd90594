source $::env(RESPIN_DIR)/macros.tcl
source $::env(RESPIN_DIR)/pins.tcl
source $::env(RESPIN_DIR)/blockages.tcl
