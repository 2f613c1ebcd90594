# Caprera-LRO: RTL to GDS, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
include tools/equivalence.mk
include protocol.mk
include eco/kit.mk
include eco/eco.mk
include checks/checks.mk
include checks/spares.mk
include checks/power.mk
include eco/nvme.mk
include respin/source.mk
include respin/layout.mk
include checks/respin.mk
include checks/path_record.mk
include fast/source.mk
include fast/layout.mk
include checks/fast.mk
include rect/source.mk
include rect/layout.mk
include checks/rect.mk
include checks/overflow.mk
include flow/handoff.mk
include respin/picture.mk

SIGNOFF_CONFIG := signoff/caprera_lro.toml
SIGNOFF_CORES ?= 8
PYTHON ?= python3

.PHONY: ci bench pytest quick quick-nvme early checks eco-checks nvme-checks fourstate signoff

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

# The release 1.1 level has a bench and RTL of its own, in the patched copy, and reads the updated kit.
quick-nvme: nvme-src kit
	signoff run signoff/caprera_lro_nvme.toml --only lock,design,bench,coverage,mutants --out build/signoff/quick-nvme -j $(SIGNOFF_CORES)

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
ci: pytest quick quick-nvme quick-respin quick-fast fourstate final early checks scan-check equivalence eco eco-checks \
  kit-measure nvme nvme-checks nvme-equivalence nvme-directed nvme-tests-on-1.0 respin respin-checks respin-directed \
  fast fast-checks fast-directed netlist-sims netlist-sims-faults

# OWN CHECKS ON THE RELEASE 1.1 ECO
# The kit-update ECO's checks hold too, and no cell may differ from its layout.
nvme-checks: $(NVME_BUILD)/final.def
	$(PYTHON) checks/eco_check.py $(NVME_BUILD)/final.def --start $(ECO_BUILD)/final.def --banned $(KIT_DIR)/dont_use.txt

# WHOLE SIGN-OFF
# Every database from the committed files: the flow's layout, the kit-update ECO on it, the release
# 1.1 ECO on that, the release 2.0 respin, the release 3.0 layout at 640 ps and release 4.0 in the
# rectangle. The own checks, the netlist simulations of every level and the FC-NVMe runs (which must
# fail on release 1.0 and pass on the release 1.1, 2.0, 3.0 and 4.0 netlists) run first, and one that fails fails make at the end, after
# the sign-off. The levels are signed off side by side, each with its own log, and make fails if any
# of them fails. One level's run at four threads peaks at about 11 GB, so three run at once and the
# others take the first free place. SIGNOFF_ARGS passes --record or --release.
SIGNOFF_ECO_CONFIG := signoff/caprera_lro_eco.toml
SIGNOFF_NVME_CONFIG := signoff/caprera_lro_nvme.toml
SIGNOFF_RESPIN_CONFIG := signoff/caprera_lro_respin.toml
SIGNOFF_FAST_CONFIG := signoff/caprera_lro_fast.toml
SIGNOFF_RECT_CONFIG := signoff/caprera_lro_rect.toml
SIGNOFF_LEVELS = $(SIGNOFF_FAST_CONFIG) $(SIGNOFF_RECT_CONFIG) $(SIGNOFF_CONFIG) $(SIGNOFF_ECO_CONFIG) $(SIGNOFF_NVME_CONFIG) $(SIGNOFF_RESPIN_CONFIG)
SIGNOFF_PARALLEL ?= 3
SIGNOFF_LEVEL_CORES ?= 4
SIGNOFF_LOGS = $(FLOW_ROOT)/build/signoff-logs
SIGNOFF_ARGS ?=

signoff: final eco nvme respin fast rect
	status=0; \
	for check in checks eco-checks nvme-checks respin-checks fast-checks rect-checks; do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "signoff: $$check failed"; }; \
	done; \
	$(MAKE) --no-print-directory netlist-sims || status=1; \
	$(MAKE) --no-print-directory nvme-directed nvme-tests-on-1.0 respin-directed fast-directed rect-directed || status=1; \
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS); \
	printf '%s\n' $(SIGNOFF_LEVELS) | xargs -P $(SIGNOFF_PARALLEL) -I {} sh -c \
	  'signoff run {} -j $(SIGNOFF_LEVEL_CORES) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$$(basename {} .toml).log 2>&1' \
	  || status=1; \
	for config in $(SIGNOFF_LEVELS); do \
	  echo "== $$config"; tail -3 $(SIGNOFF_LOGS)/$$(basename $$config .toml).log; \
	done; \
	exit $$status
