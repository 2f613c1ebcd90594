# RELEASE 3.0 SOURCES
# Release 2.0's patched copy with the timing patch on top, in build/fast/src, so that the files of
# releases 1.0, 1.1 and 2.0 stay as they are. The patch also gives the core clock's period of 640 ps in
# the copy's design description, so that the bench runs at that clock.
FAST_BUILD ?= $(FLOW_ROOT)/build/fast
FAST_SRC = $(FAST_BUILD)/src
FAST_PATCH_FILE = $(FLOW_ROOT)/fast/timing.patch
FAST_DESIGN_JSON = $(FAST_BUILD)/design.json
FAST_FILES = $(addprefix $(FAST_SRC)/,$(call design_field,d["files"]))

# The core period in ps that the shared constraints read at this level
FAST_PERIOD = 640

.PHONY: fast-src
fast-src: $(FAST_DESIGN_JSON)

$(FAST_DESIGN_JSON): $(RESPIN_DESIGN_JSON) $(FAST_PATCH_FILE)
	rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC)
	cp -r $(RESPIN_SRC)/. $(FAST_SRC)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(FAST_SRC) < $(FAST_PATCH_FILE)
	$(PYTHON) $(FLOW_ROOT)/eco/nvme_design.py $(FAST_SRC)/design.json --prefix $(patsubst $(FLOW_ROOT)/%,%,$(FAST_SRC)) \
	  --out $@

# QUICK CHECKS
# The function checks of release 3.0 on its patched copy, from lock to mutants.
.PHONY: quick-fast
quick-fast: fast-src kit
	signoff run signoff/caprera_lro_fast.toml --only lock,design,bench,coverage,mutants --out build/signoff/quick-fast -j $(SIGNOFF_CORES)
