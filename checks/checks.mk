# NETLIST SIMULATIONS OF EACH LEVEL
# The scan shift through every chain and the four-state runs of the testbench, on the routed
# netlist of each sign-off level. A level is added by one line:
#   $(eval $(call netlist_level,NAME,NETLIST,SOURCE[,CHAINS]))
# SOURCE is the folder that holds the bench and RTL of that level, and CHAINS a chain record of
# its own where the level's flops differ from the flow's. The netlists are judged as they stand,
# so the targets that write them must run first.
SIMS_DIR ?= $(FLOW_ROOT)/build/sims
SIMS_CHAINS ?= $(RESULTS)/scan_chains.txt
SIMS_THREADS ?= 2
SIMS_VERILATOR ?= $(SCAN_VERILATOR)
SIMS_TESTS ?= resets workload

sims_scan = FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(FLOW_ROOT)/checks/scan_shift.py $(1) --chains $(or $(5),$(SIMS_CHAINS)) \
  --work $(2) --threads $(SIMS_THREADS) --verilator "$(SIMS_VERILATOR)"
sims_fourstate = FLOW_HOME=$(FLOW_HOME) $(run_fourstate) --netlist $(1) --out $(2) --source $(3) \
  $(foreach test,$(4),--run +test=$(test))

.PHONY: netlist-sims netlist-sims-faults

netlist-sims:

define netlist_level
.PHONY: netlist-sims-$(1) netlist-scan-$(1) netlist-fourstate-$(1)
netlist-sims: netlist-sims-$(1)
netlist-sims-$(1): netlist-scan-$(1) netlist-fourstate-$(1)

netlist-scan-$(1): $(2) $$(or $(4),$$(SIMS_CHAINS))
	$$(call sims_scan,$(2),$$(SIMS_DIR)/$(1)/scan,,,$(4))

netlist-fourstate-$(1): $(2)
	$$(call sims_fourstate,$(2),$$(SIMS_DIR)/$(1)/fourstate,$(3),$$(or $$(SIMS_TESTS_$(1)),$$(SIMS_TESTS)))
endef

$(eval $(call netlist_level,flow,$(FLOW_BUILD)/final.v,$(FLOW_ROOT)))
$(eval $(call netlist_level,eco,$(ECO_BUILD)/final.v,$(FLOW_ROOT)))

# PLANTED FAULTS
# Each copy of the flow's netlist must fail its check, and for the reason planted. A pass, or a
# failure without the expected line, fails the target.
SIMS_FAULTS = $(SIMS_DIR)/faults

define sims_fault
	$(call sims_$(2),$(SIMS_FAULTS)/$(1).v,$(SIMS_FAULTS)/$(1),$(FLOW_ROOT),$(SIMS_TESTS)) > $(SIMS_FAULTS)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "fault $(1): MISSED, the check passed (see $(SIMS_FAULTS)/$(1).log)"; exit 1; fi; \
	line=$$(grep -m 1 -E '$(3)' $(SIMS_FAULTS)/$(1).log) \
	  || { echo "fault $(1): the check failed (exit $$status) without '$(3)' (see $(SIMS_FAULTS)/$(1).log)"; exit 1; }; \
	echo "fault $(1): caught, exit $$status: $$line"
endef

netlist-sims-faults: $(FLOW_BUILD)/final.v $(SIMS_CHAINS)
	rm -rf $(SIMS_FAULTS)
	$(PYTHON) $(FLOW_ROOT)/checks/netlist_faults.py $(FLOW_BUILD)/final.v --chains $(SIMS_CHAINS) --out $(SIMS_FAULTS)
	$(call sims_fault,chain_cut,scan,^FAIL shift chain 3:)
	$(call sims_fault,chain_swap,scan,^FAIL trace chain 7:)
	$(call sims_fault,output_unknown,fourstate,FOURSTATE UNKNOWN cycle [0-9]+ at [0-9]+: pay_tlast is z)
	$(call sims_fault,output_stuck,fourstate,^fourstate netlist.resets +FAIL .*BENCH FAIL .*FOURSTATE PASS)
