# RELEASE 2.0 SOURCES
# Release 1.1's patched copy with the power patch on top, in build/respin/src, so that the files of
# releases 1.0 and 1.1 stay as they are.
RESPIN_BUILD ?= $(FLOW_ROOT)/build/respin
RESPIN_SRC = $(RESPIN_BUILD)/src
RESPIN_PATCH_FILE = $(FLOW_ROOT)/respin/power.patch
RESPIN_DESIGN_JSON = $(RESPIN_BUILD)/design.json
RESPIN_FILES = $(addprefix $(RESPIN_SRC)/,$(call design_field,d["files"]))

.PHONY: respin-src
respin-src: $(RESPIN_DESIGN_JSON)

$(RESPIN_DESIGN_JSON): $(NVME_DESIGN_JSON) $(RESPIN_PATCH_FILE) $(FLOW_ROOT)/respin/power_clocks.py
	rm -rf $(RESPIN_SRC) && mkdir -p $(RESPIN_SRC)
	cp -r $(NVME_SRC)/. $(RESPIN_SRC)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(RESPIN_SRC) < $(RESPIN_PATCH_FILE)
	$(PYTHON) $(FLOW_ROOT)/respin/power_clocks.py $(RESPIN_SRC) --reference $(NVME_SRC)
	$(PYTHON) $(FLOW_ROOT)/eco/nvme_design.py $(RESPIN_SRC)/design.json --prefix $(patsubst $(FLOW_ROOT)/%,%,$(RESPIN_SRC)) \
	  --out $@

# QUICK CHECKS
# The function checks of release 2.0 on the patched copy, from lock to mutants.
.PHONY: quick-respin
quick-respin: respin-src kit
	signoff run signoff/caprera_lro_respin.toml --only lock,design,bench,coverage,mutants --out build/signoff/quick-respin -j $(SIGNOFF_CORES)
