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

# PLACED POWER
# A vectorless estimate of a placed layout by kind and unit (checks/placed_power.tcl), to set two
# first placements side by side, where the sign-off's power check, which extracts routed nets, has
# nothing to read. For release 4.0 beside release 3.0:
#   make placed-power PLACED_POWER_DEF=build/rect/flow/place.def PLACED_POWER_TABLE=build/power/rect_place.txt
#   make placed-power PLACED_POWER_DEF=build/fast/flow/place.def PLACED_POWER_TABLE=build/power/fast_place.txt
PLACED_POWER_DEF ?=
PLACED_POWER_TABLE ?=
PLACED_POWER_PERIOD ?= 640
PLACED_POWER_ACTIVITY ?= 0.1
PLACED_POWER_THREADS ?= 4

.PHONY: placed-power
placed-power:
	@test -n "$(PLACED_POWER_TABLE)" || { echo "FAIL placed power: PLACED_POWER_TABLE is not set"; exit 1; }
	mkdir -p $(dir $(PLACED_POWER_TABLE))
	env CORE_PERIOD=$(PLACED_POWER_PERIOD) PLACED_POWER_LEFS="$(PICTURE_LEFS)" \
	  PLACED_POWER_LIBS="$(call path_record_libraries,TT)" PLACED_POWER_DEF=$(PLACED_POWER_DEF) \
	  PLACED_POWER_RC=$(PATH_RECORD_RC) PLACED_POWER_SDC=$(FLOW_ROOT)/constraints/func.sdc \
	  PLACED_POWER_ACTIVITY=$(PLACED_POWER_ACTIVITY) PLACED_POWER_OUT=$(abspath $(PLACED_POWER_TABLE)) \
	  $(pin_cpus) $(PNR_EXE) -threads $(PLACED_POWER_THREADS) -exit $(FLOW_ROOT)/checks/placed_power.tcl \
	  < /dev/null > $(PLACED_POWER_TABLE:.txt=.log) 2>&1 \
	  && grep -q "^placed power: " $(PLACED_POWER_TABLE:.txt=.log) \
	  || { grep -m 1 "^FAIL placed power" $(PLACED_POWER_TABLE:.txt=.log) || tail -5 $(PLACED_POWER_TABLE:.txt=.log); exit 1; }
	grep "^placed power: \|^note: " $(PLACED_POWER_TABLE:.txt=.log)
	cat $(PLACED_POWER_TABLE)
