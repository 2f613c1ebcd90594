# ESTIMATES
# The platform's per-layer values stay the base. With the extraction rules read as well, the router's
# estimates at placement, clock tree and global route foretell the extracted wires, so that the hold and
# setup margins that those steps repair to are still there once the layout is extracted.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(RCX_RULES)
