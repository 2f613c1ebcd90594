# DESIGN
export DESIGN_NAME = caprera_lro
export DESIGN_NICKNAME = caprera_lro
export PLATFORM = asap7
export VERILOG_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)
export RESPIN_DIR = $(abspath $(dir $(DESIGN_CONFIG)))

# LIBRARIES
# The updated kit alone, with its raised wire capacitance in the estimates and the extraction rules.
# The platform sets its own RC files after this file is read, so these override it.
export ASAP7_USE_VT = RVT LVT SLVT
MACRO_NAMES = fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(wildcard $(KIT_DIR)/lib/*_SS_nldm_*) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(wildcard $(KIT_DIR)/lib/*_FF_nldm_*) $(ADDITIONAL_LIBS)
override export SET_RC_TCL = $(KIT_DIR)/setRC.tcl
override export RCX_RULES = $(KIT_DIR)/rcx_patterns.rules
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(PNR_LAYER_PARASITICS)

# FLOORPLAN
# Release 1.0's outline and pins
export DIE_AREA = 0 0 268.92 0 268.92 89.64 134.46 89.64 134.46 179.28 0 179.28
export CORE_AREA = 2.16 2.16 266.76 2.16 266.76 87.48 132.30 87.48 132.30 177.12 2.16 177.12
export RESPIN_PINS_DEF = $(RESPIN_PINS)
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export FOOTPRINT_TCL = $(RESPIN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(RESPIN_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_HALO = 2.0
export TAP_DISTANCE = 30
export SPARE_REACH = 25
# Cells in the box of the congestion that global routing met below the notch (x, y in um)
export SESSION_BLOCKAGE = 143 48 170 68
export SESSION_BLOCKAGE_DENSITY = 50
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACE
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(RESPIN_DIR)/pins.tcl
export POST_DETAIL_PLACE_TCL = $(RESPIN_DIR)/place_repair.tcl
export SCAN_CHAINS = 16
# The updated kit's smallest XOR2 is x2, so the session table's match logic is larger than in
# release 1.0; at 0.64 and 0.62 its logic overflowed global routing there by up to 30 tracks.
export PLACE_DENSITY = 0.58
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export DONT_BUFFER_PORTS = 0

# CLOCK TREE
export POST_CTS_TCL = $(RESPIN_DIR)/post_cts.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} $(PNR_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 14
export SETUP_SLACK_MARGIN = 5

# ROUTE
export POST_DETAIL_ROUTE_TCL = $(PNR_ROUTE_REPAIR)
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ROUTE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)

# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
