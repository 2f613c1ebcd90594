# RELEASE 2.0 PICTURES
# The respin's final layout, drawn as release 1.0's, and the congestion that its global route stage
# leaves. Every path can be set on the command line, so that a trial layout or release 1.0's flow is
# drawn into a folder of its own.
PICTURE_THREADS ?= 2

.PHONY: respin-picture respin-congestion-picture

# LAYOUT
RESPIN_PICTURE_DEF ?= $(RESPIN_BUILD)/final.def
RESPIN_PICTURE ?= $(RESPIN_BUILD)/final.png

respin-picture: $(RESPIN_PICTURE)

$(RESPIN_PICTURE): $(RESPIN_PICTURE_DEF) $(FLOW_DIR)/picture.tcl
	mkdir -p $(@D)
	rm -f $@
	env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	  $(VIEWER_EXE) -threads $(PICTURE_THREADS) -exit $(FLOW_DIR)/picture.tcl < /dev/null > $(@:.png=_picture.log) 2>&1 \
	  && test -s $@ || { tail -20 $(@:.png=_picture.log); exit 1; }
	@echo "picture $@ of $<"

# CONGESTION
# The router keeps its gcell grid in its own database, which only the router reads, so one session of
# it writes the grid out as text. The picture then holds that grid to the stage's last congestion
# report, and the first report to the log's total, and fails when either differs. The stage's DEF,
# read for the outline and the macros, is written with the database, so the database dates it.
CONGESTION_FLOW ?= $(RESPIN_FLOW)
CONGESTION_PICTURE ?= $(RESPIN_BUILD)/congestion.png
CONGESTION_LABEL ?= $(patsubst $(FLOW_ROOT)/%,%,$(CONGESTION_FLOW))
CONGESTION_ODB = $(CONGESTION_FLOW)/results/asap7/$(DESIGN_TOP)/base/5_1_grt.odb
CONGESTION_LOG = $(CONGESTION_FLOW)/logs/asap7/$(DESIGN_TOP)/base/5_1_grt.log
CONGESTION_REPORTS = $(CONGESTION_FLOW)/reports/asap7/$(DESIGN_TOP)/base
CONGESTION_GRID = $(CONGESTION_PICTURE:.png=_grid.txt)
CONGESTION_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)

respin-congestion-picture: $(CONGESTION_PICTURE)

$(CONGESTION_GRID): $(CONGESTION_ODB) $(FLOW_ROOT)/respin/congestion_grid.tcl
	mkdir -p $(@D)
	rm -f $@
	env CONGESTION_ODB=$< CONGESTION_GRID=$@ $(PNR_EXE) -threads 1 -exit $(FLOW_ROOT)/respin/congestion_grid.tcl \
	  < /dev/null > $(@:.txt=.log) 2>&1 && test -s $@ || { tail -20 $(@:.txt=.log); exit 1; }

$(CONGESTION_PICTURE): $(CONGESTION_GRID) $(CONGESTION_LOG) $(FLOW_ROOT)/respin/congestion_picture.py
	env QT_QPA_PLATFORM=offscreen $(PYTHON) $(FLOW_ROOT)/respin/congestion_picture.py $< --def $(CONGESTION_FLOW)/grt.def \
	  --lef $(CONGESTION_LEFS) --log $(CONGESTION_LOG) --reports $(CONGESTION_REPORTS) --label "$(CONGESTION_LABEL)" -o $@
