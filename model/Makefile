# ============================================================================
# Makefile    Build and run the protocol models
# ============================================================================

RUMUR      ?= rumur
CC         ?= cc
THREADS    ?= 2
TIME_LIMIT ?= 300
BUILD      ?= build

MODELS := stb_messages stb_messages_flush stb_pipeline stb_pipeline_weight stb_pipeline_flush
FAULTS := stb_messages_early_done stb_messages_equal_only stb_messages_flush_skip \
          stb_pipeline_flush_test

.PHONY: all check faults clean install
.SECONDARY:

all: check

check: $(MODELS:%=$(BUILD)/%.log)

faults: $(FAULTS:%=$(BUILD)/%.fault)

# Rumur comes from the distribution
install:
	apt-get update
	apt-get install -y rumur

$(BUILD):
	mkdir -p $@

# Runs built separately: model, first and last run, fault
define variant
$(BUILD)/$(1).m: $(2).m | $(BUILD)
	sed -e 's/^  FIRST_RUN    : [0-9];/  FIRST_RUN    : $(3);/' \
	    -e 's/^  LAST_RUN     : [0-9];/  LAST_RUN     : $(4);/' \
	    -e 's/^  FAULT        : 0;/  FAULT        : $(5);/' $$< > $$@
	grep -q '^  FIRST_RUN    : $(3);' $$@ && grep -q '^  LAST_RUN     : $(4);' $$@ \
	    && grep -q '^  FAULT        : $(5);' $$@
endef

$(eval $(call variant,stb_messages_flush,stb_messages,2,2,0))
$(eval $(call variant,stb_pipeline_weight,stb_pipeline,2,2,0))
$(eval $(call variant,stb_pipeline_flush,stb_pipeline,3,3,0))

# Planted faults and the error each must report
$(eval $(call variant,stb_messages_early_done,stb_messages,2,2,1))
$(eval $(call variant,stb_messages_equal_only,stb_messages,2,2,3))
$(eval $(call variant,stb_messages_flush_skip,stb_messages,0,0,2))
$(eval $(call variant,stb_pipeline_flush_test,stb_pipeline,3,3,1))

EXPECT_stb_messages_early_done := flush completed before its lines left
EXPECT_stb_messages_equal_only := liveness property
EXPECT_stb_messages_flush_skip := flushed store missing from the L2
EXPECT_stb_pipeline_flush_test := grant with no combining entry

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

# A fault run passes only when the verifier stops with the expected error
$(BUILD)/%.fault: $(BUILD)/%
	@rm -f $@
	@status=0; timeout $(TIME_LIMIT) ./$< > $@.run 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: time limit of $(TIME_LIMIT) s reached"; exit 1; fi; \
	if grep -q "No error found" $@.run || ! grep -q "$(EXPECT_$*)" $@.run; then \
		echo "$*: expected error not reported (see $@.run)"; exit 1; fi; \
	mv $@.run $@; \
	echo "$*: caught, $$(grep -m1 -o '$(EXPECT_$*)[^.]*' $@)"

clean:
	rm -rf $(BUILD)
