# SYNTHESIS
SYNTH_TOOL ?= gatesyn
SYNTH_SCRIPT := $(dir $(lastword $(MAKEFILE_LIST)))synth.tcl
SYNTH_EFFORT ?= high
run_synthesis = $(SYNTH_TOOL) $(abspath $(SYNTH_SCRIPT))

# PLACE AND ROUTE
# The router takes the flow's OpenROAD commands and variables as they are.
PNR_EXE ?= $(shell command -v laypnr)

# Its tree builder spends skew on setup slack unless it is bounded. The bound holds the port
# registers near the mean clock arrival that the port budgets count from.
PNR_CTS_ARGS ?= -max_skew 30

# Hooks of the router's own: estimates that follow the extraction rules, and a repair round on the
# extracted layout after detailed routing.
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PNR_LAYER_PARASITICS ?= $(TOOLS_DIR)/layer_parasitics.tcl
PNR_KIT_PARASITICS ?= $(TOOLS_DIR)/kit_parasitics.tcl
PNR_ROUTE_REPAIR ?= $(TOOLS_DIR)/route_repair.tcl

# The faster grade's estimates add the router's high effort, which its setup repair needs at 640 ps.
PNR_FAST_PARASITICS ?= $(TOOLS_DIR)/fast_parasitics.tcl

# SIMULATION
# The four-state simulator runs the testbench with unknowns kept, which the two-state bench build cannot show.
run_fourstate = tools/fourstate.sh

# The netlist simulations build their scan shift with the simulator's Verilator-compatible command,
# which builds the routed netlist in seconds where Verilator takes about a minute and a half.
SIMS_VERILATOR ?= poppy verilate
