# RELEASE 4.0 CHECKS
# The own checks, netlist simulations, FC-NVMe runs and macro clock skew of release 3.0, on the layout
# that the closing ECO writes in build/rect, and on the flow's until it exists. The floorplan check
# takes the rectangle's configuration, outline and pin sides.
RECT_CHECKS_DIR ?= $(FLOW_ROOT)/build/checks-rect
RECT_FINAL = $(if $(wildcard $(RECT_BUILD)/final.def),$(RECT_BUILD),$(RECT_FLOW))
RECT_DEF = $(RECT_FINAL)/final.def
RECT_NETLIST = $(RECT_FINAL)/final.v
RECT_SPEF = $(if $(wildcard $(RECT_BUILD)/final.def),$(RECT_BUILD)/final.spef,$(RECT_FLOW)/route_timing.spef)
RECT_CHAINS = $(RECT_RESULTS)/scan_chains.txt
RECT_SRC = $(FAST_SRC)

.PHONY: rect-checks rect-directed rect-macro-skew netlist-spares-rect

# OWN CHECKS ON THE FINAL LAYOUT
rect-checks: $(RECT_DEF) $(RECT_CHAINS)
	$(call layout_checks,rect,$(RECT_DEF),$(RECT_CHAINS),$(RECT_FLOW),$(RECT_CHECKS_DIR),$(RECT_CONFIG))

# NETLIST SIMULATIONS
# As release 3.0's, with the rectangle's own chain record and spare flops.
SIMS_TESTS_rect = resets nvme workload
$(eval $(call netlist_level,rect,$(RECT_NETLIST),$(RECT_SRC),$(RECT_CHAINS)))

netlist-sims-rect: netlist-spares-rect

netlist-spares-rect: netlist-scan-rect $(RECT_DEF)
	$(spare_inventory) $(RECT_DEF) --chains $(RECT_CHAINS) --out $(SIMS_DIR)/rect/spares.txt
	@netlist=$$(grep -cE '^ *SDF[A-Za-z0-9_]+ +spare_[0-9]+_sdfhx1 ' $(RECT_NETLIST)); \
	record=$$(grep -cE '^ +spare_[0-9]+_sdfhx1$$' $(RECT_CHAINS)); \
	if [ "$$netlist" -gt 0 ] && [ "$$netlist" -eq "$$record" ]; then \
	  echo "PASS spare flops shifted: $$netlist in the netlist, all in the chain record"; \
	else echo "FAIL spare flops shifted: $$netlist in the netlist, $$record in the chain record"; exit 1; fi

# FC-NVMe RUNS
rect-directed: $(RECT_NETLIST)
	FLOW_HOME=$(FLOW_HOME) DIRECTED_SOURCE=$(RECT_SRC) DIRECTED_RUNS="$(NVME_RUNS)" DIRECTED_OUT=$(SIMS_DIR)/rect-directed \
	  tools/directed.sh $(RECT_NETLIST)

# MACRO CLOCK SKEW
rect-macro-skew: export CORE_PERIOD = $(RECT_PERIOD)
rect-macro-skew: $(RECT_DEF) $(RECT_SPEF)
	$(call macro_skew,$(RECT_DEF),$(RECT_SPEF),$(RECT_CHECKS_DIR)/skew,$(KIT_DIR)/lib)
