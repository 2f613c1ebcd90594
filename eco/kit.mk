# KIT UPDATE
# The updated kit is derived from the installed platform, which stays untouched.
KIT_DIR ?= $(FLOW_ROOT)/build/kit
KIT_VTS := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(FLOW_DIR)/config.mk)
KIT_INPUTS = $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_nldm_*.lib*)

.PHONY: kit
kit: $(KIT_DIR)/kit.json

$(KIT_DIR)/kit.json: $(FLOW_ROOT)/eco/kit_update.py $(FLOW_DIR)/config.mk $(KIT_INPUTS)
	@test -n "$(KIT_VTS)" || { echo "kit: no ASAP7_USE_VT in $(FLOW_DIR)/config.mk"; exit 1; }
	$(PYTHON) $(FLOW_ROOT)/eco/kit_update.py --platform $(PLATFORM_DIR) --vt $(KIT_VTS) --out $(KIT_DIR)
