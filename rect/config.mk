# RELEASE 4.0: the rectangular outline
# Release 3.0's configuration at 640 ps, with the rectangle's outline, pins, macro plan and grid. Only
# what the outline changes is set again below.
include $(dir $(DESIGN_CONFIG))../fast/config.mk
export RECT_DIR = $(abspath $(dir $(DESIGN_CONFIG)))

# FLOORPLAN
# The L's width, and a height of 499 rows of 0.27 um, at which the first placement with release 3.0's
# growth to its final layout gives 63.0% utilization (run 036)
export PIN_PLAN = rect
# Releases 4.2 and 4.3 keep release 4.1's pins, so that the chip's routes to the block stay as they are
export RECT_PIN_FILE = $(RECT_DIR)/pins_release_4.1.tcl
export DIE_AREA = 0 0 268.92 134.73
export CORE_AREA = 2.16 2.16 266.76 132.57
export FOOTPRINT_TCL = $(RECT_DIR)/floorplan.tcl
export TAPCELL_TCL = $(RECT_DIR)/tapcell.tcl
export SPARE_CLIP_TO_ROW = 1
# Neither the L's partial blockage below its notch nor one under the lookup group is set: the second
# left the first global route's overflow within its run-to-run spread (run 037).
export SESSION_BLOCKAGE =

# West end of the desc_* pins on the south edge, in um
export DESC_PINS_WEST = 4

# PLACE
export PRE_GLOBAL_PLACE_TCL = $(RECT_DIR)/pins.tcl

# CLOCK TREE
# The chains are stitched again by clock leaf before any hold repair (rect/scan_reorder.tcl).
export POST_CTS_TCL = $(RECT_DIR)/post_cts.tcl
# Repair aims 10 ps above zero, where release 3.0 aimed at 5. With 5, the routed layout kept
# +5.3 ps and the closing ECO, which reads about 5 ps worse than the sign-off, could not lift it
# (run 037).
export SETUP_SLACK_MARGIN = 10
