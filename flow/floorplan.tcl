source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl
