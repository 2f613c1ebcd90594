# SPARE GATES
SPARES_DIR ?= $(FLOW_ROOT)/build/spares

# Every logic cell must lie within this much rectilinear wire of a cluster's place, from its centre.
SPARE_REACH_UM = 30
RESPIN_SPARE_KINDS = nand2x1 nor2x1 aoi22x1 oai22x1 invx1 bufx2 tiehix1 tielox1 sdfhx1

spare_inventory = FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(FLOW_ROOT)/checks/spare_inventory.py

# The target reads the three layouts as they stand and names none as a prerequisite, so that a
# measurement never starts the flow or an ECO. It writes the tables first and then fails on the
# reach, which none of these layouts meets.
.PHONY: spare-inventory
spare-inventory:
	$(spare_inventory) $(FLOW_BUILD)/final.def $(ECO_BUILD)/final.def $(NVME_BUILD)/final.def \
	  --reach $(SPARE_REACH_UM) --out $(SPARES_DIR)/inventory.txt
