# RELEASE 1.1: FC-NVMe DATA FRAMES
# A metal-only ECO on the kit-update ECO's routed database. The RTL and testbench change is a patch
# that is applied to a copy of the sources in build/nvme/src, so the release 1.0 files stay as they are.
NVME_BUILD ?= $(FLOW_ROOT)/build/nvme
NVME_SRC = $(NVME_BUILD)/src
NVME_PATCH_FILE = $(FLOW_ROOT)/eco/nvme.patch
NVME_SOURCES = $(DESIGN_JSON) $(wildcard $(FLOW_ROOT)/rtl/*.sv $(FLOW_ROOT)/tb/*.sv $(FLOW_ROOT)/tb/*.sh \
  $(FLOW_ROOT)/tb/*.py $(FLOW_ROOT)/macros/*.v $(FLOW_ROOT)/sim/cells/*.sv)
NVME_DESIGN_JSON = $(NVME_BUILD)/design.json
NVME_SYNTH_DIR = $(NVME_BUILD)/synth
NVME_FILES = $(addprefix $(NVME_SRC)/,$(call design_field,d["files"]))

# TYPE is byte 8 of the FC header, which starts at byte 28 of the first beat, or at byte 32 behind a
# VLAN tag. Bit 5 of TYPE, the only bit in which 0x08 and 0x28 differ, is therefore receive data bit
# 293 or 325, which the parser holds in u_parse.rx_data. Release 1.1 reads that bit as zero in the
# candidate test, whose result u_parse.start_qualified keeps for the frame.
NVME_REGISTERS = u_parse.start_qualified
NVME_FORCED = u_parse.rx_data[293]=0 u_parse.rx_data[325]=0
NVME_LIBERTY = $(wildcard $(KIT_DIR)/lib/*_SS_nldm_*) $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

.PHONY: nvme nvme-src nvme-synth nvme-equivalence
nvme: eco $(NVME_BUILD)/final.gds $(NVME_BUILD)/masks.txt

# PATCHED SOURCES
nvme-src: $(NVME_DESIGN_JSON)

$(NVME_DESIGN_JSON): $(NVME_PATCH_FILE) $(NVME_SOURCES)
	rm -rf $(NVME_SRC) && mkdir -p $(NVME_SRC)
	cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(FLOW_ROOT)/macros $(FLOW_ROOT)/sim $(DESIGN_JSON) $(NVME_SRC)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(NVME_SRC) < $(NVME_PATCH_FILE)
	$(PYTHON) $(FLOW_ROOT)/eco/nvme_design.py $(NVME_SRC)/design.json --prefix $(patsubst $(FLOW_ROOT)/%,%,$(NVME_SRC)) \
	  --out $@

# SYNTHESIS OF THE PATCHED RTL
# The same script, settings and libraries as the flow's synthesis. Its netlist is the reference of the
# ECO's equivalence check.
nvme-synth: $(NVME_SYNTH_DIR)/synth.v

$(NVME_SYNTH_DIR)/synth.v: $(NVME_DESIGN_JSON) $(FLOW_SDC) $(SYNTH_SCRIPT)
	mkdir -p $(NVME_SYNTH_DIR)
	cd $(NVME_SYNTH_DIR) && env NUM_CORES=$(NUM_CORES) SYNTH_TOP=$(DESIGN_TOP) NUM_SESSIONS=$(NUM_SESSIONS) \
	  SYNTH_FILES="$(NVME_FILES)" SYNTH_INCLUDES="$(DESIGN_INCLUDES)" SYNTH_SDC=$(FLOW_SDC) \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_OUT=$(NVME_SYNTH_DIR) \
	  $(pin_cpus) $(run_synthesis) > $(NVME_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(NVME_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area) ' $(NVME_SYNTH_DIR)/synth_results.txt

# PATCH ON THE FROZEN NETLIST
$(NVME_BUILD)/patch.tcl: $(ECO_BUILD)/final.def $(FLOW_ROOT)/eco/nvme_patch.py $(NVME_SYNTH_DIR)/synth.v
	$(PYTHON) $(FLOW_ROOT)/eco/nvme_patch.py --netlist $(ECO_BUILD)/final.v --def $(ECO_BUILD)/final.def \
	  --liberty $(NVME_LIBERTY) --register $(NVME_REGISTERS) --force $(NVME_FORCED) --out $(NVME_BUILD)/patch.json

# ECO
nvme_env = env ECO_THREADS=$(ECO_THREADS) ECO_KIT=$(KIT_DIR) NVME_OUT=$(NVME_BUILD) NVME_PATCH=$(NVME_BUILD)/patch.tcl \
  NVME_START=$(ECO_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) ECO_MACROS="$(MACRO_NAMES)" ECO_MODES="$(ECO_MODES)"

# The first session times the start and writes the shapes of the pins to cut. Their wires are then cut
# in the DEF, so that every other wire of those nets stays, and the second session rewires the pins
# to the spare cells, routes the new nets, and times and writes the result.
NVME_SCRIPTS = $(addprefix $(FLOW_ROOT)/eco/,nvme.tcl nvme_route.tcl nvme_cut.py scenes.tcl)

$(NVME_BUILD)/final.def: $(NVME_BUILD)/patch.tcl $(ECO_BUILD)/final.def $(NVME_SCRIPTS) $(ECO_SDCS)
	$(nvme_env) $(pin_cpus) $(PNR_EXE) -exit $(FLOW_ROOT)/eco/nvme.tcl < /dev/null > $(NVME_BUILD)/start.log 2>&1 \
	  || { tail -20 $(NVME_BUILD)/start.log; exit 1; }
	$(PYTHON) $(FLOW_ROOT)/eco/nvme_cut.py $(ECO_BUILD)/final.def --pins $(NVME_BUILD)/cut_pins.txt \
	  --out $(NVME_BUILD)/cut.def > $(NVME_BUILD)/cut.txt || { cat $(NVME_BUILD)/cut.txt; exit 1; }
	$(nvme_env) $(pin_cpus) $(PNR_EXE) -exit $(FLOW_ROOT)/eco/nvme_route.tcl < /dev/null > $(NVME_BUILD)/route.log 2>&1 \
	  || { tail -20 $(NVME_BUILD)/route.log; exit 1; }
	{ echo "# slack in ps and counts of slew, capacitance and fanout misses, written by eco/nvme.mk"; \
	  echo "# layout mode corner setup_wns setup_tns hold_wns hold_tns slew capacitance fanout"; \
	  cat $(NVME_BUILD)/figures.txt; } > $(NVME_BUILD)/figures_table.txt
	cat $(NVME_BUILD)/cut.txt $(NVME_BUILD)/changes.txt $(NVME_BUILD)/figures_table.txt

$(NVME_BUILD)/final.v $(NVME_BUILD)/final.spef: $(NVME_BUILD)/final.def

# Which wires and vias differ from the start, layer by layer; fails if any cell differs.
$(NVME_BUILD)/masks.txt: $(NVME_BUILD)/final.def $(FLOW_ROOT)/eco/nvme_masks.py
	$(PYTHON) $(FLOW_ROOT)/eco/nvme_masks.py $(ECO_BUILD)/final.def $< --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef > $@.tmp \
	  || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# GDS
NVME_ORFS = $(pin_cpus) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(NVME_BUILD)/orfs FLOW_VARIANT=nvme FLOW_DIR=$(FLOW_DIR) \
  FLOW_SDC=$(FLOW_SDC) FLOW_NETLIST=$(NVME_SYNTH_DIR)/synth.v NUM_CORES=$(ECO_THREADS)
NVME_RESULTS = $(NVME_BUILD)/orfs/results/asap7/$(DESIGN_TOP)/nvme
NVME_LOGS = $(NVME_BUILD)/orfs/logs/asap7/$(DESIGN_TOP)/nvme

$(NVME_BUILD)/final.gds: $(NVME_BUILD)/final.def
	mkdir -p $(NVME_RESULTS) $(NVME_LOGS)
	cp $< $(NVME_RESULTS)/6_final.def
	$(NVME_ORFS) do-gds > $(NVME_BUILD)/gds.log 2>&1 || { tail -20 $(NVME_BUILD)/gds.log; exit 1; }
	cp $(NVME_RESULTS)/6_final.gds $@

# EQUIVALENCE OF THE ROUTED NETLIST WITH THE PATCHED RTL
nvme-equivalence: $(NVME_BUILD)/final.def
	@env EQUIVALENCE_TOP=$(DESIGN_TOP) EQUIVALENCE_FILES="$(NVME_FILES)" \
	  EQUIVALENCE_INCLUDES="$(DESIGN_INCLUDES)" EQUIVALENCE_PARAMETERS="NUM_SESSIONS=$(NUM_SESSIONS)" \
	  EQUIVALENCE_LIBS="$(SYNTH_LIBS)" EQUIVALENCE_CLOCKS="$(EQUIVALENCE_CLOCKS)" \
	  EQUIVALENCE_CONSTANTS="$(EQUIVALENCE_CONSTANTS)" EQUIVALENCE_REMOVED_PORTS="$(EQUIVALENCE_REMOVED_PORTS)" \
	  EQUIVALENCE_NETLIST=$(NVME_BUILD)/final.v EQUIVALENCE_DIR=$(NVME_BUILD)/eqcheck \
	  EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) EQUIVALENCE_BUDGET_S=$(EQUIVALENCE_BUDGET_S) \
	  $(EQUIVALENCE_SCRIPT)

# NETLIST SIMULATIONS
# The scan shift and the four-state runs on the routed netlist, with the patched bench, which adds
# the FC-NVMe run (directed, mixed and random traffic) to the reset run.
SIMS_TESTS_nvme = resets nvme
$(eval $(call netlist_level,nvme,$(NVME_BUILD)/final.v,$(NVME_SRC)))

# FC-NVMe TESTS
# The new directed runs on the patched RTL and on the routed netlist must pass. On release 1.0, its
# RTL and the kit-update ECO's netlist, with the patched bench, they must fail, each of them, while
# the bench's other runs pass.
NVME_RUNS = caprera_lro_tb +test=nvme;caprera_lro_tb +test=nvme_mixed
NVME_OLD_SRC = $(NVME_BUILD)/release_1.0

.PHONY: nvme-directed nvme-tests-on-1.0
nvme-directed: $(NVME_BUILD)/final.v
	DIRECTED_SOURCE=$(NVME_SRC) DIRECTED_RUNS="$(NVME_RUNS)" DIRECTED_OUT=$(NVME_BUILD)/directed \
	  tools/directed.sh $(NVME_BUILD)/final.v

nvme-tests-on-1.0: $(NVME_DESIGN_JSON) $(ECO_BUILD)/final.v
	rm -rf $(NVME_OLD_SRC) && cp -r $(NVME_SRC) $(NVME_OLD_SRC)
	rm -rf $(NVME_OLD_SRC)/rtl && cp -r $(FLOW_ROOT)/rtl $(NVME_OLD_SRC)/rtl
	DIRECTED_SOURCE=$(NVME_OLD_SRC) DIRECTED_RUNS="$(NVME_RUNS)" DIRECTED_OUT=$(NVME_BUILD)/directed_1.0 \
	  tools/directed.sh $(ECO_BUILD)/final.v > $(NVME_BUILD)/directed_1.0.txt 2>&1; cat $(NVME_BUILD)/directed_1.0.txt
	@for view in rtl netlist; do for run in nvme nvme_mixed; do \
	  grep -Eq "^$$view\.caprera_lro\.$$run +FAIL " $(NVME_BUILD)/directed_1.0.txt \
	    || { echo "nvme-tests-on-1.0: +test=$$run did not fail on release 1.0's $$view"; exit 1; }; \
	done; done
	@grep -Eq "^8 passed, 4 failed$$" $(NVME_BUILD)/directed_1.0.txt \
	  || { echo "nvme-tests-on-1.0: expected the other runs to pass and the four new ones to fail"; exit 1; }
	@echo "nvme-tests-on-1.0: both FC-NVMe runs fail on release 1.0's RTL and netlist, the other runs pass"

# PICTURE
# The rewired area: the new constant net, the two nets that lost a pin, the tied gates and cluster 5.
.PHONY: nvme-picture
nvme-picture: $(NVME_BUILD)/eco.png

$(NVME_BUILD)/eco.png: $(NVME_BUILD)/final.def $(FLOW_ROOT)/eco/nvme_picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	  $(VIEWER_EXE) -exit $(FLOW_ROOT)/eco/nvme_picture.tcl < /dev/null > $(NVME_BUILD)/picture.log 2>&1 \
	  && test -s $@ || { tail -20 $(NVME_BUILD)/picture.log; exit 1; }
