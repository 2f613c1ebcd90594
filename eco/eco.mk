# KIT UPDATE ECO
# The ECO starts from the flow's signed-off routed database. ECO_START may name another folder that
# holds a 6_final.odb and its 6_final.def, such as a copy of an earlier signed-off layout.
ECO_BUILD ?= $(FLOW_ROOT)/build/eco
ECO_START ?= $(RESULTS)
ECO_THREADS ?= 4
ECO_SCRIPTS = $(addprefix $(FLOW_ROOT)/eco/,eco.tcl scenes.tcl swap.tcl skew.tcl timing.tcl)
ECO_SDCS = $(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/shift.sdc
ECO_MODES = func $(FLOW_ROOT)/constraints/func.sdc shift $(FLOW_ROOT)/constraints/shift.sdc
ECO_FILL_CELLS = $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# REPAIR TARGETS
# Setup is repaired to 5 ps at the slow corner. A hold margin just under zero repairs only the ends
# that miss hold, and leaves those that meet it narrowly as the signed-off layout has them; a margin
# of 2 ps padded about 5,000 ends with 1,800 buffers in a trial.
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= -0.01

# A register that misses setup may take a later clock through one BUFx2 when every path that it
# launches keeps 60 ps, well above that buffer's delay at the slow corner.
ECO_SKEW_ROOM ?= 60
ECO_SKEW_CELL ?= BUFx2_ASAP7_75t_R
# One such buffer ahead of 20 registers broke the clock slew limit of 60 ps at the typical corner (69 ps).
ECO_SKEW_LOADS ?= 8

eco_env = env ECO_THREADS=$(ECO_THREADS) ECO_KIT=$(KIT_DIR) ECO_START=$(ECO_START) ECO_OUT=$(ECO_BUILD) \
  PLATFORM_DIR=$(PLATFORM_DIR) ECO_MACROS="$(MACRO_NAMES)" ECO_MODES="$(ECO_MODES)" \
  ECO_DONT_USE="$(FLOW_DONT_USE)" ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_SKEW_ROOM=$(ECO_SKEW_ROOM) ECO_SKEW_CELL=$(ECO_SKEW_CELL) ECO_SKEW_LOADS=$(ECO_SKEW_LOADS)
eco_timed = start=$$(date +%s) && $(1) && echo "$(2) $$(( $$(date +%s) - $$start )) s" >> $(ECO_BUILD)/times.txt

.PHONY: eco
eco: kit $(ECO_BUILD)/final.gds

# The flow's own results are brought up to date by its final stage.
ifeq ($(abspath $(ECO_START)),$(abspath $(RESULTS)))
$(ECO_START)/6_final.odb $(ECO_START)/6_final.def: $(FLOW_BUILD)/final.def
endif

# ECO AND ITS TIMING
# The start is timed with the old kit first, so that figures.txt sets the kit update's impact beside
# the ECO's result. Both runs read the same modes, corners and extraction.
$(ECO_BUILD)/final.def: $(KIT_DIR)/kit.json $(ECO_START)/6_final.odb $(ECO_SCRIPTS) $(ECO_SDCS)
	mkdir -p $(ECO_BUILD)
	rm -f $(ECO_BUILD)/times.txt $(ECO_BUILD)/figures_old_kit.txt
	$(call eco_timed,$(eco_env) TIMING_LIB_DIR=$(PLATFORM_DIR)/lib/NLDM TIMING_DB=$(ECO_START)/6_final.odb \
	  TIMING_RC=$(PLATFORM_DIR)/setRC.tcl TIMING_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  TIMING_SPEF=$(ECO_BUILD)/start_old_kit.spef TIMING_FIGURES=$(ECO_BUILD)/figures_old_kit.txt \
	  TIMING_LABEL="old start" $(pin_cpus) $(PNR_EXE) -exit $(FLOW_ROOT)/eco/timing.tcl \
	  > $(ECO_BUILD)/timing_old_kit.log 2>&1,old-kit timing) \
	  || { tail -20 $(ECO_BUILD)/timing_old_kit.log; exit 1; }
	$(call eco_timed,$(eco_env) $(pin_cpus) $(PNR_EXE) -exit $(FLOW_ROOT)/eco/eco.tcl > $(ECO_BUILD)/eco.log 2>&1,eco) \
	  || { tail -20 $(ECO_BUILD)/eco.log; exit 1; }
	{ echo "# slack in ps and counts of slew, capacitance and fanout misses, by kit and layout, written by eco/eco.mk"; \
	  echo "# kit layout mode corner setup_wns setup_tns hold_wns hold_tns slew capacitance fanout"; \
	  cat $(ECO_BUILD)/figures_old_kit.txt $(ECO_BUILD)/figures_new_kit.txt; } > $(ECO_BUILD)/figures.txt
	cat $(ECO_BUILD)/figures.txt $(ECO_BUILD)/changes.txt

$(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.def

# EQUIVALENCE OF THE ECO NETLIST
# The ECO changes no function, so its netlist is proved against release 1.0's sources.
.PHONY: eco-equivalence
eco-equivalence: $(ECO_BUILD)/final.def
	+@$(call level_equivalence,eco,$(DESIGN_JSON),$(ECO_BUILD))

# GDS
# The flow's own merge streams the DEF with the platform's cell layouts and the macro stubs.
ECO_ORFS = $(pin_cpus) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ECO_BUILD)/orfs FLOW_VARIANT=eco FLOW_DIR=$(FLOW_DIR) \
  FLOW_SDC=$(FLOW_SDC) FLOW_NETLIST=$(SYNTH_DIR)/synth.v NUM_CORES=$(ECO_THREADS)
ECO_RESULTS = $(ECO_BUILD)/orfs/results/asap7/$(DESIGN_TOP)/eco
ECO_LOGS = $(ECO_BUILD)/orfs/logs/asap7/$(DESIGN_TOP)/eco

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $< $(ECO_RESULTS)/6_final.def
	$(call eco_timed,$(ECO_ORFS) do-gds > $(ECO_BUILD)/gds.log 2>&1,gds) \
	  || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $@

# KIT UPDATE MEASURED ON THE START
# The ECO's start is extracted with the old and the new rules, and once more for each changed layer with
# that layer's tables doubled, so that each layer's share of the capacitance and its rise can be read.
# The first two sessions also write the placement estimate from each kit's RC tables and rules.
MEASURE_DIR ?= $(FLOW_ROOT)/build/measure
MEASURE_LAYERS = M1 M2 M3 M4 M5 M6 M7
MEASURE_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
measure_session = env ECO_THREADS=$(ECO_THREADS) ECO_KIT=$(KIT_DIR) ECO_MACROS="$(MACRO_NAMES)" PLATFORM_DIR=$(PLATFORM_DIR) \
  MEASURE_DB=$(ECO_START)/6_final.odb MEASURE_RULES=$(2) MEASURE_SPEF=$(MEASURE_DIR)/$(1).spef $(3) \
  $(pin_cpus) $(PNR_EXE) -exit $(FLOW_ROOT)/eco/measure.tcl < /dev/null > $(MEASURE_DIR)/$(1).log 2>&1 \
  || { tail -20 $(MEASURE_DIR)/$(1).log; exit 1; }
measure_estimate = MEASURE_ESTIMATE=$(PNR_LAYER_PARASITICS) MEASURE_ESTIMATE_SPEF=$(MEASURE_DIR)/$(1)_estimate.spef \
  MEASURE_LIB_DIR=$(2) MEASURE_RC_DIR=$(3)

.PHONY: kit-measure
kit-measure: $(MEASURE_DIR)/layers.txt

$(MEASURE_DIR)/layers.txt: $(KIT_DIR)/kit.json $(ECO_START)/6_final.odb $(FLOW_ROOT)/eco/measure.tcl \
  $(FLOW_ROOT)/eco/measure.py $(FLOW_ROOT)/eco/scenes.tcl $(PNR_LAYER_PARASITICS)
	rm -rf $(MEASURE_DIR) && mkdir -p $(MEASURE_DIR)
	$(PYTHON) $(FLOW_ROOT)/eco/measure.py rules --old $(PLATFORM_DIR)/rcx_patterns.rules \
	  --new $(KIT_DIR)/rcx_patterns.rules --lef $(MEASURE_TECH_LEF) --out $(MEASURE_DIR) > /dev/null
	$(call measure_session,old,$(PLATFORM_DIR)/rcx_patterns.rules,$(call measure_estimate,old,$(PLATFORM_DIR)/lib/NLDM,$(PLATFORM_DIR)))
	$(call measure_session,new,$(KIT_DIR)/rcx_patterns.rules,$(call measure_estimate,new,$(KIT_DIR)/lib,$(KIT_DIR)))
	@echo "probe extractions: one a kit and layer, in $(MEASURE_DIR)"; $(foreach kit,old new,$(foreach layer,$(MEASURE_LAYERS),\
	  $(call measure_session,probe_$(kit)_$(layer),$(MEASURE_DIR)/probe_$(kit)_$(layer).rules,);))
	$(PYTHON) $(FLOW_ROOT)/eco/measure.py table --dir $(MEASURE_DIR) --old-rc $(PLATFORM_DIR)/setRC.tcl \
	  --new-rc $(KIT_DIR)/setRC.tcl --out $@.tmp && mv $@.tmp $@
