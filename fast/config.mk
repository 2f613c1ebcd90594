# RELEASE 3.0: the faster speed grade
# Release 2.0's configuration, with its hook scripts, in the same outline, pins and macro plan. Only
# what the faster clock changes is set again below.
include $(dir $(DESIGN_CONFIG))../respin/config.mk
RESPIN_DIR = $(abspath $(dir $(DESIGN_CONFIG))../respin)

# CLOCK TREE
# Hold is padded to a little over the level's goal of 7 ps, and no further: at 14 ps, as in release
# 2.0, the flow put in about 15,000 hold buffers, nine in ten of them ahead of scan inputs, and the
# outline leaves about 40 um2 of room.
export HOLD_SLACK_MARGIN = 9
