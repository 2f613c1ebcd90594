# SETTINGS
FLOW_ROOT := $(CURDIR)
FLOW_DIR := $(FLOW_ROOT)/flow
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
DESIGN_JSON ?= $(FLOW_ROOT)/design.json
NUM_SESSIONS ?= 48
NUM_CORES ?= 4
FLOW_CPUS ?=
FLOW_HOME ?= /opt/orfs/flow
FLOW_CONFIG ?= $(FLOW_DIR)/config.mk
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VIEWER_EXE ?= $(shell command -v openroad)
pin_cpus = $(if $(FLOW_CPUS),taskset -c $(FLOW_CPUS))

# DESIGN
design_field = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))' 2>/dev/null)
DESIGN_TOP := $(call design_field,[d["top"]])
DESIGN_FILES := $(addprefix $(FLOW_ROOT)/,$(call design_field,d["files"]))
DESIGN_INCLUDES := $(addprefix $(FLOW_ROOT)/,$(call design_field,d.get("inc") or []))
FLOW_SDC := $(addprefix $(FLOW_ROOT)/,$(firstword $(call design_field,d["flow"]["sdc"])))

# CELLS
# Flops without a scan twin are barred. Clock gates are only instantiated. Synthesis maps to plain
# flops, which become scan flops after the floorplan; the layout steps may then size the scan flops.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*
SYNTH_DONT_USE = $(FLOW_DONT_USE) SDF*
MACRO_NAMES = fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64
SLOW_STDCELL_LIBS = $(foreach vt,L R SL,$(filter-out %FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_*)))
SYNTH_STDCELL_LIBS ?= $(SLOW_STDCELL_LIBS)
SYNTH_LIBS = $(SYNTH_STDCELL_LIBS) $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# STAGE KEYS
# A stage runs again only when the content of its inputs changes. Its key holds a hash of its input
# files and settings and is rewritten only when that hash moves, so make can go by the key's date.
# Of the flow configuration a stage reads only the sections up to its own, ending before the section named
# in the fifth argument, so a late setting does not run the early stages again.
KEYS = $(FLOW_BUILD)/keys
define stage_key
$(KEYS)/$(1).key: $(4) FORCE
	@mkdir -p $$(@D)
	@{ printf '%s\n' '$(3)'; sed '/^# $(5)$$$$/,$$$$d' $(FLOW_CONFIG) | sha256sum; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

timed = start=$$(date +%s) && $(1) && echo "$(2) $$(( $$(date +%s) - $$start )) s" >> $(FLOW_BUILD)/stage_times.txt

.PHONY: FORCE synth floorplan place cts grt route final flow-picture
FORCE:

# SYNTHESIS
# A level that gives the shared constraints a core period of its own (CORE_PERIOD, in ps) keys it here.
SYNTH_DIR = $(FLOW_BUILD)/synth
synth: $(SYNTH_DIR)/synth.v

$(eval $(call stage_key,synth,$(DESIGN_JSON) $(DESIGN_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT) $(SYNTH_LIBS),$(DESIGN_TOP) $(NUM_SESSIONS) $(SYNTH_EFFORT) $(SYNTH_DONT_USE)$(if $(CORE_PERIOD), period $(CORE_PERIOD)),,DESIGN))

$(SYNTH_DIR)/synth.v: $(KEYS)/synth.key
	@test -n "$(DESIGN_TOP)" || { echo "synthesis: no top in $(DESIGN_JSON)"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	cd $(SYNTH_DIR) && $(call timed,env NUM_CORES=$(NUM_CORES) SYNTH_TOP=$(DESIGN_TOP) NUM_SESSIONS=$(NUM_SESSIONS) \
	  SYNTH_FILES="$(DESIGN_FILES)" SYNTH_INCLUDES="$(DESIGN_INCLUDES)" SYNTH_SDC=$(FLOW_SDC) \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_OUT=$(SYNTH_DIR) \
	  $(pin_cpus) $(run_synthesis) > $(SYNTH_DIR)/synth.log 2>&1,synth) \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(FLOW_SDC) $(SYNTH_DIR)/synth.sdc
	grep -E '^(cells|registers|area) ' $(SYNTH_DIR)/synth_results.txt

# LAYOUT
RESULTS = $(FLOW_BUILD)/results/asap7/$(DESIGN_TOP)/base
ORFS = $(pin_cpus) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) \
  FLOW_SDC=$(FLOW_SDC) FLOW_NETLIST=$(SYNTH_DIR)/synth.v NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(PNR_EXE) PNR_CTS_ARGS='$(PNR_CTS_ARGS)' DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  PNR_LAYER_PARASITICS=$(PNR_LAYER_PARASITICS) PNR_ROUTE_REPAIR=$(PNR_ROUTE_REPAIR)
write_def = $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/write_def.tcl RUN_LOG_NAME_STEM=$(1)_def \
  STAGE_ODB=$(RESULTS)/$(2).odb STAGE_DEF=$(FLOW_BUILD)/$(1).def > /dev/null

report_timing = $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/report_timing.tcl RUN_LOG_NAME_STEM=$(1)_timing \
  STAGE_ODB=$(2).odb STAGE_REPORT=$(FLOW_BUILD)/$(1)_timing.txt > /dev/null && head -5 $(FLOW_BUILD)/$(1)_timing.txt

# Both modes at both corners on the extracted routed database, with the wires of the route report.
MODE_SDCS = func:$(FLOW_ROOT)/constraints/func.sdc shift:$(FLOW_ROOT)/constraints/shift.sdc
mode_timing = rm -f $(FLOW_BUILD)/$(1)_modes.txt && $(foreach mode,$(MODE_SDCS),$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/mode_timing.tcl \
  RUN_LOG_NAME_STEM=$(1)_$(word 1,$(subst :, ,$(mode)))_modes STAGE_ODB=$(2).odb STAGE_SPEF=$(FLOW_BUILD)/$(1)_timing.spef \
  MODE_NAME=$(word 1,$(subst :, ,$(mode))) MODE_SDC=$(word 2,$(subst :, ,$(mode))) STAGE_REPORT=$(FLOW_BUILD)/$(1)_modes.txt > /dev/null &&) true

FLOORPLAN_SCRIPTS = $(addprefix $(FLOW_DIR)/,dont_use.tcl floorplan.tcl macros.tcl pins.tcl scan_swap.tcl tapcell.tcl pdn.tcl) \
  $(PNR_LAYER_PARASITICS) $(FLOW_EXTRA_SCRIPTS)
PLACE_SCRIPTS = $(addprefix $(FLOW_DIR)/,scan_stitch.tcl place_repair.tcl spare_cells.tcl report_timing.tcl) $(FLOW_EXTRA_SCRIPTS)
CTS_SCRIPTS = $(addprefix $(FLOW_DIR)/,post_cts.tcl report_timing.tcl) $(FLOW_EXTRA_SCRIPTS)
FINAL_SCRIPTS = $(addprefix $(FLOW_DIR)/,final_report.tcl)

# FLOORPLAN
floorplan: $(FLOW_BUILD)/floorplan.def

$(eval $(call stage_key,floorplan,$(SYNTH_DIR)/synth.v $(SYNTH_DIR)/synth.sdc $(FLOORPLAN_SCRIPTS),$(FLOW_DONT_USE),$(SYNTH_DIR)/synth.v,PLACE))

$(FLOW_BUILD)/floorplan.def: $(KEYS)/floorplan.key
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(SYNTH_DIR)/synth.sdc $(RESULTS)/1_2_yosys.sdc
	$(call timed,$(ORFS) do-1_synth do-floorplan,floorplan)
	$(call write_def,floorplan,2_floorplan)

# PLACEMENT
place: $(FLOW_BUILD)/place.def

$(eval $(call stage_key,place,$(FLOW_BUILD)/floorplan.def $(PLACE_SCRIPTS),$(FLOW_DONT_USE),$(FLOW_BUILD)/floorplan.def,CLOCK TREE))

$(FLOW_BUILD)/place.def: $(KEYS)/place.key
	$(call timed,$(ORFS) do-place,place)
	$(call write_def,place,3_place)
	$(call report_timing,place,3_place)

# CLOCK TREE
cts: $(FLOW_BUILD)/cts.def

$(eval $(call stage_key,cts,$(FLOW_BUILD)/place.def $(CTS_SCRIPTS),$(FLOW_DONT_USE) $(PNR_CTS_ARGS),$(FLOW_BUILD)/place.def,FINAL))

$(FLOW_BUILD)/cts.def: $(KEYS)/cts.key
	$(call timed,$(ORFS) do-cts,cts)
	$(call write_def,cts,4_cts)
	$(call report_timing,cts,4_cts)

# GLOBAL ROUTE
grt: $(FLOW_BUILD)/grt.def

$(eval $(call stage_key,grt,$(FLOW_BUILD)/cts.def $(FLOW_DIR)/report_timing.tcl,$(FLOW_DONT_USE),$(FLOW_BUILD)/cts.def,FINAL))

$(FLOW_BUILD)/grt.def: $(KEYS)/grt.key
	$(call timed,$(ORFS) do-5_1_grt,grt)
	$(call write_def,grt,5_1_grt)
	$(call report_timing,grt,5_1_grt)

# DETAILED ROUTE
route: $(FLOW_BUILD)/route.def

$(eval $(call stage_key,route,$(FLOW_BUILD)/grt.def $(FLOW_DIR)/report_timing.tcl $(FLOW_DIR)/mode_timing.tcl $(PNR_ROUTE_REPAIR) $(FLOW_ROOT)/constraints/shift.sdc,$(FLOW_DONT_USE),$(FLOW_BUILD)/grt.def,FINAL))

$(FLOW_BUILD)/route.def: $(KEYS)/route.key
	$(call timed,$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route)
	$(call write_def,route,5_route)
	$(call report_timing,route,5_route)
	$(call mode_timing,route,$(RESULTS)/5_route)

# FINAL DATABASE AND GDS
final: $(FLOW_BUILD)/final.def

$(eval $(call stage_key,final,$(FLOW_BUILD)/route.def $(FINAL_SCRIPTS),$(FLOW_DONT_USE),$(FLOW_BUILD)/route.def,END))

$(FLOW_BUILD)/final.def: $(KEYS)/final.key
	$(call timed,$(ORFS) do-finish do-gds,final)
	cp $(RESULTS)/6_final.v $(FLOW_BUILD)/final.v
	cp $(RESULTS)/6_final.gds $(FLOW_BUILD)/final.gds
	cp $(RESULTS)/6_final.def $@

# PICTURE
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)

flow-picture: $(FLOW_BUILD)/place.png $(FLOW_BUILD)/final.png

$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.def $(FLOW_DIR)/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	  $(VIEWER_EXE) -exit $(FLOW_DIR)/picture.tcl < /dev/null > $(FLOW_BUILD)/$*_picture.log 2>&1 \
	  && test -s $@ || { tail -20 $(FLOW_BUILD)/$*_picture.log; exit 1; }
