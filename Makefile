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
# The interpreter that runs the tests in tests/ must have pytest; .ci/run names Debian's python3,
# the one its python3-pytest package serves.
PYTEST_PYTHON ?= $(PYTHON)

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
	$(PYTEST_PYTHON) -m pytest -q tests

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

# CONTINUOUS INTEGRATION
# The checks run in lanes side by side. A lane is a make of its own that runs its targets in order
# with -k, so that one failed check does not hide the next, and logs to build/ci-logs/LANE.log. A
# lane starts when the lanes whose results it reads have passed. The function checks take more than
# half of the CPU time, so their five sign-off runs share all the cores that CI may use (nproc, so a
# taskset limit counts), and the layout lanes run the router at its 4 threads beside them, which the
# flows fill only in placement, the clock tree and routing. make fails at the end if any lane failed.
CI_CORES ?= $(shell nproc)
CI_LOGS = $(FLOW_ROOT)/build/ci-logs
CI_QUICK = quick quick-nvme quick-respin quick-fast quick-rect
CI_SIGNOFF_CORES = $(shell cores=$$(( $(CI_CORES) / $(words $(CI_QUICK)) )); echo $$(( cores > 0 ? cores : 1 )))

# LANES
# The checks of each layout run in a lane after it, so that they read the files of its closing ECO.
# They include the proof that the level's last netlist equals the sources it was built from.
CI_LANE_sources = kit nvme-src respin-src fast-src rect-src
CI_LANE_tests = pytest fourstate
CI_LANE_flow = final
CI_LANE_flow-checks = early checks scan-check equivalence netlist-sims-flow netlist-sims-faults
CI_LANE_eco = eco eco-checks eco-equivalence kit-measure netlist-sims-eco nvme nvme-checks nvme-equivalence \
  nvme-directed nvme-tests-on-1.0 netlist-sims-nvme
CI_LANE_respin = respin
CI_LANE_respin-checks = respin-checks respin-equivalence respin-directed netlist-sims-respin
CI_LANE_fast = fast
CI_LANE_fast-checks = fast-checks fast-equivalence fast-directed netlist-sims-fast rect-tests-on-4.0 rect-tests-on-4.1 \
  rect-tests-on-4.2
CI_LANE_rect = rect
CI_LANE_rect-checks = rect-checks rect-equivalence rect-directed netlist-sims-rect
$(foreach run,$(CI_QUICK),$(eval CI_LANE_$(run) = $(run)))
CI_LANES = flow tests quick sources $(filter-out quick,$(CI_QUICK)) rect flow-checks eco respin respin-checks fast \
  fast-checks rect-checks

# ORDER
$(addprefix ci-lane-,$(filter-out flow tests quick sources,$(CI_LANES))): ci-lane-sources
ci-lane-flow-checks ci-lane-eco ci-lane-respin: ci-lane-flow
ci-lane-respin-checks ci-lane-fast: ci-lane-respin
ci-lane-fast-checks: ci-lane-fast
ci-lane-rect-checks: ci-lane-rect

# THREADS AND INPUTS
# The lanes after the flow's take its layout as built (-o). Their makes start together, and each
# would otherwise check the flow's stage keys, whose check rewrites the key files.
CI_FLOW_BUILT = -o $(FLOW_BUILD)/final.def -o $(FLOW_BUILD)/place.def
CI_ARGS_flow-checks = $(CI_FLOW_BUILT) SIGNOFF_CORES=4
CI_ARGS_eco = $(CI_FLOW_BUILT)
CI_ARGS_respin = $(CI_FLOW_BUILT)
$(foreach run,$(CI_QUICK),$(eval CI_ARGS_$(run) = SIGNOFF_CORES=$$(CI_SIGNOFF_CORES)))

# A level whose netlist simulations or equivalence proof no lane names fails.
CI_SIMS = $(addprefix netlist-sims-,$(shell sed -n 's/.*call netlist_level,\([a-z0-9]*\),.*/\1/p' $(MAKEFILE_LIST)))
CI_PROOFS = $(shell sed -n 's/^\([a-z0-9-]*equivalence\):.*/\1/p' $(MAKEFILE_LIST))
CI_MISSING = $(filter-out $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane))),$(CI_SIMS) $(CI_PROOFS))

# One lane, with its result and its wall and CPU seconds in LANE.status
ci-lane-%:
	@TIMEFORMAT='%0R %0U %0S'; result=FAIL; \
	if [ -z "$(strip $(CI_LANE_$*))" ]; then \
	  echo "ci: lane $* names no target" > $(CI_LOGS)/$*.log; echo "0 0 0" > $(CI_LOGS)/$*.time; \
	else \
	  { time $(MAKE) --no-print-directory -k -j1 $(CI_ARGS_$*) $(CI_LANE_$*) > $(CI_LOGS)/$*.log 2>&1; } \
	    2> $(CI_LOGS)/$*.time && result=PASS; \
	fi; \
	read wall user system < $(CI_LOGS)/$*.time; \
	echo "$$result $$wall $$(( user + system ))" > $(CI_LOGS)/$*.status; \
	echo "ci: lane $* $$result in $$wall s"; \
	test $$result = PASS

# A failed lane shows the targets that failed and the lines ahead of its first error, which -k can
# leave far from the end of the log. A proof that stands open is shown below the table.
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@test -z "$(CI_MISSING)" || { echo "ci: $(CI_MISSING) in no lane"; exit 1; }
	@echo "ci: $(words $(CI_LANES)) lanes on $(CI_CORES) cores, sign-off runs at $(CI_SIGNOFF_CORES) threads, logs in $(CI_LOGS)"
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(words $(CI_LANES)) $(addprefix ci-lane-,$(CI_LANES)) || status=1; \
	printf '%-14s %-8s %7s %7s\n' lane result "wall s" "CPU s"; \
	for lane in $(CI_LANES); do \
	  if [ -f $(CI_LOGS)/$$lane.status ]; then read result wall cpu < $(CI_LOGS)/$$lane.status; \
	  else result="NOT RUN"; wall=-; cpu=-; fi; \
	  [ "$$result" = PASS ] || status=1; \
	  printf '%-14s %-8s %7s %7s\n' $$lane "$$result" $$wall $$cpu; \
	done; \
	grep -hs '^equivalence: OPEN' $(addprefix $(CI_LOGS)/,$(addsuffix .log,$(CI_LANES))); \
	for lane in $(CI_LANES); do \
	  log=$(CI_LOGS)/$$lane.log; \
	  grep -qs '^FAIL' $(CI_LOGS)/$$lane.status || continue; \
	  failed=$$(sed -n "s/^make\[$$(( $(MAKELEVEL) + 2 ))\]: \*\*\* \[[^]]*: \([^]]*\)\] Error.*/\1/p" $$log | xargs); \
	  echo "== lane $$lane failed$${failed:+ in $$failed}, from $$log:"; \
	  if grep -qE '^make\[[0-9]+\]: \*\*\* ' $$log; then grep -B 25 -m 1 -E '^make\[[0-9]+\]: \*\*\* ' $$log; \
	  else tail -25 $$log; fi; \
	done; \
	result=PASS; [ $$status -eq 0 ] || result=FAIL; \
	echo "ci: $$result in $$(( $$(date +%s) - start )) s on $(CI_CORES) cores"; \
	exit $$status
