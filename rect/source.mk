# RELEASE 4.3 SOURCES
# Release 3.0's patched copy with the session patch on top, in build/rect/src, so that the files of
# the earlier releases stay as they are. The patch mends the install close, adds the companion and
# held closes, and carries the bench's directed tests and reference model for them.
RECT_BUILD ?= $(FLOW_ROOT)/build/rect
RECT_SRC = $(RECT_BUILD)/src
RECT_PATCH_FILE = $(FLOW_ROOT)/rect/session.patch
RECT_DESIGN_JSON = $(RECT_BUILD)/design.json
RECT_PERIOD = $(FAST_PERIOD)

.PHONY: rect-src
rect-src: $(RECT_DESIGN_JSON)

$(RECT_DESIGN_JSON): $(FAST_DESIGN_JSON) $(RECT_PATCH_FILE)
	rm -rf $(RECT_SRC) && mkdir -p $(RECT_SRC)
	cp -r $(FAST_SRC)/. $(RECT_SRC)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(RECT_SRC) < $(RECT_PATCH_FILE)
	$(PYTHON) $(FLOW_ROOT)/eco/nvme_design.py $(RECT_SRC)/design.json --prefix $(patsubst $(FLOW_ROOT)/%,%,$(RECT_SRC)) \
	  --out $@

# QUICK CHECKS
.PHONY: quick-rect
quick-rect: rect-src kit
	signoff run signoff/caprera_lro_rect.toml --only lock,design,bench,coverage,mutants --out build/signoff/quick-rect -j $(SIGNOFF_CORES)
