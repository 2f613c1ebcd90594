# RELEASE 2.0 LAYOUT
# The flow's stages run again in build/respin/flow, with the respin's configuration, on the patched
# sources and the updated kit alone. Banned cells are dont_use from synthesis on.
RESPIN_FLOW = $(RESPIN_BUILD)/flow
RESPIN_RESULTS = $(RESPIN_FLOW)/results/asap7/$(DESIGN_TOP)/base
RESPIN_CONFIG = $(FLOW_ROOT)/respin/config.mk
RESPIN_SCRIPTS = $(addprefix $(FLOW_ROOT)/respin/,floorplan.tcl macros.tcl pins.tcl tapcell.tcl spare_cells.tcl place_repair.tcl)
RESPIN_STAGES = synth floorplan place cts grt route final flow-picture

respin_flow = env RESPIN_PINS=$(FLOW_BUILD)/final.def $(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile \
  FLOW_BUILD=$(RESPIN_FLOW) DESIGN_JSON=$(RESPIN_DESIGN_JSON) FLOW_CONFIG=$(RESPIN_CONFIG) \
  FLOW_EXTRA_SCRIPTS="$(RESPIN_SCRIPTS) $(FLOW_BUILD)/final.def" PNR_LAYER_PARASITICS=$(PNR_KIT_PARASITICS) \
  SYNTH_STDCELL_LIBS="$$(echo $(KIT_DIR)/lib/*_SS_nldm_*)" FLOW_DONT_USE="$(FLOW_DONT_USE) $$(echo $$(cat $(KIT_DIR)/dont_use.txt))"

.PHONY: $(addprefix respin-,$(RESPIN_STAGES))
$(addprefix respin-,$(RESPIN_STAGES)): respin-%: kit respin-src $(FLOW_BUILD)/final.def
	$(respin_flow) $*
