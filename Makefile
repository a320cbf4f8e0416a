# ============================================================================
# Makefile    Store buffer build from RTL to placed layout
# ============================================================================

BUILD      := build
RTL_DIR    := rtl
RTL_FILES   = $(sort $(wildcard $(RTL_DIR)/*.sv))
SDC_FILE   := constraints/oatmeal_stb.sdc

SYNTH_DIR  := $(BUILD)/synth
NETLIST    := $(SYNTH_DIR)/oatmeal_stb.v
FLOW_WORK  := $(BUILD)/flow
PLACE_DIR  := $(BUILD)/place
PLACED_DEF := $(PLACE_DIR)/oatmeal_stb.def
STAMPS     := $(BUILD)/stamps
RUN_TIMES  := $(BUILD)/run_times.txt

include tools/flow.mk

.PHONY: all synth floorplan place check-floorplan model bench clean FORCE

all: place

synth: $(NETLIST)

floorplan: $(STAMPS)/floorplan.done

place: $(STAMPS)/place.done
	@$(MAKE) --no-print-directory check-floorplan

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

SYNTH_INPUTS     = $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/flow.mk
FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILE) tools/flow.mk flow/config.mk \
                   flow/die_size.tcl flow/scan_swap.tcl flow/macro_place.tcl \
                   flow/pdn.tcl flow/layer_rc.tcl
PLACE_INPUTS     = $(STAMPS)/floorplan.hash flow/pin_place.tcl flow/place_report.tcl

# A stamp holds the hash of its stage's inputs and is rewritten only when
# that hash changes, so a stage is redone for new contents, not new dates.
update_hash = mkdir -p $(@D); \
    sha256sum $(1) | sha256sum > $@.new; \
    if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Runs a command and appends its wall time to the run record
timed = start=$$(date +%s); $(2); status=$$?; \
    echo "$(1) $$(( $$(date +%s) - start )) s" >> $(RUN_TIMES); exit $$status

$(STAMPS)/synth.hash: FORCE
	@$(call update_hash,$(SYNTH_INPUTS))

$(STAMPS)/floorplan.hash: $(NETLIST) FORCE
	@$(call update_hash,$(FLOORPLAN_INPUTS))

$(STAMPS)/place.hash: $(STAMPS)/floorplan.done FORCE
	@$(call update_hash,$(PLACE_INPUTS))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	@$(call timed,synth,$(SYNTH_RUN) $(SYNTH_DIR) $(SDC_FILE) $(THREADS) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1)
	@grep -A4 '^cells ' $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Floorplan: outline, scan swap, macros, taps and power grid
# ----------------------------------------------------------------------------

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	rm -rf $(FLOW_WORK)
	@mkdir -p $(FLOW_WORK)
	@$(call timed,floorplan,$(LAYOUT_FLOORPLAN) > $(BUILD)/floorplan.log 2>&1)
	@cat $(FLOW_WORK)/reports/asap7/oatmeal_stb/base/floorplan_size.txt
	touch $@

# ----------------------------------------------------------------------------
# Placement, slow-corner timing and the floorplan check
# ----------------------------------------------------------------------------

$(STAMPS)/place.done: $(STAMPS)/place.hash
	@mkdir -p $(PLACE_DIR)
	@$(call timed,place,$(LAYOUT_PLACE) > $(BUILD)/place.log 2>&1)
	@$(call timed,place_report,$(LAYOUT_SCRIPT)$(CURDIR)/flow/place_report.tcl \
	    PLACED_DEF=$(abspath $(PLACED_DEF)) > $(BUILD)/place_report.log 2>&1)
	@head -9 $(FLOW_WORK)/reports/asap7/oatmeal_stb/base/place_timing.rpt
	touch $@

check-floorplan:
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk

# ----------------------------------------------------------------------------
# Models, testbench and housekeeping
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model

bench:
	scripts/run_bench.sh

clean:
	rm -rf $(BUILD)/*

FORCE:
