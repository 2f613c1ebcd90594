# SPARE GATES
SPARES_DIR ?= $(FLOW_ROOT)/build/spares

# The target reads the three layouts as they stand and names none as a prerequisite, so that a
# measurement never starts the flow or an ECO.
.PHONY: spare-inventory
spare-inventory:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(FLOW_ROOT)/checks/spare_inventory.py $(FLOW_BUILD)/final.def $(ECO_BUILD)/final.def \
	  $(NVME_BUILD)/final.def \
	  --out $(SPARES_DIR)/inventory.txt
