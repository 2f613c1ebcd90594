# DESIGN
export DESIGN_NAME = caprera_lro
export DESIGN_NICKNAME = caprera_lro
export PLATFORM = asap7
export VERILOG_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)

# LIBRARIES
export ASAP7_USE_VT = RVT LVT SLVT
MACRO_NAMES = fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*
# Wire estimates that follow the extraction rules (a hook of the router's, from the tools' make include)
export LAYER_PARASITICS_FILE = $(PNR_LAYER_PARASITICS)

# FLOORPLAN
# L outline: a 3:2 rectangle without its north-east quarter, with the core 2.16 um (8 rows) inside the die
export DIE_AREA = 0 0 268.92 0 268.92 89.64 134.46 89.64 134.46 179.28 0 179.28
export CORE_AREA = 2.16 2.16 266.76 2.16 266.76 87.48 132.30 87.48 132.30 177.12 2.16 177.12
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_HALO = 2.0
export TAP_DISTANCE = 30
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACE
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export SCAN_CHAINS = 16
# At 0.70 the session table's match logic packed to where global routing overflowed 47 gcell edges
# of the south arm; at 0.64 six remain, for 4 ps of setup slack.
export PLACE_DENSITY = 0.64
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export DONT_BUFFER_PORTS = 0

# CLOCK TREE
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# LVT buffers keep the insertion delay, and with it the derated part of every path, short. The
# router's own options for the tree come from the tools' make include (PNR_CTS_ARGS).
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} $(PNR_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTE
# A repair round on the extracted layout after detailed routing (a hook of the router's), to the
# margins of the earlier repairs
export POST_DETAIL_ROUTE_TCL = $(PNR_ROUTE_REPAIR)
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ROUTE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)

# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
