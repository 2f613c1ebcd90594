# RELEASE 4.3 LAYOUT
# The flow's stages run in build/rect/flow with release 3.0's configuration and hook scripts, on
# release 4.3's sources and the updated kit alone, at 640 ps, with release 4.0's outline and macro
# plan and release 4.1's pins. The scan chains are stitched again by clock leaf after the tree.
RECT_FLOW = $(RECT_BUILD)/flow
RECT_RESULTS = $(RECT_FLOW)/results/asap7/$(DESIGN_TOP)/base
RECT_CONFIG = $(FLOW_ROOT)/rect/config.mk
RECT_SCRIPTS = $(addprefix $(FLOW_ROOT)/rect/,floorplan.tcl macros.tcl pins.tcl pins_release_4.1.tcl tapcell.tcl reset.tcl \
  post_cts.tcl scan_reorder.tcl) $(FAST_SCRIPTS) $(FAST_CONFIG)
RECT_STAGES = synth floorplan place cts grt route final flow-picture

rect_flow = env CORE_PERIOD=$(RECT_PERIOD) $(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile \
  FLOW_BUILD=$(RECT_FLOW) DESIGN_JSON=$(RECT_DESIGN_JSON) FLOW_CONFIG=$(RECT_CONFIG) \
  FLOW_EXTRA_SCRIPTS="$(RECT_SCRIPTS)" PNR_LAYER_PARASITICS=$(PNR_FAST_PARASITICS) \
  SYNTH_STDCELL_LIBS="$$(echo $(KIT_DIR)/lib/*_SS_nldm_*)" FLOW_DONT_USE="$(FLOW_DONT_USE) $$(echo $$(cat $(KIT_DIR)/dont_use.txt))" \
  CORE_PERIOD=$(RECT_PERIOD)

.PHONY: $(addprefix rect-,$(RECT_STAGES))
$(addprefix rect-,$(RECT_STAGES)): rect-%: kit rect-src
	$(rect_flow) $*

# CLOSING ECO
# The last misses are repaired on the routed database by the kit-update ECO's script, and only the
# nets that it touches are routed again. Its own timing reads the worst setup 5.2 ps and the shift
# mode's worst hold at FF 4.1 ps below the sign-off's on the same layout (run 038), so the setup
# margin is the goal of 7 ps with 2 ps of room, less that offset. Hold needs no repair there: the
# sign-off reads +10.3 ps. With any hold margin at or above 0 the repair also pads endpoints that it
# judges narrow, 1,649 buffers at 9 ps and 1,770 at 5 ps, which took utilization to 63.9%. Just
# below 0 it repairs real misses only.
RECT_ECO = $(RECT_BUILD)/eco
RECT_ECO_SETUP_MARGIN ?= 4
RECT_ECO_HOLD_MARGIN ?= -0.1
rect_eco_env = env CORE_PERIOD=$(RECT_PERIOD) ECO_THREADS=$(ECO_THREADS) ECO_KIT=$(KIT_DIR) ECO_START=$(RECT_RESULTS) \
  ECO_OUT=$(RECT_ECO) PLATFORM_DIR=$(PLATFORM_DIR) ECO_MACROS="$(MACRO_NAMES)" ECO_MODES="$(ECO_MODES)" \
  ECO_DONT_USE="$(FLOW_DONT_USE)" ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
  ECO_SETUP_MARGIN=$(RECT_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(RECT_ECO_HOLD_MARGIN) \
  ECO_SKEW_ROOM=$(ECO_SKEW_ROOM) ECO_SKEW_CELL=$(ECO_SKEW_CELL) ECO_SKEW_LOADS=$(ECO_SKEW_LOADS)

.PHONY: rect
rect: kit rect-src
	$(rect_flow) final
	$(MAKE) --no-print-directory $(RECT_BUILD)/final.gds

$(RECT_BUILD)/final.def: $(RECT_FLOW)/final.def $(ECO_SCRIPTS) $(ECO_SDCS) $(FLOW_ROOT)/respin/sign_off_def.py
	mkdir -p $(RECT_ECO)
	$(rect_eco_env) $(pin_cpus) $(PNR_EXE) -exit $(FLOW_ROOT)/eco/eco.tcl > $(RECT_ECO)/eco.log 2>&1 \
	  || { tail -20 $(RECT_ECO)/eco.log; exit 1; }
	{ echo "# slack in ps and counts of slew, capacitance and fanout misses, written by rect/layout.mk"; \
	  echo "# kit layout mode corner setup_wns setup_tns hold_wns hold_tns slew capacitance fanout"; \
	  cat $(RECT_ECO)/figures_new_kit.txt; } > $(RECT_ECO)/figures.txt
	cat $(RECT_ECO)/figures.txt $(RECT_ECO)/changes.txt
	cp $(RECT_ECO)/final.v $(RECT_ECO)/final.spef $(RECT_BUILD)/
	$(PYTHON) $(FLOW_ROOT)/respin/sign_off_def.py $(RECT_ECO)/final.def --out $@

$(RECT_BUILD)/final.v $(RECT_BUILD)/final.spef: $(RECT_BUILD)/final.def

# EQUIVALENCE OF THE CLOSING ECO'S NETLIST
.PHONY: rect-equivalence
rect-equivalence: $(RECT_BUILD)/final.def
	+@$(call level_equivalence,rect,$(RECT_DESIGN_JSON),$(RECT_BUILD))

# GDS
RECT_ORFS = env CORE_PERIOD=$(RECT_PERIOD) $(pin_cpus) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(RECT_CONFIG) WORK_HOME=$(RECT_ECO)/orfs FLOW_VARIANT=rect FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) \
  FLOW_SDC=$(FLOW_SDC) FLOW_NETLIST=$(RECT_FLOW)/synth/synth.v NUM_CORES=$(ECO_THREADS)
RECT_GDS_RESULTS = $(RECT_ECO)/orfs/results/asap7/$(DESIGN_TOP)/rect
RECT_GDS_LOGS = $(RECT_ECO)/orfs/logs/asap7/$(DESIGN_TOP)/rect

$(RECT_BUILD)/final.gds: $(RECT_BUILD)/final.def
	mkdir -p $(RECT_GDS_RESULTS) $(RECT_GDS_LOGS)
	cp $< $(RECT_GDS_RESULTS)/6_final.def
	$(RECT_ORFS) do-gds > $(RECT_ECO)/gds.log 2>&1 || { tail -20 $(RECT_ECO)/gds.log; exit 1; }
	cp $(RECT_GDS_RESULTS)/6_final.gds $@
