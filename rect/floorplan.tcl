source $::env(RECT_DIR)/macros.tcl
source $::env(RECT_DIR)/pins.tcl
if {$::env(SESSION_BLOCKAGE) ne ""} {
  source $::env(RESPIN_DIR)/blockages.tcl
}
