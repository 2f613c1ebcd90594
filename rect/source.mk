# RELEASE 4.0 SOURCES
# Release 3.0's sources byte for byte: the design description of build/fast names the files of its
# patched copy, and the level reads it from its own build folder.
RECT_BUILD ?= $(FLOW_ROOT)/build/rect
RECT_DESIGN_JSON = $(RECT_BUILD)/design.json
RECT_PERIOD = $(FAST_PERIOD)

.PHONY: rect-src
rect-src: $(RECT_DESIGN_JSON)

$(RECT_DESIGN_JSON): $(FAST_DESIGN_JSON)
	mkdir -p $(RECT_BUILD)
	cp $< $@

# QUICK CHECKS
.PHONY: quick-rect
quick-rect: rect-src kit
	signoff run signoff/caprera_lro_rect.toml --only lock,design,bench,coverage,mutants --out build/signoff/quick-rect -j $(SIGNOFF_CORES)
