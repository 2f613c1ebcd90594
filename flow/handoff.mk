# HAND-OFF VIEWS
# The views are taken from the final database as it stands, so run make final first. Nothing here
# starts a layout step.
HANDOFF_DIR ?= $(FLOW_ROOT)/build/handoff
HANDOFF_THREADS ?= 2
HANDOFF = $(HANDOFF_DIR)/$(DESIGN_TOP)
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_VIEWS = $(addprefix $(HANDOFF),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)

MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
FAST_STDCELL_LIBS = $(foreach vt,L R SL,$(filter-out %FAKE.lib %250407.lib.gz,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_FF_nldm_*)))
HANDOFF_LIBS_slow = $(SLOW_STDCELL_LIBS) $(MACRO_LIBS)
HANDOFF_LIBS_fast = $(FAST_STDCELL_LIBS) $(MACRO_LIBS)
handoff_session = $(pin_cpus) $(PNR_EXE) -threads $(HANDOFF_THREADS) -exit $(FLOW_DIR)/$(1) < /dev/null > $(HANDOFF_WORK)/$(2).log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/$(2).log; exit 1; }

.PHONY: handoff scan-check

handoff: $(HANDOFF_VIEWS)
	$(PYTHON) $(FLOW_DIR)/handoff_check.py $(HANDOFF_DIR) --top $(DESIGN_TOP) --def $(FLOW_BUILD)/final.def

$(HANDOFF).gds: $(FLOW_BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF).v: $(FLOW_BUILD)/final.v
	mkdir -p $(@D)
	cp $< $@

# The timing views must not count the driving cell of the block's own SDC into their arcs.
$(HANDOFF_WORK)/views.sdc: $(RESULTS)/6_final.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# ONE SESSION A CORNER
# The slow session also writes the abstract, which needs no timing.
handoff_lef_slow = $(HANDOFF_WORK)/abstract.lef

define handoff_corner
$(HANDOFF)_$(1).lib $(HANDOFF)_$(1).spef $(handoff_lef_$(1)) &: $(RESULTS)/6_final.odb $(HANDOFF_WORK)/views.sdc $(FLOW_DIR)/handoff.tcl
	mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF)_$(1).lib $(HANDOFF)_$(1).spef $(handoff_lef_$(1))
	env HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_ODB=$(RESULTS)/6_final.odb \
	  HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc HANDOFF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules HANDOFF_OUT=$(HANDOFF) \
	  HANDOFF_LEF=$(handoff_lef_$(1)) $(call handoff_session,handoff.tcl,$(1))
	grep '^handoff $(1):' $(HANDOFF_WORK)/$(1).log
endef
$(foreach corner,slow fast,$(eval $(call handoff_corner,$(corner))))

# write_abstract_lef blocks the whole bounding box, notch included, so the abstract is clipped to the L.
$(HANDOFF).lef: $(HANDOFF_WORK)/abstract.lef $(FLOW_BUILD)/final.def $(FLOW_DIR)/handoff_lef.py
	$(PYTHON) $(FLOW_DIR)/handoff_lef.py $< $(FLOW_BUILD)/final.def -o $@

# ONE SDC A MODE
$(HANDOFF)_%.sdc: $(FLOW_ROOT)/constraints/%.sdc $(RESULTS)/6_final.odb $(HANDOFF)_slow.spef $(HANDOFF)_fast.spef $(FLOW_DIR)/handoff_sdc.tcl
	mkdir -p $(HANDOFF_WORK)
	env HANDOFF_SLOW_LIBS="$(HANDOFF_LIBS_slow)" HANDOFF_FAST_LIBS="$(HANDOFF_LIBS_fast)" HANDOFF_ODB=$(RESULTS)/6_final.odb \
	  HANDOFF_SLOW_SPEF=$(HANDOFF)_slow.spef HANDOFF_FAST_SPEF=$(HANDOFF)_fast.spef HANDOFF_MODE_SDC=$< HANDOFF_SDC_OUT=$@ \
	  $(call handoff_session,handoff_sdc.tcl,$*_sdc)

# SCAN SHIFT ON THE ROUTED NETLIST
SCAN_VERILATOR ?= verilator
SCAN_THREADS ?= 2

scan-check: $(FLOW_BUILD)/final.v $(RESULTS)/scan_chains.txt
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(FLOW_ROOT)/checks/scan_shift.py $(FLOW_BUILD)/final.v --chains $(RESULTS)/scan_chains.txt \
	  --work $(FLOW_ROOT)/build/scan --threads $(SCAN_THREADS) --verilator "$(SCAN_VERILATOR)"
