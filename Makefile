# Caprera-LRO: RTL to GDS, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
include tools/equivalence.mk
include protocol.mk
include eco/kit.mk
include eco/eco.mk
include eco/nvme.mk
include flow/handoff.mk

SIGNOFF_CONFIG := signoff/caprera_lro.toml
SIGNOFF_CORES ?= 8
PYTHON ?= python3

.PHONY: ci bench pytest quick early checks eco-checks fourstate signoff

# SIMULATION
bench:
	tb/run.sh

# Own runs that reach inside the design, on the RTL and on the routed netlist
NETLIST ?= $(FLOW_BUILD)/final.v

.PHONY: directed
directed:
	tools/directed.sh $(NETLIST)

pytest:
	$(PYTHON) -m pytest -q tests

fourstate:
	$(run_fourstate)

# SIGN-OFF GROUPS THAT NEED NO LAYOUT
quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/quick -j $(SIGNOFF_CORES)

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
early: $(FLOW_BUILD)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.def --out build/signoff/early -j $(SIGNOFF_CORES)

# OWN CHECKS ON THE ROUTED DESIGN
# Utilization is judged with the tree and the repair buffers in, so on the final layout.
checks: $(FLOW_BUILD)/final.def
	$(PYTHON) checks/floorplan_check.py $(FLOW_BUILD)/final.def
	$(PYTHON) checks/slvt_check.py $(FLOW_BUILD)/final.def
	$(PYTHON) checks/flow_results.py

# OWN CHECKS ON THE ECO
eco-checks: $(ECO_BUILD)/final.def
	$(PYTHON) checks/eco_check.py $(ECO_BUILD)/final.def --start $(ECO_START)/6_final.def --banned $(KIT_DIR)/dont_use.txt

# CONTINUOUS INTEGRATION
ci: pytest quick fourstate final early checks scan-check equivalence eco eco-checks kit-measure

# WHOLE SIGN-OFF
# Both databases from the committed files: the flow's layout, then the kit-update ECO on it. The own
# checks run first; each level is then signed off, the second also when the first fails, and make
# fails if either does. SIGNOFF_ARGS passes --record or --release.
SIGNOFF_ECO_CONFIG := signoff/caprera_lro_eco.toml
SIGNOFF_ARGS ?=

signoff: checks eco eco-checks
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	exit $$status
