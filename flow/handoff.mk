# HAND-OFF VIEWS
# Views of the six databases: base, the signed-off layout of the flow; eco, the kit-update ECO's
# layout timed and extracted with the updated kit; nvme, the release 1.1 metal-only ECO on it, with
# the same kit; respin, the release 2.0 layout in RESPIN_BUILD after its closing ECO, built and timed
# with the updated kit alone; fast, the release 3.0 layout in FAST_BUILD, built and timed as the
# respin but with the core clock at 640 ps; and rect, the release 4.0 layout in RECT_BUILD, timed as
# the fast level in its rectangular outline. They are taken from the databases as they stand, so run
# make final, make eco, make nvme, make respin, make fast and make rect first. A database older than
# its own inputs is brought up to date by the rule that writes it.
HANDOFF_DIR ?= $(FLOW_ROOT)/build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_DATABASES = base eco nvme respin fast rect

MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
FAST_STDCELL_LIBS = $(foreach vt,L R SL,$(filter-out %FAKE.lib %250407.lib.gz,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_FF_nldm_*)))

# The kit update's Liberty keeps the platform's file names, so its lists follow the platform's.
HANDOFF_LIBS_base_slow = $(SLOW_STDCELL_LIBS) $(MACRO_LIBS)
HANDOFF_LIBS_base_fast = $(FAST_STDCELL_LIBS) $(MACRO_LIBS)
HANDOFF_LIBS_eco_slow = $(foreach f,$(SLOW_STDCELL_LIBS),$(KIT_DIR)/lib/$(notdir $(f))) $(MACRO_LIBS)
HANDOFF_LIBS_eco_fast = $(foreach f,$(FAST_STDCELL_LIBS),$(KIT_DIR)/lib/$(notdir $(f))) $(MACRO_LIBS)
HANDOFF_LIBS_nvme_slow = $(HANDOFF_LIBS_eco_slow)
HANDOFF_LIBS_nvme_fast = $(HANDOFF_LIBS_eco_fast)
# The respin and the fast level read the kit's Liberty as their flows did. Every list is expanded
# when a recipe runs, so after the kit is brought up to date.
HANDOFF_LIBS_respin_slow = $(wildcard $(KIT_DIR)/lib/*_SS_nldm_*) $(MACRO_LIBS)
HANDOFF_LIBS_respin_fast = $(wildcard $(KIT_DIR)/lib/*_FF_nldm_*) $(MACRO_LIBS)
HANDOFF_LIBS_fast_slow = $(HANDOFF_LIBS_respin_slow)
HANDOFF_LIBS_fast_fast = $(HANDOFF_LIBS_respin_fast)
HANDOFF_LIBS_rect_slow = $(HANDOFF_LIBS_respin_slow)
HANDOFF_LIBS_rect_fast = $(HANDOFF_LIBS_respin_fast)
HANDOFF_RULES_base = $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_RULES_eco = $(KIT_DIR)/rcx_patterns.rules
HANDOFF_RULES_nvme = $(KIT_DIR)/rcx_patterns.rules
HANDOFF_RULES_respin = $(KIT_DIR)/rcx_patterns.rules
HANDOFF_RULES_fast = $(KIT_DIR)/rcx_patterns.rules
HANDOFF_RULES_rect = $(KIT_DIR)/rcx_patterns.rules
HANDOFF_KIT_base =
HANDOFF_KIT_eco = $(KIT_DIR)/kit.json
HANDOFF_KIT_nvme = $(KIT_DIR)/kit.json
HANDOFF_KIT_respin = $(KIT_DIR)/kit.json
HANDOFF_KIT_fast = $(KIT_DIR)/kit.json
HANDOFF_KIT_rect = $(KIT_DIR)/kit.json

HANDOFF_ODB_base = $(RESULTS)/6_final.odb
HANDOFF_DEF_base = $(FLOW_BUILD)/final.def
HANDOFF_GDS_base = $(FLOW_BUILD)/final.gds
HANDOFF_V_base = $(FLOW_BUILD)/final.v
HANDOFF_ODB_eco = $(ECO_BUILD)/final.odb
HANDOFF_DEF_eco = $(ECO_BUILD)/final.def
HANDOFF_GDS_eco = $(ECO_BUILD)/final.gds
HANDOFF_V_eco = $(ECO_BUILD)/final.v
HANDOFF_ODB_nvme = $(NVME_BUILD)/final.odb
HANDOFF_DEF_nvme = $(NVME_BUILD)/final.def
HANDOFF_GDS_nvme = $(NVME_BUILD)/final.gds
HANDOFF_V_nvme = $(NVME_BUILD)/final.v
HANDOFF_ODB_respin = $(RESPIN_BUILD)/eco/final.odb
HANDOFF_DEF_respin = $(RESPIN_BUILD)/final.def
HANDOFF_GDS_respin = $(RESPIN_BUILD)/final.gds
HANDOFF_V_respin = $(RESPIN_BUILD)/final.v
HANDOFF_ODB_fast = $(FAST_BUILD)/eco/final.odb
HANDOFF_DEF_fast = $(FAST_BUILD)/final.def
HANDOFF_GDS_fast = $(FAST_BUILD)/final.gds
HANDOFF_V_fast = $(FAST_BUILD)/final.v
HANDOFF_ODB_rect = $(RECT_BUILD)/eco/final.odb
HANDOFF_DEF_rect = $(RECT_BUILD)/final.def
HANDOFF_GDS_rect = $(RECT_BUILD)/final.gds
HANDOFF_V_rect = $(RECT_BUILD)/final.v

# The closing ECOs write their databases along with final.def.
$(RESPIN_BUILD)/eco/final.odb: $(RESPIN_BUILD)/final.def
$(FAST_BUILD)/eco/final.odb: $(FAST_BUILD)/final.def
$(RECT_BUILD)/eco/final.odb: $(RECT_BUILD)/final.def

# RESPIN_BUILD, FAST_BUILD and RECT_BUILD can name a trial layout, whose files may be newer than the
# level's own. Its name is kept in the views' folder, and every view of the level is written again
# when it changes.
HANDOFF_BUILD_respin = $(RESPIN_BUILD)
HANDOFF_BUILD_fast = $(FAST_BUILD)
HANDOFF_BUILD_rect = $(RECT_BUILD)
HANDOFF_SOURCE_respin = $(HANDOFF_DIR)/respin/work/source.txt
HANDOFF_SOURCE_fast = $(HANDOFF_DIR)/fast/work/source.txt
HANDOFF_SOURCE_rect = $(HANDOFF_DIR)/rect/work/source.txt

$(HANDOFF_DIR)/%/work/source.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(HANDOFF_BUILD_$*)" | cmp -s - $@ || echo "$(HANDOFF_BUILD_$*)" > $@

# The shared constraints take the core period from CORE_PERIOD, which only the fast level and the
# rectangle set. The other levels' sessions run with it removed, so that a value in the caller's
# environment cannot reach their views.
HANDOFF_PERIOD_fast = $(FAST_PERIOD)
HANDOFF_PERIOD_rect = $(RECT_PERIOD)
handoff_period = $(if $(HANDOFF_PERIOD_$(1)),CORE_PERIOD=$(HANDOFF_PERIOD_$(1)),-u CORE_PERIOD)

handoff_session = $(pin_cpus) $(PNR_EXE) -threads $(HANDOFF_THREADS) -exit $(FLOW_DIR)/$(1) < /dev/null > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }

.PHONY: handoff scan-check $(addprefix handoff-,$(HANDOFF_DATABASES))

# The ECOs change no pin, obstruction or outline, and the respin and the fast level keep release 1.0's
# outline and pins, so their abstracts must equal the base's. The rectangle's outline and pins differ
# from the base's, so its abstract is not compared with it here. Its own check in handoff-rect holds
# it to release 3.0's port list, its pin plan and its outline.
handoff: $(addprefix handoff-,$(HANDOFF_DATABASES))
	$(PYTHON) $(FLOW_DIR)/handoff_compare.py $(HANDOFF_DIR)/base/$(DESIGN_TOP).lef $(HANDOFF_DIR)/eco/$(DESIGN_TOP).lef
	$(PYTHON) $(FLOW_DIR)/handoff_compare.py $(HANDOFF_DIR)/base/$(DESIGN_TOP).lef $(HANDOFF_DIR)/nvme/$(DESIGN_TOP).lef
	$(PYTHON) $(FLOW_DIR)/handoff_compare.py $(HANDOFF_DIR)/base/$(DESIGN_TOP).lef $(HANDOFF_DIR)/respin/$(DESIGN_TOP).lef
	$(PYTHON) $(FLOW_DIR)/handoff_compare.py $(HANDOFF_DIR)/base/$(DESIGN_TOP).lef $(HANDOFF_DIR)/fast/$(DESIGN_TOP).lef

# The timing views must not count the driving cell of the block's own SDC into their arcs. The ECOs
# keep the flow's constraints. The respin's and the fast level's port budgets were resolved on their
# own clock trees, so their views take their flows' SDC, and so does the rectangle's.
HANDOFF_SDC_base = $(HANDOFF_DIR)/views.sdc
HANDOFF_SDC_eco = $(HANDOFF_DIR)/views.sdc
HANDOFF_SDC_nvme = $(HANDOFF_DIR)/views.sdc
HANDOFF_SDC_respin = $(HANDOFF_DIR)/respin/work/views.sdc
HANDOFF_SDC_fast = $(HANDOFF_DIR)/fast/work/views.sdc
HANDOFF_SDC_rect = $(HANDOFF_DIR)/rect/work/views.sdc

$(HANDOFF_DIR)/views.sdc: $(RESULTS)/6_final.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/respin/work/views.sdc: $(RESPIN_RESULTS)/6_final.sdc $(HANDOFF_SOURCE_respin)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/fast/work/views.sdc: $(FAST_RESULTS)/6_final.sdc $(HANDOFF_SOURCE_fast)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/rect/work/views.sdc: $(RECT_RESULTS)/6_final.sdc $(HANDOFF_SOURCE_rect)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# ABSTRACT AGAINST THE PLAN
# A level with a pin plan of its own keeps release 3.0's port list, with its pins on the edges that
# its configuration names and its outline as its DIE_AREA. The port list is read from the fast
# level's abstract, so that level's views are brought up to date first.
HANDOFF_PLAN_rect = $(RECT_CONFIG)
HANDOFF_PORTS = $(HANDOFF_DIR)/fast/$(DESIGN_TOP).lef

# ONE DATABASE: its folder, and one session a corner
# The slow session also writes the abstract, which needs no timing. With both corners in one session,
# the fast view would take the slow corner's delays and hide hold misses at the top.
define handoff_database
HANDOFF_$(1) = $(HANDOFF_DIR)/$(1)/$(DESIGN_TOP)
HANDOFF_VIEWS_$(1) = $$(addprefix $$(HANDOFF_$(1)),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)

# The check's lines are kept in work/check.txt, and the plan check's in work/plan.txt.
handoff-$(1): $$(HANDOFF_VIEWS_$(1)) $(if $(HANDOFF_PLAN_$(1)),$(HANDOFF_PORTS))
	set -o pipefail; $$(PYTHON) $(FLOW_DIR)/handoff_check.py $(HANDOFF_DIR)/$(1) --top $(DESIGN_TOP) --def $(HANDOFF_DEF_$(1)) \
	  $(if $(HANDOFF_PERIOD_$(1)),--core-period $(HANDOFF_PERIOD_$(1))) | tee $(HANDOFF_DIR)/$(1)/work/check.txt
	$(if $(HANDOFF_PLAN_$(1)),set -o pipefail; $$(PYTHON) $(FLOW_DIR)/handoff_plan.py $$(HANDOFF_$(1)).lef --ports-like $(HANDOFF_PORTS) \
	  --config $(HANDOFF_PLAN_$(1)) | tee $(HANDOFF_DIR)/$(1)/work/plan.txt)

$$(HANDOFF_$(1)).gds: $(HANDOFF_GDS_$(1)) $(HANDOFF_SOURCE_$(1))
	mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_$(1)).v: $(HANDOFF_V_$(1)) $(HANDOFF_SOURCE_$(1))
	mkdir -p $$(@D)
	cp $$< $$@

# write_abstract_lef blocks the whole bounding box, notch included, so the abstract is clipped to the
# die outline. The rectangle's comes through unchanged.
$$(HANDOFF_$(1)).lef: $(HANDOFF_DIR)/$(1)/work/abstract.lef $(HANDOFF_DEF_$(1)) $(FLOW_DIR)/handoff_lef.py
	$$(PYTHON) $(FLOW_DIR)/handoff_lef.py $$< $(HANDOFF_DEF_$(1)) -o $$@

# ONE SDC A MODE
$$(HANDOFF_$(1))_%.sdc: $(FLOW_ROOT)/constraints/%.sdc $(HANDOFF_ODB_$(1)) $$(HANDOFF_$(1))_slow.spef $$(HANDOFF_$(1))_fast.spef $(FLOW_DIR)/handoff_sdc.tcl
	mkdir -p $(HANDOFF_DIR)/$(1)/work
	env $(call handoff_period,$(1)) HANDOFF_SLOW_LIBS="$$(HANDOFF_LIBS_$(1)_slow)" HANDOFF_FAST_LIBS="$$(HANDOFF_LIBS_$(1)_fast)" HANDOFF_ODB=$(HANDOFF_ODB_$(1)) \
	  HANDOFF_SLOW_SPEF=$$(HANDOFF_$(1))_slow.spef HANDOFF_FAST_SPEF=$$(HANDOFF_$(1))_fast.spef HANDOFF_MODE_SDC=$$< HANDOFF_SDC_OUT=$$@ \
	  $$(call handoff_session,handoff_sdc.tcl,$(HANDOFF_DIR)/$(1)/work/$$*_sdc)
endef

handoff_lef_slow = abstract.lef
handoff_lef_fast =

define handoff_corner
$$(HANDOFF_$(1))_$(2).lib $$(HANDOFF_$(1))_$(2).spef $(if $(handoff_lef_$(2)),$(HANDOFF_DIR)/$(1)/work/$(handoff_lef_$(2))) &: $(HANDOFF_ODB_$(1)) $(HANDOFF_KIT_$(1)) $(HANDOFF_SDC_$(1)) $(HANDOFF_SOURCE_$(1)) $(FLOW_DIR)/handoff.tcl
	mkdir -p $(HANDOFF_DIR)/$(1)/work
	rm -f $$(HANDOFF_$(1))_$(2).lib $$(HANDOFF_$(1))_$(2).spef
	env $(call handoff_period,$(1)) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$$(HANDOFF_LIBS_$(1)_$(2))" HANDOFF_ODB=$(HANDOFF_ODB_$(1)) \
	  HANDOFF_SDC=$(HANDOFF_SDC_$(1)) HANDOFF_RULES=$(HANDOFF_RULES_$(1)) HANDOFF_OUT=$$(HANDOFF_$(1)) \
	  HANDOFF_LEF=$(if $(handoff_lef_$(2)),$(HANDOFF_DIR)/$(1)/work/$(handoff_lef_$(2))) \
	  $$(call handoff_session,handoff.tcl,$(HANDOFF_DIR)/$(1)/work/$(2))
	grep '^handoff $(2):' $(HANDOFF_DIR)/$(1)/work/$(2).log
endef

$(foreach db,$(HANDOFF_DATABASES),$(eval $(call handoff_database,$(db))))
$(foreach db,$(HANDOFF_DATABASES),$(foreach corner,slow fast,$(eval $(call handoff_corner,$(db),$(corner)))))

# SCAN SHIFT ON THE ROUTED NETLIST
SCAN_VERILATOR ?= verilator
SCAN_THREADS ?= 2

scan-check: $(FLOW_BUILD)/final.v $(RESULTS)/scan_chains.txt
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(FLOW_ROOT)/checks/scan_shift.py $(FLOW_BUILD)/final.v --chains $(RESULTS)/scan_chains.txt \
	  --work $(FLOW_ROOT)/build/scan --threads $(SCAN_THREADS) --verilator "$(SCAN_VERILATOR)"
