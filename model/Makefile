# ============================================================================
# Makefile    Build and run the protocol models
# ============================================================================

RUMUR      ?= rumur
CC         ?= cc
THREADS    ?= 2
TIME_LIMIT ?= 300
BUILD      ?= build

MODELS := stb_messages stb_pipeline stb_pipeline_weight

.PHONY: all check clean install
.SECONDARY:

all: check

check: $(MODELS:%=$(BUILD)/%.log)

# Rumur comes from the distribution
install:
	apt-get update
	apt-get install -y rumur

$(BUILD):
	mkdir -p $@

# Weight bound run of the pipeline model
$(BUILD)/stb_pipeline_weight.m: stb_pipeline.m | $(BUILD)
	sed -e 's/^  FIRST_RUN    : 0;/  FIRST_RUN    : 2;/' \
	    -e 's/^  LAST_RUN     : 1;/  LAST_RUN     : 2;/' $< > $@
	grep -q '^  FIRST_RUN    : 2;' $@ && grep -q '^  LAST_RUN     : 2;' $@

# The stimulus budgets end every run in a quiet state, so stuck states are
# expected and deadlock detection is off. The models check progress themselves.
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --colour off

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found (make install)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found (make install)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	@rm -f $@
	@status=0; timeout $(TIME_LIMIT) ./$< > $@.run 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: time limit of $(TIME_LIMIT) s reached"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
		grep -A2 "error trace for" $@.run | tail -1; echo "$*: FAILED (see $@.run)"; exit 1; fi; \
	mv $@.run $@; \
	echo "$*: $$(grep -A2 'State Space Explored' $@ | tail -1 | sed 's/^[[:space:]]*//')"

clean:
	rm -rf $(BUILD)
