# FIRST GLOBAL ROUTE OVERFLOW
# The fast level's global route runs again from its clock tree database in a folder of its own, with
# the stage's settings and hooks, and the gcell edges over capacity are listed with the nets that
# cross them. The fast build is only read. Run as make fast-overflow-trace.
OVERFLOW_BUILD ?= $(FLOW_ROOT)/build/overflow-trace
OVERFLOW_THREADS ?= 4
OVERFLOW_RESULTS = $(OVERFLOW_BUILD)/orfs/results/asap7/$(DESIGN_TOP)/base
OVERFLOW_STAGE_RESULTS ?= $(FAST_RESULTS)
OVERFLOW_STAGE_REPORT ?= $(FAST_FLOW)/reports/asap7/$(DESIGN_TOP)/base/congestion.rpt

.PHONY: fast-overflow-trace
fast-overflow-trace:
	@for file in $(OVERFLOW_STAGE_RESULTS)/4_cts.odb $(OVERFLOW_STAGE_RESULTS)/4_cts.sdc $(OVERFLOW_STAGE_REPORT); do \
	  test -s $$file || { echo "FAIL overflow trace: no $$file"; exit 1; }; done
	mkdir -p $(OVERFLOW_RESULTS)
	cp $(OVERFLOW_STAGE_RESULTS)/4_cts.odb $(OVERFLOW_STAGE_RESULTS)/4_cts.sdc $(OVERFLOW_RESULTS)/
	env CORE_PERIOD=$(FAST_PERIOD) TRACE_OUT=$(OVERFLOW_BUILD) TRACE_FLOW_REPORT=$(OVERFLOW_STAGE_REPORT) \
	  $(pin_cpus) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FAST_CONFIG) WORK_HOME=$(OVERFLOW_BUILD)/orfs FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) \
	  FLOW_SDC=$(FLOW_SDC) FLOW_NETLIST=$(FAST_FLOW)/synth/synth.v NUM_CORES=$(OVERFLOW_THREADS) \
	  OPENROAD_EXE=$(PNR_EXE) PNR_LAYER_PARASITICS=$(PNR_FAST_PARASITICS) \
	  run RUN_SCRIPT=$(FLOW_ROOT)/checks/overflow_trace.tcl RUN_LOG_NAME_STEM=overflow_trace \
	  > $(OVERFLOW_BUILD)/overflow_trace.log 2>&1 || { tail -20 $(OVERFLOW_BUILD)/overflow_trace.log; exit 1; }
	grep -E '^(PASS|FAIL)' $(OVERFLOW_BUILD)/overflow_trace.log
