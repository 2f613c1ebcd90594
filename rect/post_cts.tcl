source $::env(RECT_DIR)/scan_reorder.tcl
source $::env(RESPIN_DIR)/post_cts.tcl
