# RELEASE 3.0 CHECKS
# The respin's own checks, netlist simulations, FC-NVMe runs and macro clock skew, on the layout that
# the closing ECO writes in build/fast, and on the flow's until it exists.
FAST_CHECKS_DIR ?= $(FLOW_ROOT)/build/checks-fast
FAST_FINAL = $(if $(wildcard $(FAST_BUILD)/final.def),$(FAST_BUILD),$(FAST_FLOW))
FAST_DEF = $(FAST_FINAL)/final.def
FAST_NETLIST = $(FAST_FINAL)/final.v
FAST_SPEF = $(if $(wildcard $(FAST_BUILD)/final.def),$(FAST_BUILD)/final.spef,$(FAST_FLOW)/route_timing.spef)
FAST_CHAINS = $(FAST_RESULTS)/scan_chains.txt

.PHONY: fast-checks fast-directed fast-macro-skew netlist-spares-fast

# OWN CHECKS ON THE FINAL LAYOUT
fast-checks: $(FAST_DEF) $(FAST_CHAINS)
	$(call layout_checks,fast,$(FAST_DEF),$(FAST_CHAINS),$(FAST_FLOW),$(FAST_CHECKS_DIR),$(FAST_CONFIG))

# NETLIST SIMULATIONS
# As the respin's, with the fast level's own chain record and spare flops.
SIMS_TESTS_fast = resets nvme workload
$(eval $(call netlist_level,fast,$(FAST_NETLIST),$(FAST_SRC),$(FAST_CHAINS)))

netlist-sims-fast: netlist-spares-fast

netlist-spares-fast: netlist-scan-fast $(FAST_DEF)
	$(spare_inventory) $(FAST_DEF) --chains $(FAST_CHAINS) --out $(SIMS_DIR)/fast/spares.txt
	@netlist=$$(grep -cE '^ *SDF[A-Za-z0-9_]+ +spare_[0-9]+_sdfhx1 ' $(FAST_NETLIST)); \
	record=$$(grep -cE '^ +spare_[0-9]+_sdfhx1$$' $(FAST_CHAINS)); \
	if [ "$$netlist" -gt 0 ] && [ "$$netlist" -eq "$$record" ]; then \
	  echo "PASS spare flops shifted: $$netlist in the netlist, all in the chain record"; \
	else echo "FAIL spare flops shifted: $$netlist in the netlist, $$record in the chain record"; exit 1; fi

# FC-NVMe RUNS
fast-directed: $(FAST_NETLIST)
	FLOW_HOME=$(FLOW_HOME) DIRECTED_SOURCE=$(FAST_SRC) DIRECTED_RUNS="$(NVME_RUNS)" DIRECTED_OUT=$(SIMS_DIR)/fast-directed \
	  tools/directed.sh $(FAST_NETLIST)

# MACRO CLOCK SKEW
fast-macro-skew: export CORE_PERIOD = $(FAST_PERIOD)
fast-macro-skew: $(FAST_DEF) $(FAST_SPEF)
	$(call macro_skew,$(FAST_DEF),$(FAST_SPEF),$(FAST_CHECKS_DIR)/skew,$(KIT_DIR)/lib)
