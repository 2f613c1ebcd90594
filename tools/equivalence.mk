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

run_equivalence = env EQUIVALENCE_TOP=$(DESIGN_TOP) EQUIVALENCE_FILES="$(DESIGN_FILES)" \
  EQUIVALENCE_INCLUDES="$(DESIGN_INCLUDES)" EQUIVALENCE_PARAMETERS="NUM_SESSIONS=$(NUM_SESSIONS)" \
  EQUIVALENCE_LIBS="$(SYNTH_LIBS)" EQUIVALENCE_CLOCKS="$(EQUIVALENCE_CLOCKS)" \
  EQUIVALENCE_CONSTANTS="$(EQUIVALENCE_CONSTANTS)" EQUIVALENCE_REMOVED_PORTS="$(EQUIVALENCE_REMOVED_PORTS)" \
  EQUIVALENCE_NETLIST=$(EQUIVALENCE_NETLIST) EQUIVALENCE_DIR=$(EQUIVALENCE_DIR) \
  EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) EQUIVALENCE_BUDGET_S=$(EQUIVALENCE_BUDGET_S) \
  EQUIVALENCE_PENDING=$(FLOW_ROOT)/signoff/pending EQUIVALENCE_PENDING_KEY=$(EQUIVALENCE_PENDING_KEY) \
  $(EQUIVALENCE_SCRIPT)

.PHONY: equivalence equivalence-netlist
equivalence: $(FLOW_BUILD)/final.def
	@$(run_equivalence)

# LATER LEVELS
# A level's last netlist is proved against the design description that its layout was built from.
# The description is read as DESIGN_JSON by a make of its own, as the level's flow reads it, so the
# top, files and includes follow the level's sources and are read only once they exist. The target
# below names no prerequisite, so that it never starts a build. Arguments: level, design
# description and build folder, which holds final.v. A miss of the level stands open while
# signoff/pending lists LEVEL_equivalence.
level_equivalence = $(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile DESIGN_JSON=$(2) \
  EQUIVALENCE_NETLIST=$(3)/final.v EQUIVALENCE_DIR=$(3)/eqcheck EQUIVALENCE_PENDING_KEY=$(1)_equivalence \
  equivalence-netlist

equivalence-netlist:
	@test -n "$(DESIGN_TOP)" || { echo "equivalence: FAIL (no top in $(DESIGN_JSON))"; exit 1; }
	@echo "equivalence: $(EQUIVALENCE_NETLIST) against $(DESIGN_TOP) of $(DESIGN_JSON)"
	@$(run_equivalence)
