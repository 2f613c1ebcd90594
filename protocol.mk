# PROTOCOL MODELS
PROTOCOL_GOAL := $(.DEFAULT_GOAL)
PROTOCOL_MODELS := messages pipeline
PROTOCOL_BUILD := build/protocol
PROTOCOL_THREADS := 4
PROTOCOL_SECONDS := 300
PROTOCOL_BINARIES := $(PROTOCOL_MODELS:%=$(PROTOCOL_BUILD)/%)
PROTOCOL_LOGS := $(PROTOCOL_MODELS:%=$(PROTOCOL_BUILD)/%.log)

.PHONY: model model-faults

model: $(PROTOCOL_LOGS)

$(PROTOCOL_BUILD)/%.c: protocol/%.m
	@mkdir -p $(@D)
	rumur --threads $(PROTOCOL_THREADS) --deadlock-detection stuck --output $@ $<

$(PROTOCOL_BINARIES): $(PROTOCOL_BUILD)/%: $(PROTOCOL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A log is kept only for a clean run, so a failed or cut-off run is repeated.
$(PROTOCOL_LOGS): $(PROTOCOL_BUILD)/%.log: $(PROTOCOL_BUILD)/%
	@rm -f $@
	@status=0; timeout $(PROTOCOL_SECONDS) $< > $@.run || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: cut off after $(PROTOCOL_SECONDS) s, see $@.run"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  grep -A 3 "error trace for the error" $@.run; \
	  grep "not hit" $@.run; \
	  echo "$*: FAILED (exit $$status), see $@.run"; exit 1; \
	fi
	@mv $@.run $@
	@echo "$*: passed, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $@)"

# FAULT RUNS
# Each run sets constants of a model and must end in an error trace. DRAIN is
# raised with ACT_ORDER because late closes drain later. REGISTERED_BREAKS is
# cleared with WAY_IN_CONTINUES and GENS because a session with a registered
# install close is never continued, which alone keeps either fault out of a
# descriptor. The first two runs are the session rules of release 4.0 and the
# next two those of release 4.1.
PROTOCOL_FAULTS := \
  pipeline:REGISTERED_BREAKS=false,OWN_WAY_FIRST=false,BYPASS_CLOSES=false,HANDOVER_HOLDS=false,COMPANION_CLOSES=false \
  messages:REGISTERED_BREAKS=false,OWN_WAY_FIRST=false,BYPASS_CLOSES=false,COMPANION_CLOSES=false \
  pipeline:COMPANION_CLOSES=false \
  messages:COMPANION_CLOSES=false \
  pipeline:HELD_CLOSES=false \
  messages:HELD_CLOSES=false \
  pipeline:COMPANION_RESERVES=false \
  messages:COMPANION_RESERVES=false \
  pipeline:COMPANION_AT_S2=false \
  messages:HELD_BREAKS=false \
  pipeline:HELD_FROM_E=false \
  pipeline:ACT_ORDER=false,DRAIN=19 \
  pipeline:S1_SKIPS_ACTING=false \
  pipeline:CLOSE_AFTER_TWO=false \
  pipeline:ONE_CLOSE=false \
  pipeline:MAX_WAIT=2 \
  pipeline:DRAIN=11 \
  pipeline:BYPASS_CLOSES=false \
  pipeline:HANDOVER_HOLDS=false \
  pipeline:OWN_WAY_FIRST=false \
  messages:FIRST_MARKS_HEADER=false \
  messages:CLOSE_AFTER_LOOKUPS=false \
  messages:WAY_IN_CONTINUES=false,REGISTERED_BREAKS=false \
  messages:REGISTERED_BREAKS=false,GENS=2 \
  messages:OWN_WAY_FIRST=false \
  messages:BYPASS_CLOSES=false

model-faults:
	@mkdir -p $(PROTOCOL_BUILD)/faults
	@failed=0; \
	for fault in $(PROTOCOL_FAULTS); do \
	  model=$${fault%%:*}; settings=$${fault#*:}; \
	  base=$(PROTOCOL_BUILD)/faults/$$(echo $$fault | tr ':=,' '-__'); \
	  cp protocol/$$model.m $$base.m; \
	  for setting in $$(echo $$settings | tr ',' ' '); do \
	    name=$${setting%%=*}; value=$${setting#*=}; \
	    sed -i "s/^\(  $$name:\) [^;]*;/\1 $$value;/" $$base.m; \
	    grep -q "^  $$name: $$value;" $$base.m || { echo "$$fault: $$name not found"; failed=1; }; \
	  done; \
	  rumur --quiet --threads $(PROTOCOL_THREADS) --deadlock-detection stuck --output $$base.c $$base.m \
	    && cc -O2 -mcx16 -o $$base $$base.c -lpthread || { failed=1; continue; }; \
	  status=0; timeout $(PROTOCOL_SECONDS) $$base > $$base.log || status=$$?; \
	  if [ $$status -ne 124 ] && grep -q "error trace for the error" $$base.log; then \
	    echo "$$fault: caught, $$(grep -A 2 'error trace for the error' $$base.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$$fault: NOT CAUGHT (exit $$status), see $$base.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# keep the including Makefile's default goal
.DEFAULT_GOAL := $(PROTOCOL_GOAL)
