# RELEASE 4.3 CHECKS
# The own checks, netlist simulations, FC-NVMe runs and macro clock skew of release 3.0, on the layout
# that the closing ECO writes in build/rect, and on the flow's until it exists. The floorplan check
# takes the rectangle's configuration, outline and pin sides.
RECT_CHECKS_DIR ?= $(FLOW_ROOT)/build/checks-rect
RECT_FINAL = $(if $(wildcard $(RECT_BUILD)/final.def),$(RECT_BUILD),$(RECT_FLOW))
RECT_DEF = $(RECT_FINAL)/final.def
RECT_NETLIST = $(RECT_FINAL)/final.v
RECT_SPEF = $(if $(wildcard $(RECT_BUILD)/final.def),$(RECT_BUILD)/final.spef,$(RECT_FLOW)/route_timing.spef)
RECT_CHAINS = $(RECT_RESULTS)/scan_chains.txt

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

# FC-NVMe AND INSTALL CLOSE RUNS
# The install run holds the directed cases of the install, companion and held closes. It passes on
# release 4.3's RTL and netlist here. With release 4.3's bench it fails on release 4.0's session
# table and on release 3.0's routed netlist, which has release 4.0's function, and on release 4.1's
# and 4.2's session tables, each case on its own check.
RECT_RUNS = $(NVME_RUNS);caprera_lro_tb +test=install
RECT_OLD_SRC = $(RECT_BUILD)/release_4.0
RECT_CASES = "generation wrap" "install order" "bypass close" "second way" "longest wait" "key in two ways" "moved exchange"

.PHONY: rect-tests-on-4.0
rect-directed: $(RECT_NETLIST)
	FLOW_HOME=$(FLOW_HOME) DIRECTED_SOURCE=$(RECT_SRC) DIRECTED_RUNS="$(RECT_RUNS)" DIRECTED_OUT=$(SIMS_DIR)/rect-directed \
	  tools/directed.sh $(RECT_NETLIST)

rect-tests-on-4.0: $(RECT_DESIGN_JSON) $(FAST_BUILD)/final.v
	rm -rf $(RECT_OLD_SRC) && cp -r $(RECT_SRC) $(RECT_OLD_SRC) && mkdir -p $(SIMS_DIR)
	rm -rf $(RECT_OLD_SRC)/rtl && cp -r $(FAST_SRC)/rtl $(RECT_OLD_SRC)/rtl
	FLOW_HOME=$(FLOW_HOME) DIRECTED_SOURCE=$(RECT_OLD_SRC) DIRECTED_RUNS="caprera_lro_tb +test=install" \
	  DIRECTED_OUT=$(SIMS_DIR)/rect-tests-on-4.0 tools/directed.sh $(FAST_BUILD)/final.v \
	  > $(SIMS_DIR)/rect-tests-on-4.0.txt 2>&1; cat $(SIMS_DIR)/rect-tests-on-4.0.txt
	@for view in rtl netlist; do \
	  grep -Eq "^$$view\.caprera_lro\.install +FAIL " $(SIMS_DIR)/rect-tests-on-4.0.txt \
	    || { echo "rect-tests-on-4.0: +test=install did not fail on release 4.0's $$view"; exit 1; }; \
	  log=$$(ls $(SIMS_DIR)/rect-tests-on-4.0/logs/$$view*install*.log 2>/dev/null | head -1); \
	  test -n "$$log" || { echo "rect-tests-on-4.0: no log of the $$view install run"; exit 1; }; \
	  for name in $(RECT_CASES); do \
	    grep -q "ERROR.*$$name" $$log || { echo "rect-tests-on-4.0: the $$name case did not fail on the $$view"; exit 1; }; \
	  done; \
	done
	@grep -Eq "^8 passed, 2 failed$$" $(SIMS_DIR)/rect-tests-on-4.0.txt \
	  || { echo "rect-tests-on-4.0: expected the other runs to pass and the two install runs to fail"; exit 1; }
	@echo "rect-tests-on-4.0: the install run fails on release 4.0's RTL and netlist in each of its seven cases, the other runs pass"

# Release 4.1's session table is made from release 4.3's by rect/session_4.1.patch, on a copy of the
# sources with release 4.3's bench. It has no netlist of its own here.
RECT_41_SRC = $(RECT_BUILD)/release_4.1
RECT_41_PATCH = $(FLOW_ROOT)/rect/session_4.1.patch
RECT_41_CASES = "second way" "key in two ways" "moved exchange"

