# POWER BREAKDOWN
# power-report runs the sign-off power check alone, which simulates the workload itself, into
# POWER_REPORT. power-breakdown reads that folder as it stands and names no prerequisite, so that
# a breakdown never starts a sign-off run. For another level:
#   make power-breakdown POWER_LEVEL=caprera_lro_respin POWER_REPORT=build/signoff/power-respin
POWER_LEVEL ?= caprera_lro
POWER_REPORT ?= build/signoff/power-breakdown
POWER_DIR ?= $(FLOW_ROOT)/build/power
POWER_THREADS ?= 4

.PHONY: power-report power-breakdown

power-report:
	signoff run signoff/$(POWER_LEVEL).toml --only power --out $(POWER_REPORT) -j $(POWER_THREADS)

power-breakdown:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(FLOW_ROOT)/checks/power_breakdown.py $(POWER_REPORT) --level $(POWER_LEVEL) \
	  --out $(POWER_DIR)/$(POWER_LEVEL).txt
