# ============================================================================
# Makefile    Store buffer build from RTL to routed layout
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
SCAN_DIR   := $(BUILD)/scan
FINAL_DIR  := $(BUILD)/final
RESULTS    := $(FLOW_WORK)/results/asap7/oatmeal_stb/base
REPORTS    := $(FLOW_WORK)/reports/asap7/oatmeal_stb/base
STAMPS     := $(BUILD)/stamps
RUN_TIMES  := $(BUILD)/run_times.txt

include tools/flow.mk
include tools/checks.mk

.PHONY: all check synth floorplan place cts grt route picture check-floorplan \
        check-final check-flow equivalence four-state scan-shift check-own model bench reordered signoff kit-update kit-trial handoff \
        clean FORCE

all: route

synth: $(NETLIST)

floorplan: $(STAMPS)/floorplan.done

place: $(STAMPS)/place.done
	@$(MAKE) --no-print-directory check-floorplan

cts: $(STAMPS)/cts.done

grt: $(STAMPS)/grt.done

route: $(STAMPS)/final.done picture
	@$(MAKE) --no-print-directory check-final

picture: $(FINAL_DIR)/oatmeal_stb.png

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

SYNTH_INPUTS     = $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/flow.mk
FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILE) tools/flow.mk flow/config.mk \
                   flow/die_size.tcl flow/scan_swap.tcl flow/macro_place.tcl \
                   flow/pdn.tcl flow/layer_rc.tcl
PLACE_INPUTS     = $(STAMPS)/floorplan.hash flow/pin_place.tcl flow/place_report.tcl flow/port_buffers.tcl \
                   flow/scan_stitch.tcl
CTS_INPUTS       = $(STAMPS)/place.hash flow/cts_prepare.tcl flow/cts_finish.tcl \
                   flow/stage_summary.tcl
GRT_INPUTS       = $(STAMPS)/cts.hash flow/grt_prepare.tcl flow/grt_summary.tcl
ROUTE_INPUTS     = $(STAMPS)/grt.hash
FINAL_INPUTS     = $(STAMPS)/route.hash flow/final_summary.tcl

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

$(STAMPS)/cts.hash: $(STAMPS)/place.done FORCE
	@$(call update_hash,$(CTS_INPUTS))

$(STAMPS)/grt.hash: $(STAMPS)/cts.done FORCE
	@$(call update_hash,$(GRT_INPUTS))

$(STAMPS)/route.hash: $(STAMPS)/grt.done FORCE
	@$(call update_hash,$(ROUTE_INPUTS))

$(STAMPS)/final.hash: $(STAMPS)/route.done FORCE
	@$(call update_hash,$(FINAL_INPUTS))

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
	@mkdir -p $(SCAN_DIR)
	cp $(REPORTS)/scan_chains.txt $(REPORTS)/scan_order.txt $(SCAN_DIR)/
	touch $@

check-floorplan:
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk

# ----------------------------------------------------------------------------
# Clock trees and repair against the built tree
# ----------------------------------------------------------------------------

$(STAMPS)/cts.done: $(STAMPS)/cts.hash
	@$(call timed,cts,$(LAYOUT_CTS) > $(BUILD)/cts.log 2>&1)
	@head -4 $(REPORTS)/summary_cts.txt
	touch $@

# ----------------------------------------------------------------------------
# Global and detailed routing, fill
# ----------------------------------------------------------------------------

$(STAMPS)/grt.done: $(STAMPS)/grt.hash
	@$(call timed,grt,$(LAYOUT_GLOBAL_ROUTE) > $(BUILD)/grt.log 2>&1)
	@head -4 $(REPORTS)/summary_grt.txt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.hash
	@$(call timed,route,$(LAYOUT_DETAIL_ROUTE) > $(BUILD)/route.log 2>&1)
	touch $@

# ----------------------------------------------------------------------------
# Final database, netlist, stream and picture
# ----------------------------------------------------------------------------

$(STAMPS)/final.done: $(STAMPS)/final.hash
	@$(call timed,final,$(LAYOUT_FINISH) > $(BUILD)/final.log 2>&1)
	@$(call timed,stream,$(LAYOUT_STREAM) > $(BUILD)/stream.log 2>&1)
	@mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.odb $(FINAL_DIR)/oatmeal_stb.odb
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/oatmeal_stb.def
	cp $(RESULTS)/6_final.v   $(FINAL_DIR)/oatmeal_stb.v
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/oatmeal_stb.gds
	@head -4 $(REPORTS)/summary_final.txt
	touch $@