.PHONY: rect-tests-on-4.1
rect-tests-on-4.1: $(RECT_DESIGN_JSON) $(RECT_41_PATCH)
	rm -rf $(RECT_41_SRC) && cp -r $(RECT_SRC) $(RECT_41_SRC) && mkdir -p $(SIMS_DIR)
	patch -p1 --quiet --no-backup-if-mismatch -d $(RECT_41_SRC) < $(RECT_41_PATCH)
	FLOW_HOME=$(FLOW_HOME) DIRECTED_SOURCE=$(RECT_41_SRC) DIRECTED_RUNS="caprera_lro_tb +test=install" \
	  DIRECTED_OUT=$(SIMS_DIR)/rect-tests-on-4.1 tools/directed.sh > $(SIMS_DIR)/rect-tests-on-4.1.txt 2>&1; \
	  cat $(SIMS_DIR)/rect-tests-on-4.1.txt
	@grep -Eq "^rtl\.caprera_lro\.install +FAIL " $(SIMS_DIR)/rect-tests-on-4.1.txt \
	  || { echo "rect-tests-on-4.1: +test=install did not fail on release 4.1's RTL"; exit 1; }
	@log=$$(ls $(SIMS_DIR)/rect-tests-on-4.1/logs/rtl*install*.log 2>/dev/null | head -1); \
	test -n "$$log" || { echo "rect-tests-on-4.1: no log of the install run"; exit 1; }; \
	for name in $(RECT_41_CASES); do \
	  grep -q "ERROR.*$$name" $$log || { echo "rect-tests-on-4.1: the $$name case did not fail"; exit 1; }; \
	done
	@grep -Eq "^4 passed, 1 failed$$" $(SIMS_DIR)/rect-tests-on-4.1.txt \
	  || { echo "rect-tests-on-4.1: expected the other runs to pass and the install run to fail"; exit 1; }
	@echo "rect-tests-on-4.1: the install run fails on release 4.1's RTL in each of its companion close cases, the other runs pass"

# Release 4.2's session table is made from release 4.3's by rect/session_4.2.patch in the same way.
# It continued a session whose close was held when a frame's S1 fell in the cycle after its E.
RECT_42_SRC = $(RECT_BUILD)/release_4.2
RECT_42_PATCH = $(FLOW_ROOT)/rect/session_4.2.patch
RECT_42_CASES = "behind a held close"

.PHONY: rect-tests-on-4.2
rect-tests-on-4.2: $(RECT_DESIGN_JSON) $(RECT_42_PATCH)
	rm -rf $(RECT_42_SRC) && cp -r $(RECT_SRC) $(RECT_42_SRC) && mkdir -p $(SIMS_DIR)
	patch -p1 --quiet --no-backup-if-mismatch -d $(RECT_42_SRC) < $(RECT_42_PATCH)
	FLOW_HOME=$(FLOW_HOME) DIRECTED_SOURCE=$(RECT_42_SRC) DIRECTED_RUNS="caprera_lro_tb +test=install" \
	  DIRECTED_OUT=$(SIMS_DIR)/rect-tests-on-4.2 tools/directed.sh > $(SIMS_DIR)/rect-tests-on-4.2.txt 2>&1; \
	  cat $(SIMS_DIR)/rect-tests-on-4.2.txt
	@grep -Eq "^rtl\.caprera_lro\.install +FAIL " $(SIMS_DIR)/rect-tests-on-4.2.txt \
	  || { echo "rect-tests-on-4.2: +test=install did not fail on release 4.2's RTL"; exit 1; }
	@log=$$(ls $(SIMS_DIR)/rect-tests-on-4.2/logs/rtl*install*.log 2>/dev/null | head -1); \
	test -n "$$log" || { echo "rect-tests-on-4.2: no log of the install run"; exit 1; }; \
	for name in $(RECT_42_CASES); do \
	  grep -q "ERROR.*$$name" $$log || { echo "rect-tests-on-4.2: the $$name case did not fail"; exit 1; }; \
	done
	@grep -Eq "^4 passed, 1 failed$$" $(SIMS_DIR)/rect-tests-on-4.2.txt \
	  || { echo "rect-tests-on-4.2: expected the other runs to pass and the install run to fail"; exit 1; }
	@echo "rect-tests-on-4.2: the install run fails on release 4.2's RTL in its held close case, the other runs pass"

# MACRO CLOCK SKEW
rect-macro-skew: export CORE_PERIOD = $(RECT_PERIOD)
rect-macro-skew: $(RECT_DEF) $(RECT_SPEF)
	$(call macro_skew,$(RECT_DEF),$(RECT_SPEF),$(RECT_CHECKS_DIR)/skew,$(KIT_DIR)/lib)
