# ESTIMATES ON THE UPDATED KIT
# As layer_parasitics.tcl, with the per-layer values and extraction rules that the configuration
# names, so that a layout built on the updated kit is estimated with its raised capacitance.
source $::env(SET_RC_TCL)
set_extraction_rules_file -flow $::env(RCX_RULES)
