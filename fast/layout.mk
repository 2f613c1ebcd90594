# RELEASE 3.0 LAYOUT
# The flow's stages run again in build/fast/flow with release 2.0's configuration and hook scripts, on
# the timing patch's sources and the updated kit alone, with the core period of 640 ps given to the
# shared constraints. The pins are release 2.0's, which are release 1.0's. Every stage's estimates
# also raise the router's effort, without which setup repair left -26 ps after detailed routing.
FAST_FLOW = $(FAST_BUILD)/flow
FAST_RESULTS = $(FAST_FLOW)/results/asap7/$(DESIGN_TOP)/base
FAST_CONFIG = $(FLOW_ROOT)/fast/config.mk
FAST_SCRIPTS = $(RESPIN_SCRIPTS) $(RESPIN_CONFIG) $(PNR_KIT_PARASITICS)
FAST_STAGES = synth floorplan place cts grt route final flow-picture
FAST_PINS = $(RESPIN_BUILD)/final.def

fast_flow = env CORE_PERIOD=$(FAST_PERIOD) RESPIN_PINS=$(FAST_PINS) $(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile \
  FLOW_BUILD=$(FAST_FLOW) DESIGN_JSON=$(FAST_DESIGN_JSON) FLOW_CONFIG=$(FAST_CONFIG) \
  FLOW_EXTRA_SCRIPTS="$(FAST_SCRIPTS) $(FAST_PINS)" PNR_LAYER_PARASITICS=$(PNR_FAST_PARASITICS) \
  SYNTH_STDCELL_LIBS="$$(echo $(KIT_DIR)/lib/*_SS_nldm_*)" FLOW_DONT_USE="$(FLOW_DONT_USE) $$(echo $$(cat $(KIT_DIR)/dont_use.txt))" \
  CORE_PERIOD=$(FAST_PERIOD)

.PHONY: $(addprefix fast-,$(FAST_STAGES))
$(addprefix fast-,$(FAST_STAGES)): fast-%: kit fast-src $(FAST_PINS)
	$(fast_flow) $*

# CLOSING ECO
# The last misses are repaired on the routed database by the kit-update ECO's script, to margins
# above the level's goals of 7 ps, and only the nets that it touches are routed again.
FAST_ECO = $(FAST_BUILD)/eco
FAST_ECO_SETUP_MARGIN ?= 9
FAST_ECO_HOLD_MARGIN ?= 9
fast_eco_env = env CORE_PERIOD=$(FAST_PERIOD) ECO_THREADS=$(ECO_THREADS) ECO_KIT=$(KIT_DIR) ECO_START=$(FAST_RESULTS) \
  ECO_OUT=$(FAST_ECO) PLATFORM_DIR=$(PLATFORM_DIR) ECO_MACROS="$(MACRO_NAMES)" ECO_MODES="$(ECO_MODES)" \
  ECO_DONT_USE="$(FLOW_DONT_USE)" ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
  ECO_SETUP_MARGIN=$(FAST_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(FAST_ECO_HOLD_MARGIN) \
  ECO_SKEW_ROOM=$(ECO_SKEW_ROOM) ECO_SKEW_CELL=$(ECO_SKEW_CELL) ECO_SKEW_LOADS=$(ECO_SKEW_LOADS)

.PHONY: fast
fast: kit fast-src $(FAST_PINS)
	$(fast_flow) final
	$(MAKE) --no-print-directory $(FAST_BUILD)/final.gds

$(FAST_BUILD)/final.def: $(FAST_FLOW)/final.def $(ECO_SCRIPTS) $(ECO_SDCS) $(FLOW_ROOT)/respin/sign_off_def.py
	mkdir -p $(FAST_ECO)
	$(fast_eco_env) $(pin_cpus) $(PNR_EXE) -exit $(FLOW_ROOT)/eco/eco.tcl > $(FAST_ECO)/eco.log 2>&1 \
	  || { tail -20 $(FAST_ECO)/eco.log; exit 1; }
	{ echo "# slack in ps and counts of slew, capacitance and fanout misses, written by fast/layout.mk"; \
	  echo "# kit layout mode corner setup_wns setup_tns hold_wns hold_tns slew capacitance fanout"; \
	  cat $(FAST_ECO)/figures_new_kit.txt; } > $(FAST_ECO)/figures.txt
	cat $(FAST_ECO)/figures.txt $(FAST_ECO)/changes.txt
	cp $(FAST_ECO)/final.v $(FAST_ECO)/final.spef $(FAST_BUILD)/
	$(PYTHON) $(FLOW_ROOT)/respin/sign_off_def.py $(FAST_ECO)/final.def --out $@

$(FAST_BUILD)/final.v $(FAST_BUILD)/final.spef: $(FAST_BUILD)/final.def

# EQUIVALENCE OF THE CLOSING ECO'S NETLIST
.PHONY: fast-equivalence
fast-equivalence: $(FAST_BUILD)/final.def
	+@$(call level_equivalence,fast,$(FAST_DESIGN_JSON),$(FAST_BUILD))

# GDS
FAST_ORFS = env CORE_PERIOD=$(FAST_PERIOD) $(pin_cpus) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FAST_CONFIG) WORK_HOME=$(FAST_ECO)/orfs FLOW_VARIANT=fast FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) \
  FLOW_SDC=$(FLOW_SDC) FLOW_NETLIST=$(FAST_FLOW)/synth/synth.v NUM_CORES=$(ECO_THREADS)
FAST_GDS_RESULTS = $(FAST_ECO)/orfs/results/asap7/$(DESIGN_TOP)/fast
FAST_GDS_LOGS = $(FAST_ECO)/orfs/logs/asap7/$(DESIGN_TOP)/fast

$(FAST_BUILD)/final.gds: $(FAST_BUILD)/final.def
	mkdir -p $(FAST_GDS_RESULTS) $(FAST_GDS_LOGS)
	cp $< $(FAST_GDS_RESULTS)/6_final.def
	$(FAST_ORFS) do-gds > $(FAST_ECO)/gds.log 2>&1 || { tail -20 $(FAST_ECO)/gds.log; exit 1; }
	cp $(FAST_GDS_RESULTS)/6_final.gds $@
