# RELEASE 2.0 CHECKS
# The own checks, netlist simulations and macro clock skew of the respin. The level's sign-off files
# are those that the closing ECO writes in build/respin, and the flow's until they exist. The flow's
# files have no rule here, so a missing one stops make; the ECO's are brought up to date by their own
# rule first. Every target prints the layout it read.
RESPIN_CHECKS_DIR ?= $(FLOW_ROOT)/build/checks-respin
RESPIN_FINAL = $(if $(wildcard $(RESPIN_BUILD)/final.def),$(RESPIN_BUILD),$(RESPIN_FLOW))
RESPIN_DEF = $(RESPIN_FINAL)/final.def
RESPIN_NETLIST = $(RESPIN_FINAL)/final.v
RESPIN_SPEF = $(if $(wildcard $(RESPIN_BUILD)/final.def),$(RESPIN_BUILD)/final.spef,$(RESPIN_FLOW)/route_timing.spef)
RESPIN_CHAINS = $(RESPIN_RESULTS)/scan_chains.txt
RESPIN_LOGS = $(RESPIN_FLOW)/logs/asap7/$(DESIGN_TOP)/base
RESPIN_REPORTS = $(RESPIN_FLOW)/reports/asap7/$(DESIGN_TOP)/base

.PHONY: respin-checks respin-spare-inventory respin-directed respin-macro-skew macro-skew-flow netlist-spares-respin

# SPARE CLUSTERS
respin-spare-inventory: $(RESPIN_DEF) $(RESPIN_CHAINS)
	$(spare_inventory) $(RESPIN_DEF) --reach $(SPARE_REACH_UM) --kinds $(RESPIN_SPARE_KINDS) --chains $(RESPIN_CHAINS) \
	  --out $(RESPIN_CHECKS_DIR)/spares.txt

# OWN CHECKS ON THE FINAL LAYOUT
# Each check runs, and the target fails when any of them does. The recipe takes the level's name, its
# final layout, chain record, flow folder, checks folder and flow configuration, and serves the later
# levels too. The configuration gives the floorplan check the level's outline and pin plan.
define layout_checks
	@echo "$(1) layout $(2)"
	@status=0; \
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) checks/floorplan_check.py $(2) --config $(6) --level $(1) || status=1; \
	$(PYTHON) checks/slvt_check.py $(2) || status=1; \
	$(PYTHON) checks/banned_cells.py $(2) --banned $(KIT_DIR)/dont_use.txt || status=1; \
	$(spare_inventory) $(2) --reach $(SPARE_REACH_UM) --kinds $(RESPIN_SPARE_KINDS) --chains $(3) \
	  --out $(5)/spares.txt || status=1; \
	$(PYTHON) checks/flow_results.py --level $(1) --drc $(4)/reports/asap7/$(DESIGN_TOP)/base/5_route_drc.rpt \
	  --log $(4)/logs/asap7/$(DESIGN_TOP)/base/5_2_route.log --grt-log $(4)/logs/asap7/$(DESIGN_TOP)/base/5_1_grt.log \
	  --timing $(4)/route_timing.txt || status=1; \
	if [ $$status -eq 0 ]; then echo "$(shell echo $(1) | tr a-z A-Z) CHECKS PASS"; else echo "$(shell echo $(1) | tr a-z A-Z) CHECKS FAIL"; fi; \
	exit $$status
endef

respin-checks: $(RESPIN_DEF) $(RESPIN_CHAINS)
	$(call layout_checks,respin,$(RESPIN_DEF),$(RESPIN_CHAINS),$(RESPIN_FLOW),$(RESPIN_CHECKS_DIR),$(RESPIN_CONFIG))

# NETLIST SIMULATIONS
# The respin's flops are its own, spare flops included, so it takes its own chain record. The
# scan trace holds the netlist to that record and the shift to its lengths, so a spare flop in
# the record is shifted through. The spare check then requires every spare flop of the layout
# in the record, and as many in the netlist as in the record.
SIMS_TESTS_respin = resets nvme workload
$(eval $(call netlist_level,respin,$(RESPIN_NETLIST),$(RESPIN_SRC),$(RESPIN_CHAINS)))

netlist-sims-respin: netlist-spares-respin

netlist-spares-respin: netlist-scan-respin $(RESPIN_DEF)
	$(spare_inventory) $(RESPIN_DEF) --chains $(RESPIN_CHAINS) --out $(SIMS_DIR)/respin/spares.txt
	@netlist=$$(grep -cE '^ *SDF[A-Za-z0-9_]+ +spare_[0-9]+_sdfhx1 ' $(RESPIN_NETLIST)); \
	record=$$(grep -cE '^ +spare_[0-9]+_sdfhx1$$' $(RESPIN_CHAINS)); \
	if [ "$$netlist" -gt 0 ] && [ "$$netlist" -eq "$$record" ]; then \
	  echo "PASS spare flops shifted: $$netlist in the netlist, all in the chain record"; \
	else echo "FAIL spare flops shifted: $$netlist in the netlist, $$record in the chain record"; exit 1; fi

# FC-NVMe RUNS
# The bench's directed runs and the two FC-NVMe runs of release 1.1, on the respin's RTL and netlist.
respin-directed: $(RESPIN_NETLIST)
	FLOW_HOME=$(FLOW_HOME) DIRECTED_SOURCE=$(RESPIN_SRC) DIRECTED_RUNS="$(NVME_RUNS)" DIRECTED_OUT=$(SIMS_DIR)/respin-directed \
	  tools/directed.sh $(RESPIN_NETLIST)

# MACRO CLOCK SKEW
# The routed layout with its extracted parasitics, one session at SS and one at FF, each with
# that corner's Liberty files and the macros' own.
SKEW_THREADS ?= 2
skew_libraries = $(filter-out %FAKE.lib,$(wildcard $(1)/asap7sc7p5t_*_$(2)_nldm_*)) \
  $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Layout, parasitics, output folder and Liberty folder
define macro_skew
	@echo "macro skew of $(1) with $(2)"
	@mkdir -p $(3)
	@$(foreach corner,SS FF,env SKEW_THREADS=$(SKEW_THREADS) SKEW_CORNER=$(corner) SKEW_LEFS="$(PICTURE_LEFS)" \
	  SKEW_LIBS="$(call skew_libraries,$(4),$(corner))" SKEW_DEF=$(1) SKEW_SPEF=$(2) SKEW_SDC=$(FLOW_ROOT)/constraints/func.sdc \
	  SKEW_REPORT=$(3)/skew_$(corner).txt $(PNR_EXE) -exit $(FLOW_ROOT)/checks/macro_skew.tcl < /dev/null > $(3)/skew_$(corner).log 2>&1 \
	  && grep -q "^macro skew $(corner): table in" $(3)/skew_$(corner).log && cat $(3)/skew_$(corner).txt \
	  || { grep -m 1 "^FAIL macro skew" $(3)/skew_$(corner).log || tail -5 $(3)/skew_$(corner).log; exit 1; };)
endef

respin-macro-skew: $(RESPIN_DEF) $(RESPIN_SPEF)
	$(call macro_skew,$(RESPIN_DEF),$(RESPIN_SPEF),$(RESPIN_CHECKS_DIR)/skew,$(KIT_DIR)/lib)

# Release 1.0's layout, whose macro clocks are not gated. It names no prerequisite, so that it never
# starts the flow.
macro-skew-flow:
	$(call macro_skew,$(FLOW_BUILD)/final.def,$(FLOW_BUILD)/route_timing.spef,$(RESPIN_CHECKS_DIR)/skew-flow,$(PLATFORM_DIR)/lib/NLDM)
