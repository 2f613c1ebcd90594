export TECH_LEF                = $(PLATFORM_DIR)/tech.lef
export SET_RC_TCL              = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES               = $(PLATFORM_DIR)/rcx_patterns.rules
export WC_NLDM_LIB_FILES_T     = $(LIB_DIR)/cells_PLACEHOLDERVT_SS.lib
export TC_NLDM_LIB_FILES_T     = $(LIB_DIR)/cells_PLACEHOLDERVT_TT.lib
export BC_NLDM_LIB_FILES_T     = $(LIB_DIR)/cells_PLACEHOLDERVT_SS.lib \
                                 $(LIB_DIR)/cells_PLACEHOLDERVT_TT.lib