$(FINAL_DIR)/oatmeal_stb.png: $(STAMPS)/final.done scripts/layout_picture.tcl
	@$(call timed,picture,LAYOUT_DEF=$(FINAL_DIR)/oatmeal_stb.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1)

check-final:
	python3 scripts/check_floorplan.py --def $(FINAL_DIR)/oatmeal_stb.def --config flow/config.mk \
	    --chain-table $(SCAN_DIR)/chains_final.txt

# ----------------------------------------------------------------------------
# Checks of the routed design and equivalence to the RTL
# ----------------------------------------------------------------------------

check-flow:
	@LAYOUT_TCL="$(LAYOUT_TCL)" WIRING_CHECK=$(WIRING_CHECK) scripts/check_routed.sh \
	    $(FINAL_DIR) $(REPORTS) $(RESULTS) $(BUILD)/check_routed

equivalence:
	@$(call timed,equivalence,$(EQUIVALENCE) $(BUILD) $(FINAL_DIR)/oatmeal_stb.v \
	    $(CHECK_THREADS) $(EQUIVALENCE_BUDGET))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_DIR := $(BUILD)/handoff

handoff: $(STAMPS)/final.done
	@mkdir -p $(HANDOFF_DIR)
	@for corner in slow fast; do \
	    $(LAYOUT_HANDOFF)$(CURDIR)/flow/handoff_views.tcl HANDOFF_CORNER=$$corner \
	        HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) > $(HANDOFF_DIR)/views_$$corner.log 2>&1 \
	        || { tail -n 20 $(HANDOFF_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(FINAL_DIR)/oatmeal_stb.gds $(FINAL_DIR)/oatmeal_stb.v $(HANDOFF_DIR)/
	cp $(RESULTS)/6_final.spef $(HANDOFF_DIR)/oatmeal_stb.spef
	cp $(SDC_FILE) $(HANDOFF_DIR)/oatmeal_stb.sdc
	@ls $(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Late kit update, tried on the routed layout
# ----------------------------------------------------------------------------

KIT_DIR       := $(BUILD)/kit_update
KIT_TRIAL_DIR := $(BUILD)/kit_trial

kit-update:
	python3 eco/kit_update.py $(KIT_DIR)

kit-trial: kit-update $(STAMPS)/final.done
	@$(LAYOUT_KIT_TRIAL)$(CURDIR)/eco/kit_trial.tcl KIT_DIR=$(abspath $(KIT_DIR)) \
	    LAYOUT_FILE=$(abspath $(FINAL_DIR)/oatmeal_stb.odb) ECO_DIR=$(abspath $(KIT_TRIAL_DIR))
	@sed -n '/^stage/,/^router/p' $(KIT_TRIAL_DIR)/kit_trial.rpt

# ----------------------------------------------------------------------------
# Neutrally reordered synthesis input
# ----------------------------------------------------------------------------

# The frozen outline covers the largest placed area over the trial layouts
# and one layout of a reordered but equivalent RTL text.
REORDERED := $(BUILD)/reordered

reordered:
	python3 scripts/reorder_rtl.py $(RTL_DIR) $(REORDERED)/rtl
	@$(MAKE) --no-print-directory BUILD=$(REORDERED) RTL_FILES="$$(cat $(REORDERED)/rtl/files.txt)" route

# ----------------------------------------------------------------------------
# Models, testbench and housekeeping
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model

bench:
	scripts/run_bench.sh

check:
	scripts/check.sh

# Whole sign-off from the sources: the routed layout, the project's own
# checks, then every check of the sign-off command (about 20 minutes)
signoff: route
	@$(MAKE) --no-print-directory check-flow
	@$(MAKE) --no-print-directory equivalence
	@$(MAKE) --no-print-directory check-own
	signoff run signoff/oatmeal_stb.toml

four-state:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/four_state_check.sh

scan-shift:
	SCAN_SHIFT_SIM="$(SCAN_SHIFT_SIM)" scripts/scan_shift_check.sh

check-own: four-state scan-shift

clean:
	rm -rf $(BUILD)/*

FORCE:
