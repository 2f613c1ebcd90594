# RELEASE 2.0 LAYOUT
# The flow's stages run again in build/respin/flow, with the respin's configuration, on the patched
# sources and the updated kit alone. Banned cells are dont_use from synthesis on.
RESPIN_FLOW = $(RESPIN_BUILD)/flow
RESPIN_RESULTS = $(RESPIN_FLOW)/results/asap7/$(DESIGN_TOP)/base
RESPIN_CONFIG = $(FLOW_ROOT)/respin/config.mk
RESPIN_SCRIPTS = $(addprefix $(FLOW_ROOT)/respin/,floorplan.tcl macros.tcl pins.tcl tapcell.tcl spare_cells.tcl place_repair.tcl post_cts.tcl blockages.tcl)
RESPIN_STAGES = synth floorplan place cts grt route final flow-picture

respin_flow = env RESPIN_PINS=$(FLOW_BUILD)/final.def $(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile \
  FLOW_BUILD=$(RESPIN_FLOW) DESIGN_JSON=$(RESPIN_DESIGN_JSON) FLOW_CONFIG=$(RESPIN_CONFIG) \
  FLOW_EXTRA_SCRIPTS="$(RESPIN_SCRIPTS) $(FLOW_BUILD)/final.def" PNR_LAYER_PARASITICS=$(PNR_KIT_PARASITICS) \
  SYNTH_STDCELL_LIBS="$$(echo $(KIT_DIR)/lib/*_SS_nldm_*)" FLOW_DONT_USE="$(FLOW_DONT_USE) $$(echo $$(cat $(KIT_DIR)/dont_use.txt))"

.PHONY: $(addprefix respin-,$(RESPIN_STAGES))
$(addprefix respin-,$(RESPIN_STAGES)): respin-%: kit respin-src $(FLOW_BUILD)/final.def
	$(respin_flow) $*

# CLOSING ECO
# The last misses are repaired on the routed database by the kit-update ECO's script, to margins
# above the level's goals of 7 ps, and only the nets that it touches are routed again.
RESPIN_ECO = $(RESPIN_BUILD)/eco
RESPIN_ECO_SETUP_MARGIN ?= 9
RESPIN_ECO_HOLD_MARGIN ?= 9
respin_eco_env = env ECO_THREADS=$(ECO_THREADS) ECO_KIT=$(KIT_DIR) ECO_START=$(RESPIN_RESULTS) ECO_OUT=$(RESPIN_ECO) \
  PLATFORM_DIR=$(PLATFORM_DIR) ECO_MACROS="$(MACRO_NAMES)" ECO_MODES="$(ECO_MODES)" \
  ECO_DONT_USE="$(FLOW_DONT_USE)" ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
  ECO_SETUP_MARGIN=$(RESPIN_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(RESPIN_ECO_HOLD_MARGIN) \
  ECO_SKEW_ROOM=$(ECO_SKEW_ROOM) ECO_SKEW_CELL=$(ECO_SKEW_CELL) ECO_SKEW_LOADS=$(ECO_SKEW_LOADS)

.PHONY: respin
respin: kit respin-src $(FLOW_BUILD)/final.def
	$(respin_flow) final
	$(MAKE) --no-print-directory $(RESPIN_BUILD)/final.gds

$(RESPIN_BUILD)/final.def: $(RESPIN_FLOW)/final.def $(ECO_SCRIPTS) $(ECO_SDCS) $(FLOW_ROOT)/respin/sign_off_def.py
	mkdir -p $(RESPIN_ECO)
	$(respin_eco_env) $(pin_cpus) $(PNR_EXE) -exit $(FLOW_ROOT)/eco/eco.tcl > $(RESPIN_ECO)/eco.log 2>&1 \
	  || { tail -20 $(RESPIN_ECO)/eco.log; exit 1; }
	{ echo "# slack in ps and counts of slew, capacitance and fanout misses, written by respin/layout.mk"; \
	  echo "# kit layout mode corner setup_wns setup_tns hold_wns hold_tns slew capacitance fanout"; \
	  cat $(RESPIN_ECO)/figures_new_kit.txt; } > $(RESPIN_ECO)/figures.txt
	cat $(RESPIN_ECO)/figures.txt $(RESPIN_ECO)/changes.txt
	cp $(RESPIN_ECO)/final.v $(RESPIN_ECO)/final.spef $(RESPIN_BUILD)/
	$(PYTHON) $(FLOW_ROOT)/respin/sign_off_def.py $(RESPIN_ECO)/final.def --out $@

$(RESPIN_BUILD)/final.v $(RESPIN_BUILD)/final.spef: $(RESPIN_BUILD)/final.def

# EQUIVALENCE OF THE CLOSING ECO'S NETLIST
.PHONY: respin-equivalence
respin-equivalence: $(RESPIN_BUILD)/final.def
	+@$(call level_equivalence,respin,$(RESPIN_DESIGN_JSON),$(RESPIN_BUILD))

# GDS
RESPIN_ORFS = $(pin_cpus) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(RESPIN_CONFIG) WORK_HOME=$(RESPIN_ECO)/orfs FLOW_VARIANT=respin FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) \
  FLOW_SDC=$(FLOW_SDC) FLOW_NETLIST=$(RESPIN_FLOW)/synth/synth.v NUM_CORES=$(ECO_THREADS)
RESPIN_GDS_RESULTS = $(RESPIN_ECO)/orfs/results/asap7/$(DESIGN_TOP)/respin
RESPIN_GDS_LOGS = $(RESPIN_ECO)/orfs/logs/asap7/$(DESIGN_TOP)/respin

$(RESPIN_BUILD)/final.gds: $(RESPIN_BUILD)/final.def
	mkdir -p $(RESPIN_GDS_RESULTS) $(RESPIN_GDS_LOGS)
	cp $< $(RESPIN_GDS_RESULTS)/6_final.def
	$(RESPIN_ORFS) do-gds > $(RESPIN_ECO)/gds.log 2>&1 || { tail -20 $(RESPIN_ECO)/gds.log; exit 1; }
	cp $(RESPIN_GDS_RESULTS)/6_final.gds $@
