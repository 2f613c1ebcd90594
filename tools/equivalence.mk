# EQUIVALENCE OF THE ROUTED NETLIST
# Needs the variables of flow/flow.mk, so the top Makefile includes this file after it.
EQUIVALENCE_SCRIPT := $(dir $(lastword $(MAKEFILE_LIST)))equivalence.sh
EQUIVALENCE_NETLIST ?= $(FLOW_BUILD)/final.v
EQUIVALENCE_DIR ?= $(FLOW_ROOT)/build/eqcheck
EQUIVALENCE_THREADS ?= 4

# The budget also sets the checker's search plan. With 1500 s or less the netlist ended with no
# answer after 10 to 12 minutes, while from 1800 s on it passes in under a minute.
EQUIVALENCE_BUDGET_S ?= 3600
EQUIVALENCE_CLOCKS = $(call design_field,[c["port"] for c in d["clocks"]])

# Scan is compared in functional mode only. The RTL ties scan_out low, while the netlist drives it
# from the chain ends, so the port is taken off both sides.
EQUIVALENCE_CONSTANTS ?= scan_en=0 scan_mode=0
EQUIVALENCE_REMOVED_PORTS ?= scan_out

.PHONY: equivalence
equivalence: $(FLOW_BUILD)/final.def
	@env EQUIVALENCE_TOP=$(DESIGN_TOP) EQUIVALENCE_FILES="$(DESIGN_FILES)" \
	  EQUIVALENCE_INCLUDES="$(DESIGN_INCLUDES)" EQUIVALENCE_PARAMETERS="NUM_SESSIONS=$(NUM_SESSIONS)" \
	  EQUIVALENCE_LIBS="$(SYNTH_LIBS)" EQUIVALENCE_CLOCKS="$(EQUIVALENCE_CLOCKS)" \
	  EQUIVALENCE_CONSTANTS="$(EQUIVALENCE_CONSTANTS)" EQUIVALENCE_REMOVED_PORTS="$(EQUIVALENCE_REMOVED_PORTS)" \
	  EQUIVALENCE_NETLIST=$(EQUIVALENCE_NETLIST) EQUIVALENCE_DIR=$(EQUIVALENCE_DIR) \
	  EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) EQUIVALENCE_BUDGET_S=$(EQUIVALENCE_BUDGET_S) \
	  $(EQUIVALENCE_SCRIPT)
