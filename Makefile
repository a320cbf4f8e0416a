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
ECO_DIR    := $(BUILD)/eco
FLUSH_DIR  := $(BUILD)/flush
RESULTS    := $(FLOW_WORK)/results/asap7/oatmeal_stb/base
REPORTS    := $(FLOW_WORK)/reports/asap7/oatmeal_stb/base
STAMPS     := $(BUILD)/stamps
RUN_TIMES  := $(BUILD)/run_times.txt

# Layout settings, and inputs that a speed grade adds to synthesis and the
# floorplan (its kit)
LAYOUT_CONFIG      ?= flow/config.mk
GRADE_INPUTS       ?=
PLACE_EXTRA_INPUTS ?=

include tools/flow.mk
include tools/checks.mk
include tools/eco.mk

.PHONY: all check synth floorplan place cts grt route picture check-floorplan \
        check-final check-flow path-report equivalence four-state scan-shift scan-shift-eco check-own model bench reordered signoff kit-update kit-trial eco check-eco handoff flush-sources flush-eco \
        check-flush-eco scan-shift-flush four-state-flush equivalence-flush flush-paths \
        handoff-frozen handoff-eco handoff-flush check-views grade check-grade equivalence-grade path-report-grade \
        signoff-frozen signoff-eco signoff-flush signoff-grade signoff-views spare metal-sources metal equivalence-spare equivalence-metal check-spares check-base check-metal signoff-spare signoff-metal checksums metal-paths handoff-spare handoff-metal picture-metal clean FORCE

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

SYNTH_INPUTS     = $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/flow.mk $(GRADE_INPUTS)
FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILE) tools/flow.mk flow/config.mk $(LAYOUT_CONFIG) $(GRADE_INPUTS) \
                   flow/die_size.tcl flow/scan_swap.tcl flow/macro_place.tcl \
                   flow/pdn.tcl flow/layer_rc.tcl
PLACE_INPUTS     = $(STAMPS)/floorplan.hash flow/pin_place.tcl flow/place_report.tcl flow/port_buffers.tcl \
                   flow/scan_stitch.tcl $(PLACE_EXTRA_INPUTS)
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

# Runs a command and appends its wall time to the run record. A failing
# stage prints the end of its log (the third argument, where it has one) and
# the build's free disk space, since the log stays in the build folder.
timed = start=$$(date +%s); $(2); status=$$?; \
    echo "$(1) $$(( $$(date +%s) - start )) s" >> $(RUN_TIMES); \
    if [ $$status -ne 0 ]; then \
        echo "$(1) failed with exit code $$status"; \
        $(if $(3),tail -n 30 $(3);) df -h $(BUILD) | tail -n 1; \
    fi; exit $$status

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
	    > $(SYNTH_DIR)/synth.log 2>&1,$(SYNTH_DIR)/synth.log)
	@grep -A4 '^cells ' $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Floorplan: outline, scan swap, macros, taps and power grid
# ----------------------------------------------------------------------------

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	rm -rf $(FLOW_WORK)
	@mkdir -p $(FLOW_WORK)
	@$(call timed,floorplan,$(LAYOUT_FLOORPLAN) > $(BUILD)/floorplan.log 2>&1,$(BUILD)/floorplan.log)
	@cat $(FLOW_WORK)/reports/asap7/oatmeal_stb/base/floorplan_size.txt
	touch $@

# ----------------------------------------------------------------------------
# Placement, slow-corner timing and the floorplan check
# ----------------------------------------------------------------------------

$(STAMPS)/place.done: $(STAMPS)/place.hash
	@mkdir -p $(PLACE_DIR)
	@$(call timed,place,$(LAYOUT_PLACE) > $(BUILD)/place.log 2>&1,$(BUILD)/place.log)
	@$(call timed,place_report,$(LAYOUT_SCRIPT)$(CURDIR)/flow/place_report.tcl \
	    PLACED_DEF=$(abspath $(PLACED_DEF)) > $(BUILD)/place_report.log 2>&1,$(BUILD)/place_report.log)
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
	@$(call timed,cts,$(LAYOUT_CTS) > $(BUILD)/cts.log 2>&1,$(BUILD)/cts.log)
	@head -4 $(REPORTS)/summary_cts.txt
	touch $@

# ----------------------------------------------------------------------------
# Global and detailed routing, fill
# ----------------------------------------------------------------------------

$(STAMPS)/grt.done: $(STAMPS)/grt.hash
	@$(call timed,grt,$(LAYOUT_GLOBAL_ROUTE) > $(BUILD)/grt.log 2>&1,$(BUILD)/grt.log)
	@head -4 $(REPORTS)/summary_grt.txt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.hash
	@$(call timed,route,$(LAYOUT_DETAIL_ROUTE) > $(BUILD)/route.log 2>&1,$(BUILD)/route.log)
	touch $@

# ----------------------------------------------------------------------------
# Final database, netlist, stream and picture
# ----------------------------------------------------------------------------

$(STAMPS)/final.done: $(STAMPS)/final.hash
	@$(call timed,final,$(LAYOUT_FINISH) > $(BUILD)/final.log 2>&1,$(BUILD)/final.log)
	@$(call timed,stream,$(LAYOUT_STREAM) > $(BUILD)/stream.log 2>&1,$(BUILD)/stream.log)
	@mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.odb $(FINAL_DIR)/oatmeal_stb.odb
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/oatmeal_stb.def
	cp $(RESULTS)/6_final.v   $(FINAL_DIR)/oatmeal_stb.v
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/oatmeal_stb.gds
	@head -4 $(REPORTS)/summary_final.txt
	touch $@

$(FINAL_DIR)/oatmeal_stb.png: $(STAMPS)/final.done scripts/layout_picture.tcl
	@$(call timed,picture,LAYOUT_DEF=$(FINAL_DIR)/oatmeal_stb.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1,$(BUILD)/picture.log)

check-final:
	python3 scripts/check_floorplan.py --def $(FINAL_DIR)/oatmeal_stb.def --config flow/config.mk \
	    --chain-table $(SCAN_DIR)/chains_final.txt

# ----------------------------------------------------------------------------
# Checks of the routed design and equivalence to the RTL
# ----------------------------------------------------------------------------

check-flow:
	@LAYOUT_TCL="$(LAYOUT_TCL)" WIRING_CHECK=$(WIRING_CHECK) scripts/check_routed.sh \
	    $(FINAL_DIR) $(REPORTS) $(RESULTS) $(BUILD)/check_routed

# Worst setup paths at the slow corner and hold paths at the fast one, by
# class, and the setup margin of paths with long M2 to M5 wires, which must
# also reject a report with every setup slack 50 ps lower.
# PATH_REPORT_SIGNOFF names a sign-off run whose extraction is read in place
# of the flow's. PATH_REPORT_ODB, PATH_REPORT_LIB_DIR and the SPEF files can
# be given for another layout or kit.
PATH_REPORT_DIR        := $(BUILD)/path_report
PATH_REPORT_MARGIN     ?= 45
PATH_REPORT_ODB        ?= $(FINAL_DIR)/oatmeal_stb.odb
PATH_REPORT_LIB_DIR    ?=
PATH_REPORT_SIGNOFF    ?=
PATH_REPORT_SPEF_SLOW  ?= $(if $(PATH_REPORT_SIGNOFF),$(PATH_REPORT_SIGNOFF)/parasitics/SS.spef,$(RESULTS)/6_final.spef)
PATH_REPORT_SPEF_FAST  ?= $(if $(PATH_REPORT_SIGNOFF),$(PATH_REPORT_SIGNOFF)/parasitics/FF.spef,$(RESULTS)/6_final.spef)

path-report:
	@mkdir -p $(PATH_REPORT_DIR)
	@$(LAYOUT_PATH_REPORT)$(CURDIR)/flow/path_report.tcl \
	    PATH_REPORT_DIR=$(abspath $(PATH_REPORT_DIR)) \
	    PATH_REPORT_ODB=$(abspath $(PATH_REPORT_ODB)) \
	    PATH_REPORT_LIB_DIR=$(if $(PATH_REPORT_LIB_DIR),$(abspath $(PATH_REPORT_LIB_DIR))) \
	    PATH_REPORT_SPEF_SLOW=$(abspath $(PATH_REPORT_SPEF_SLOW)) \
	    PATH_REPORT_SPEF_FAST=$(abspath $(PATH_REPORT_SPEF_FAST)) \
	    PATH_REPORT_SETUP_COUNT=100 PATH_REPORT_HOLD_COUNT=50 PATH_REPORT_FULL_COUNT=5 \
	    > $(PATH_REPORT_DIR)/path_report.log 2>&1 \
	    || { tail -n 20 $(PATH_REPORT_DIR)/path_report.log; exit 1; }
	python3 scripts/path_classes.py --dir $(PATH_REPORT_DIR) --setup-count 100 --hold-count 50 \
	    --margin $(PATH_REPORT_MARGIN)
	@cat $(PATH_REPORT_DIR)/summary.txt
	@python3 tests/cases/late_paths.py $(PATH_REPORT_DIR) $(PATH_REPORT_DIR)/cases/late --ps 50
	@if python3 scripts/path_classes.py --dir $(PATH_REPORT_DIR)/cases/late --margin $(PATH_REPORT_MARGIN) \
	        > $(PATH_REPORT_DIR)/cases/late.log 2>&1; then \
	    echo "FAIL  bad case late passed the setup margin"; exit 1; \
	fi; echo "pass  bad case late rejected: $$(grep -m1 '^FAIL' $(PATH_REPORT_DIR)/cases/late.log | cut -c7-)"

equivalence:
	@$(call timed,equivalence,$(EQUIVALENCE) $(BUILD) $(FINAL_DIR)/oatmeal_stb.v \
	    $(CHECK_THREADS) $(EQUIVALENCE_BUDGET))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_DIR := $(BUILD)/handoff

# The frozen database, the kit-update ECO database (release 1.0), the
# combine-flush ECO database (release 1.1), the 1.2 GHz grade (release 2.0),
# the 2.1 base and the metal-only ECO on it (release 2.1); the last three
# carry the grade's core period
HANDOFF_SOURCE ?= frozen eco flush grade spare metal
HANDOFF_SESSIONS := slow fast func scan_shift

# Layout folder, parasitics, kit library folder, layer RC and sign-off run of
# each source
handoff_layout_frozen  = $(FINAL_DIR)
handoff_spef_frozen    = $(RESULTS)/6_final.spef
handoff_kit_frozen     =
handoff_rc_frozen      = $(CURDIR)/flow/layer_rc.tcl
handoff_signoff_frozen = $(SIGNOFF_OUT)/oatmeal_stb

handoff_layout_eco     = $(ECO_DIR)
handoff_spef_eco       = $(ECO_DIR)/oatmeal_stb.spef
handoff_kit_eco        = $(abspath $(KIT_DIR))/lib
handoff_rc_eco         = $(abspath $(KIT_DIR))/layer_rc.tcl
handoff_signoff_eco    = $(SIGNOFF_OUT)/oatmeal_stb_eco

handoff_layout_flush   = $(FLUSH_DIR)
handoff_spef_flush     = $(FLUSH_DIR)/oatmeal_stb.spef
handoff_kit_flush      = $(abspath $(KIT_DIR))/lib
handoff_rc_flush       = $(abspath $(KIT_DIR))/layer_rc.tcl
handoff_signoff_flush  = $(SIGNOFF_OUT)/oatmeal_stb_flush

handoff_layout_grade   = $(GRADE_FINAL)
handoff_spef_grade     = $(GRADE_DIR)/flow/results/asap7/oatmeal_stb/base/6_final.spef
handoff_kit_grade      = $(abspath $(KIT_DIR))/lib
handoff_rc_grade       = $(abspath $(KIT_DIR))/layer_rc.tcl
handoff_signoff_grade  = $(SIGNOFF_OUT)/oatmeal_stb_1g2
handoff_period_grade   = $(GRADE_PERIOD)

handoff_layout_spare   = $(SPARE_FINAL)
handoff_spef_spare     = $(SPARE_DIR)/flow/results/asap7/oatmeal_stb/base/6_final.spef
handoff_kit_spare      = $(abspath $(KIT_DIR))/lib
handoff_rc_spare       = $(abspath $(KIT_DIR))/layer_rc.tcl
handoff_signoff_spare  = $(SIGNOFF_OUT)/oatmeal_stb_spare
handoff_period_spare   = $(GRADE_PERIOD)

handoff_layout_metal   = $(METAL_DIR)
handoff_spef_metal     = $(METAL_DIR)/oatmeal_stb.spef
handoff_kit_metal      = $(abspath $(KIT_DIR))/lib
handoff_rc_metal       = $(abspath $(KIT_DIR))/layer_rc.tcl
handoff_signoff_metal  = $(SIGNOFF_OUT)/oatmeal_stb_metal
handoff_period_metal   = $(GRADE_PERIOD)

handoff: $(addprefix handoff-,$(HANDOFF_SOURCE))

handoff-frozen: $(STAMPS)/final.done

handoff-eco: $(ECO_DIR)/oatmeal_stb.gds

handoff-flush: $(FLUSH_DIR)/oatmeal_stb.gds

handoff-grade: grade

handoff-spare: spare

handoff-metal: metal

# The timing models are written on the sign-off run's own extraction, but
# only where its report records the DEF of this very layout. The stream is
# no proof, since it carries the time it was written.
same_layout = python3 -c 'import hashlib, json, sys; \
    sys.exit(hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest() \
    not in json.load(open(sys.argv[1]))["inputs"].values())'

# The flow's own log folder stays untouched, so each session logs beside
# the views
handoff-frozen handoff-eco handoff-flush handoff-grade handoff-spare handoff-metal: handoff-%:
	@for file in $(handoff_layout_$*)/oatmeal_stb.odb $(handoff_layout_$*)/oatmeal_stb.gds \
	        $(handoff_layout_$*)/oatmeal_stb.def $(handoff_layout_$*)/oatmeal_stb.v $(handoff_spef_$*) \
	        $(handoff_rc_$*); do \
	    test -f $$file || { echo "handoff-$*: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_DIR)/$*/logs
	@signoff=$(abspath $(handoff_signoff_$*)); \
	$(same_layout) $$signoff/report.json $(handoff_layout_$*)/oatmeal_stb.def 2> /dev/null || signoff=; \
	echo "handoff-$*: timing models on the extraction of $${signoff:-the layout flow}"; \
	for session in $(HANDOFF_SESSIONS); do \
	    $(if $(handoff_period_$*),CORE_PERIOD_PS=$(handoff_period_$*)) \
	    $(LAYOUT_HANDOFF)$(CURDIR)/flow/handoff_views.tcl HANDOFF_SESSION=$$session \
	        HANDOFF_DIR=$(abspath $(HANDOFF_DIR)/$*) \
	        HANDOFF_LAYOUT=$(abspath $(handoff_layout_$*)/oatmeal_stb.odb) \
	        HANDOFF_SPEF=$(abspath $(handoff_spef_$*)) \
	        HANDOFF_KIT=$(handoff_kit_$*) HANDOFF_RC=$(handoff_rc_$*) \
	        HANDOFF_SIGNOFF=$$signoff \
	        LOG_DIR=$(abspath $(HANDOFF_DIR)/$*/logs) > $(HANDOFF_DIR)/$*/logs/views_$$session.log 2>&1 \
	        || { tail -n 20 $(HANDOFF_DIR)/$*/logs/views_$$session.log; exit 1; }; \
	done
	cp $(handoff_layout_$*)/oatmeal_stb.gds $(handoff_layout_$*)/oatmeal_stb.v $(HANDOFF_DIR)/$*/
	cp $(handoff_spef_$*) $(HANDOFF_DIR)/$*/oatmeal_stb.spef
	@ls $(HANDOFF_DIR)/$*

# The views are judged against a sign-off slack run of the same layout
# (SIGNOFF_TIMING, its output folder), whose reference registers the layout
# tool times again on the sign-off's extraction, or else against the layout
# tool's own timing of their netlist and parasitics
VIEWS_SOURCE   ?= frozen
SIGNOFF_TIMING ?=

VIEWS_WORK     = $(BUILD)/check_views/$(VIEWS_SOURCE)
VIEWS_CHECK    = $(if $(filter grade spare metal,$(VIEWS_SOURCE)),CORE_PERIOD_PS=$(GRADE_PERIOD)) python3 scripts/check_views.py --views $(HANDOFF_DIR)/$(VIEWS_SOURCE) \
    $(if $(SIGNOFF_TIMING),--signoff $(SIGNOFF_TIMING)) --layout-tool "$(LAYOUT_TCL)" \
    $(if $(filter eco flush grade spare metal,$(VIEWS_SOURCE)),--kit-lib $(abspath $(KIT_DIR))/lib) --work $(VIEWS_WORK)

# Each bad case must be rejected by the comparison named, with a run folder
# of its own: an abstract with one pin renamed, and a slow model whose early
# clock-to-output arc at l2_data[34] reads 10 ps late, twice the optimism
# allowed
VIEWS_CASES = $(VIEWS_WORK)/cases

views_rejects = if $(VIEWS_CHECK) $(2) --work $(VIEWS_CASES)/$(1) > $(VIEWS_CASES)/$(1).log 2>&1; then \
        echo "FAIL  bad case $(1) passed, see $(VIEWS_CASES)/$(1).log"; status=1; \
    elif ! grep -q "^FAIL  $(3)" $(VIEWS_CASES)/$(1).log; then \
        echo "FAIL  bad case $(1) not rejected by $(3), see $(VIEWS_CASES)/$(1).log"; status=1; \
    else \
        echo "pass  bad case $(1) rejected: $$(grep -m1 '^FAIL  $(3)' $(VIEWS_CASES)/$(1).log | cut -c7-)"; \
    fi

check-views:
	@mkdir -p $(VIEWS_CASES)
	@status=0; $(VIEWS_CHECK) || status=1; \
	python3 tests/cases/rename_lef_pin.py $(HANDOFF_DIR)/$(VIEWS_SOURCE)/oatmeal_stb.lef \
	    $(VIEWS_CASES)/renamed_pin.lef > /dev/null || exit 1; \
	$(call views_rejects,renamed_pin,--lef $(VIEWS_CASES)/renamed_pin.lef,pins:names:LEF); \
	python3 tests/cases/shift_model_arc.py $(HANDOFF_DIR)/$(VIEWS_SOURCE)/oatmeal_stb_slow.lib \
	    $(VIEWS_CASES)/shifted_arc.lib > /dev/null || exit 1; \
	$(call views_rejects,shifted_arc,--liberty slow=$(VIEWS_CASES)/shifted_arc.lib,timing:l2:min_out:SS); \
	exit $$status

# ----------------------------------------------------------------------------
# Late kit update, tried on the routed layout
# ----------------------------------------------------------------------------

KIT_DIR       := $(BUILD)/kit_update
KIT_TRIAL_DIR := $(BUILD)/kit_trial

kit-update:
	python3 eco/kit_update.py $(KIT_DIR)
	@python3 scripts/check_kit_update.py --kit $(KIT_DIR)

kit-trial: kit-update $(STAMPS)/final.done
	@$(LAYOUT_KIT_TRIAL)$(CURDIR)/eco/kit_trial.tcl KIT_DIR=$(abspath $(KIT_DIR)) \
	    LAYOUT_FILE=$(abspath $(FINAL_DIR)/oatmeal_stb.odb) ECO_DIR=$(abspath $(KIT_TRIAL_DIR))
	@sed -n '/^stage/,/^router/p' $(KIT_TRIAL_DIR)/kit_trial.rpt

# ----------------------------------------------------------------------------
# Kit-update ECO
# ----------------------------------------------------------------------------

# The ECO starts from the frozen routed database and writes its own results
# in build/eco. Each stage saves a database, and a rerun goes on from the
# first stage whose input changed.
ECO_STAGES   := $(ECO_DIR)/stages
ECO_FROZEN   := $(FINAL_DIR)/oatmeal_stb.odb
ECO_RESULTS  := $(ECO_DIR)/flow/results/asap7/oatmeal_stb/base

# Margins of the repair, in ps and percent of the Liberty limits
ECO_SETUP_MARGIN := 10
ECO_HOLD_MARGIN  := 10
ECO_SLEW_MARGIN  := 10
ECO_CAP_MARGIN   := 10

eco_stage = $(LAYOUT_ECO)$(CURDIR)/eco/eco.tcl ECO_STAGE=$(1) ECO_REPAIR_TCL=$(CURDIR)/$(ECO_REPAIR_TCL) \
    KIT_DIR=$(abspath $(KIT_DIR)) LAYOUT_FILE=$(abspath $(ECO_FROZEN)) ECO_DIR=$(abspath $(ECO_DIR)) \
    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
    ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
    > $(ECO_DIR)/eco_$(1).log 2>&1 || { tail -n 30 $(ECO_DIR)/eco_$(1).log; exit 1; }

$(ECO_STAGES)/kit.hash: kit-update
	@$(call update_hash,$(KIT_DIR)/banned_cells.txt $(KIT_DIR)/*.tcl $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/lib/*)

$(ECO_STAGES)/oatmeal_stb_placed.odb: $(STAMPS)/final.done $(ECO_STAGES)/kit.hash eco/eco.tcl $(ECO_REPAIR_TCL)
	@mkdir -p $(ECO_STAGES)
	@$(call timed,eco_repair,$(call eco_stage,repair))

$(ECO_STAGES)/oatmeal_stb_routed.odb: $(ECO_STAGES)/oatmeal_stb_placed.odb
	@$(call timed,eco_route,$(call eco_stage,route))

$(ECO_DIR)/oatmeal_stb.odb: $(ECO_STAGES)/oatmeal_stb_routed.odb
	@$(call timed,eco_final,$(call eco_stage,final))

# The stream is the flow's own step, run on a copy of the ECO's DEF in a
# results folder of its own
$(ECO_DIR)/oatmeal_stb.gds: $(ECO_DIR)/oatmeal_stb.odb
	@mkdir -p $(ECO_RESULTS)
	cp $(ECO_DIR)/oatmeal_stb.def $(ECO_RESULTS)/6_final.def
	@$(call timed,eco_stream,$(LAYOUT_ECO_STREAM) > $(ECO_DIR)/eco_stream.log 2>&1,$(ECO_DIR)/eco_stream.log)
	cp $(ECO_RESULTS)/6_final.gds $@

eco: $(ECO_DIR)/oatmeal_stb.gds
	@sed -n '/^stage/,/^router/p' $(ECO_DIR)/eco.rpt

ECO_CHECK_DIR := $(BUILD)/check/eco
ECO_CHANGES    = python3 scripts/check_eco_changes.py --report $(ECO_DIR)/eco.rpt \
                 --banned $(KIT_DIR)/banned_cells.txt --frozen $(FINAL_DIR)/oatmeal_stb.def

# Each check must also reject its bad input: a kit with one M3 table left
# unscaled, a netlist with one banned inverter, a DEF with every tenth cell
# moved. A rejection is exit code 1 with the check's FAIL line, so that a
# crash does not count as one.
rejects = $(2) > $(3).log; test $$? -eq 1 && grep -q '^$(1): FAIL' $(3).log \
    && echo "$(1) rejects $(notdir $(3)): $$(grep '^$(1): FAIL' $(3).log)"

check-eco: $(ECO_DIR)/oatmeal_stb.gds
	python3 scripts/check_banned.py --banned $(KIT_DIR)/banned_cells.txt --netlist $(ECO_DIR)/oatmeal_stb.v
	$(ECO_CHANGES) --eco $(ECO_DIR)/oatmeal_stb.def
	@mkdir -p $(ECO_CHECK_DIR)
	python3 tests/cases/spoil_kit_update.py $(KIT_DIR) $(ECO_CHECK_DIR)/kit --fault rules
	@$(call rejects,check_kit_update,python3 scripts/check_kit_update.py --kit $(ECO_CHECK_DIR)/kit,$(ECO_CHECK_DIR)/kit)
	python3 tests/cases/banned_netlist.py $(ECO_DIR)/oatmeal_stb.v $(ECO_CHECK_DIR)/banned.v
	@$(call rejects,check_banned,python3 scripts/check_banned.py --banned $(KIT_DIR)/banned_cells.txt \
	    --netlist $(ECO_CHECK_DIR)/banned.v,$(ECO_CHECK_DIR)/banned)
	python3 tests/cases/shift_cells.py $(ECO_DIR)/oatmeal_stb.def $(ECO_CHECK_DIR)/shifted.def
	@$(call rejects,check_eco_changes,$(ECO_CHANGES) --eco $(ECO_CHECK_DIR)/shifted.def,$(ECO_CHECK_DIR)/shifted)
	@$(MAKE) --no-print-directory scan-shift-eco
	@echo "check-eco: the ECO passes, and each bad input is rejected"

# ----------------------------------------------------------------------------
# Release 1.1: combine flush by functional ECO on the release database
# ----------------------------------------------------------------------------

# The frozen rtl/ and tb/ stay as released; the change is a patch applied
# to copies in the build folder
FLUSH_STAGES   := $(FLUSH_DIR)/stages
FLUSH_RTL      := $(FLUSH_DIR)/rtl
FLUSH_TB       := $(FLUSH_DIR)/tb
FLUSH_SYNTH    := $(FLUSH_DIR)/synth
FLUSH_NETLIST  := $(FLUSH_SYNTH)/oatmeal_stb.v
FLUSH_RELEASE  := $(ECO_DIR)/oatmeal_stb.odb
FLUSH_RESULTS  := $(FLUSH_DIR)/flow/results/asap7/oatmeal_stb/base
FLUSH_PATCHES   = eco/flush/rtl.patch eco/flush/tb.patch

# Margins of the repair, in ps and percent of the Liberty limits
FLUSH_SETUP_MARGIN := 20
FLUSH_HOLD_MARGIN  := 10
FLUSH_SLEW_MARGIN  := 10
FLUSH_CAP_MARGIN   := 10

$(FLUSH_DIR)/sources.hash: FORCE
	@$(call update_hash,$(RTL_FILES) tb/*.sv tb/runs.txt $(FLUSH_PATCHES))

$(FLUSH_DIR)/sources.done: $(FLUSH_DIR)/sources.hash
	rm -rf $(FLUSH_RTL) $(FLUSH_TB)
	cp -r $(RTL_DIR) $(FLUSH_RTL)
	cp -r tb $(FLUSH_TB)
	patch -s -p1 -d $(FLUSH_RTL) < eco/flush/rtl.patch
	patch -s -p1 -d $(FLUSH_TB) < eco/flush/tb.patch
	touch $@

flush-sources: $(FLUSH_DIR)/sources.done

# Synthesis follows the RTL and its patch alone, so that a testbench change
# leaves the netlist and the ECO as built
$(FLUSH_DIR)/rtl.hash: FORCE
	@$(call update_hash,$(RTL_FILES) eco/flush/rtl.patch)

$(FLUSH_NETLIST): $(FLUSH_DIR)/rtl.hash $(SDC_FILE) tools/synth.tcl | $(FLUSH_DIR)/sources.done
	@mkdir -p $(FLUSH_SYNTH)
	@$(call timed,flush_synth,$(SYNTH_RUN) $(FLUSH_SYNTH) $(SDC_FILE) $(THREADS) \
	    $$(ls $(FLUSH_RTL)/*.sv | sort) > $(FLUSH_SYNTH)/synth.log 2>&1,$(FLUSH_SYNTH)/synth.log)
	@grep -A4 '^cells ' $(FLUSH_SYNTH)/synth.log

# Registers that the frozen netlist lacks, and their fan-in cones down to
# registers that the database has
$(FLUSH_DIR)/cones.txt: $(FLUSH_NETLIST) $(NETLIST) eco/flush/new_registers.py eco/flush/cones.tcl
	python3 eco/flush/new_registers.py $(NETLIST) $(FLUSH_NETLIST) $(FLUSH_DIR)/new_registers.txt
	@FLUSH_NETLIST=$(abspath $(FLUSH_NETLIST)) FLUSH_NEW_REGISTERS=$(abspath $(FLUSH_DIR)/new_registers.txt) \
	    FLUSH_CONES=$(abspath $@) $(LAYOUT_TCL) eco/flush/cones.tcl > $(FLUSH_DIR)/cones.log 2>&1 \
	    || { tail -n 20 $(FLUSH_DIR)/cones.log; exit 1; }
	@grep FLW-0882 $(FLUSH_DIR)/cones.log

flush_stage = $(LAYOUT_FLUSH_ECO)$(CURDIR)/eco/flush/flush_eco.tcl FLUSH_STAGE=$(1) \
    ECO_REPAIR_TCL=$(CURDIR)/$(ECO_REPAIR_TCL) \
    KIT_DIR=$(abspath $(KIT_DIR)) LAYOUT_FILE=$(abspath $(FLUSH_RELEASE)) FLUSH_DIR=$(abspath $(FLUSH_DIR)) \
    FLUSH_CONES=$(abspath $(FLUSH_DIR)/cones.txt) \
    FLUSH_SETUP_MARGIN=$(FLUSH_SETUP_MARGIN) FLUSH_HOLD_MARGIN=$(FLUSH_HOLD_MARGIN) \
    FLUSH_SLEW_MARGIN=$(FLUSH_SLEW_MARGIN) FLUSH_CAP_MARGIN=$(FLUSH_CAP_MARGIN) \
    > $(FLUSH_DIR)/flush_eco_$(1).log 2>&1 || { tail -n 30 $(FLUSH_DIR)/flush_eco_$(1).log; exit 1; }

$(FLUSH_STAGES)/oatmeal_stb_edited.odb: $(ECO_DIR)/oatmeal_stb.gds $(FLUSH_DIR)/cones.txt eco/flush/flush_eco.tcl \
        $(ECO_REPAIR_TCL)
	@mkdir -p $(FLUSH_STAGES)
	@$(call timed,flush_edit,$(call flush_stage,edit))

$(FLUSH_STAGES)/oatmeal_stb_routed.odb: $(FLUSH_STAGES)/oatmeal_stb_edited.odb
	@$(call timed,flush_route,$(call flush_stage,route))

$(FLUSH_DIR)/oatmeal_stb.odb: $(FLUSH_STAGES)/oatmeal_stb_routed.odb
	@$(call timed,flush_final,$(call flush_stage,final))

$(FLUSH_DIR)/oatmeal_stb.gds: $(FLUSH_DIR)/oatmeal_stb.odb
	@mkdir -p $(FLUSH_RESULTS)
	cp $(FLUSH_DIR)/oatmeal_stb.def $(FLUSH_RESULTS)/6_final.def
	@$(call timed,flush_stream,$(LAYOUT_FLUSH_STREAM) > $(FLUSH_DIR)/flush_stream.log 2>&1,$(FLUSH_DIR)/flush_stream.log)
	cp $(FLUSH_RESULTS)/6_final.gds $@

flush-eco: $(FLUSH_DIR)/oatmeal_stb.gds
	@sed -n '/^stage/,/^router/p' $(FLUSH_DIR)/flush_eco.rpt

# Worst setup paths at SS and hold paths at FF that start, end or pass in
# the new logic, on the extraction of a sign-off run (FLUSH_PATHS_SIGNOFF)
FLUSH_PATHS_SIGNOFF ?= $(SIGNOFF_OUT)/oatmeal_stb_flush
FLUSH_PATHS_DIR     := $(FLUSH_DIR)/paths

flush-paths: $(FLUSH_DIR)/oatmeal_stb.gds
	@mkdir -p $(FLUSH_PATHS_DIR)
	@$(LAYOUT_FLUSH_ECO)$(CURDIR)/eco/flush/new_logic_paths.tcl KIT_DIR=$(abspath $(KIT_DIR)) \
	    FLUSH_ODB=$(abspath $(FLUSH_DIR)/oatmeal_stb.odb) FLUSH_PATHS_DIR=$(abspath $(FLUSH_PATHS_DIR)) \
	    FLUSH_NEW_REGISTERS=$(abspath $(FLUSH_DIR)/new_registers.txt) \
	    FLUSH_SPEF_SLOW=$(abspath $(FLUSH_PATHS_SIGNOFF))/parasitics/SS.spef \
	    FLUSH_SPEF_FAST=$(abspath $(FLUSH_PATHS_SIGNOFF))/parasitics/FF.spef \
	    > $(FLUSH_PATHS_DIR)/paths.log 2>&1 || { tail -n 20 $(FLUSH_PATHS_DIR)/paths.log; exit 1; }
	@cat $(FLUSH_PATHS_DIR)/new_logic_paths.txt

FLUSH_CHECK_DIR := $(BUILD)/check/flush
FLUSH_CHAINS    := $(FLUSH_DIR)/scan/chains.txt
FLUSH_PORTS     := 'commit*' 'load*' 'l1_*' 'l2_*'
FLUSH_CHANGES    = python3 scripts/check_flush_changes.py --report $(FLUSH_DIR)/flush_eco.rpt \
                   --release $(ECO_DIR)/oatmeal_stb.def --banned $(KIT_DIR)/banned_cells.txt \
                   --new-registers $(FLUSH_DIR)/new_registers.txt

# New registers join the chain of their nearest scan flop, so one chain may
# grow by as many flops as there are new registers
FLUSH_CHAIN_SPREAD = $$(wc -l < $(FLUSH_DIR)/new_registers.txt)

# The chain table of the flush ECO is traced from its DEF
$(FLUSH_CHAINS): $(FLUSH_DIR)/oatmeal_stb.gds
	@mkdir -p $(@D)
	python3 scripts/check_floorplan.py --def $(FLUSH_DIR)/oatmeal_stb.def --config flow/config.mk \
	    --chain-table $@ --chain-spread $(FLUSH_CHAIN_SPREAD) > $(FLUSH_DIR)/scan/trace.log \
	    || { grep FAIL $(FLUSH_DIR)/scan/trace.log; rm -f $@; exit 1; }
	@grep -E "scan chain|scan flops" $(FLUSH_DIR)/scan/trace.log

scan-shift-flush: $(FLUSH_CHAINS)
	SCAN_SHIFT_SIM="$(SCAN_SHIFT_SIM)" SCAN_SHIFT_NETLIST=$$(realpath $(FLUSH_DIR))/oatmeal_stb.v \
	    SCAN_SHIFT_CHAINS=$$(realpath $(FLUSH_CHAINS)) \
	    SCAN_SHIFT_DIR=$$(realpath $(BUILD))/scan_shift_flush scripts/scan_shift_check.sh

four-state-flush: $(FLUSH_DIR)/sources.done
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" FOUR_STATE_RTL=$$(realpath $(FLUSH_RTL)) \
	    FOUR_STATE_DIR=$$(realpath $(BUILD))/four_state_flush scripts/four_state_check.sh

equivalence-flush: $(FLUSH_DIR)/oatmeal_stb.gds
	@$(call timed,equivalence_flush,$(EQUIVALENCE) $(BUILD) $(FLUSH_DIR)/oatmeal_stb.v \
	    $(CHECK_THREADS) $(EQUIVALENCE_BUDGET) equivalence_flush $(FLUSH_RTL) $(FLUSH_NETLIST))

# Each check must also reject its bad input: a netlist with one banned
# inverter, a DEF with every tenth cell moved, a netlist with the flush mask
# pin gated ahead of its flop
check-flush-eco: $(FLUSH_CHAINS)
	python3 scripts/check_banned.py --banned $(KIT_DIR)/banned_cells.txt --netlist $(FLUSH_DIR)/oatmeal_stb.v
	$(FLUSH_CHANGES) --eco $(FLUSH_DIR)/oatmeal_stb.def
	python3 scripts/check_port_registers.py --netlist $(FLUSH_DIR)/oatmeal_stb.v --ports $(FLUSH_PORTS)
	@mkdir -p $(FLUSH_CHECK_DIR)
	python3 tests/cases/banned_netlist.py $(FLUSH_DIR)/oatmeal_stb.v $(FLUSH_CHECK_DIR)/banned.v
	@$(call rejects,check_banned,python3 scripts/check_banned.py --banned $(KIT_DIR)/banned_cells.txt \
	    --netlist $(FLUSH_CHECK_DIR)/banned.v,$(FLUSH_CHECK_DIR)/banned)
	python3 tests/cases/shift_cells.py $(FLUSH_DIR)/oatmeal_stb.def $(FLUSH_CHECK_DIR)/shifted.def
	@$(call rejects,check_flush_changes,$(FLUSH_CHANGES) --eco $(FLUSH_CHECK_DIR)/shifted.def,$(FLUSH_CHECK_DIR)/shifted)
	python3 tests/cases/gate_commit_pin.py $(FLUSH_DIR)/oatmeal_stb.v $(FLUSH_CHECK_DIR)/gated.v \
	    'commit0_mask[2]' commit0_valid
	@$(call rejects,check_port_registers,python3 scripts/check_port_registers.py \
	    --netlist $(FLUSH_CHECK_DIR)/gated.v --ports $(FLUSH_PORTS),$(FLUSH_CHECK_DIR)/gated)
	@$(MAKE) --no-print-directory scan-shift-flush
	@echo "check-flush-eco: the flush ECO passes, and each bad input is rejected"

# ----------------------------------------------------------------------------
# Release 2.0: the 1.2 GHz grade, laid out anew from synthesis
# ----------------------------------------------------------------------------

# Release 1.1's function (the patched RTL of make flush-sources), synthesized
# at 833 ps on the updated kit and laid out in the released outline, with
# release 1.1's pins, by the same stages as the frozen database, in a build
# folder of its own. make
# grade-STAGE runs one stage target of that build (grade-place, grade-grt).
GRADE_DIR    := $(BUILD)/grade
GRADE_PERIOD := 833
GRADE_FINAL  := $(GRADE_DIR)/final
GRADE_MAKE    = $(MAKE) --no-print-directory BUILD=$(GRADE_DIR) LAYOUT_CONFIG=flow/grade.mk \
    GRADE_KIT_DIR=$(abspath $(KIT_DIR)) SYNTH_KIT_DIR=$(abspath $(KIT_DIR)) CORE_PERIOD_PS=$(GRADE_PERIOD) \
    PORT_WINDOW_PS=41.6 \
    GRADE_INPUTS="$(GRADE_DIR)/kit.hash constraints/oatmeal_stb_1g2_flow.sdc flow/pin_copy.tcl \
    $(FLUSH_DIR)/oatmeal_stb.def" RTL_FILES="$$(echo $(FLUSH_RTL)/*.sv)"

$(GRADE_DIR)/kit.hash: kit-update
	@$(call update_hash,$(KIT_DIR)/banned_cells.txt $(KIT_DIR)/*.tcl $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/lib/*)

grade: flush-sources $(GRADE_DIR)/kit.hash $(FLUSH_DIR)/oatmeal_stb.gds
	@$(GRADE_MAKE) route

grade-%: flush-sources $(GRADE_DIR)/kit.hash $(FLUSH_DIR)/oatmeal_stb.gds
	@$(GRADE_MAKE) $*

# Routed checks of the grade at its own period and port window, then no
# banned cell, registered ports (C5) and scan shift through every chain of
# the chain table traced from its DEF
GRADE_CHAINS    := $(GRADE_DIR)/scan/chains_final.txt
GRADE_CHECK_DIR := $(BUILD)/check/grade

check-grade: grade
	@$(GRADE_MAKE) check-flow
	python3 scripts/check_banned.py --banned $(KIT_DIR)/banned_cells.txt --netlist $(GRADE_FINAL)/oatmeal_stb.v
	python3 scripts/check_port_registers.py --netlist $(GRADE_FINAL)/oatmeal_stb.v --ports $(FLUSH_PORTS)
	@mkdir -p $(GRADE_CHECK_DIR)
	python3 tests/cases/gate_commit_pin.py $(GRADE_FINAL)/oatmeal_stb.v $(GRADE_CHECK_DIR)/gated.v \
	    'commit0_mask[2]' commit0_valid
	@$(call rejects,check_port_registers,python3 scripts/check_port_registers.py \
	    --netlist $(GRADE_CHECK_DIR)/gated.v --ports $(FLUSH_PORTS),$(GRADE_CHECK_DIR)/gated)
	SCAN_SHIFT_SIM="$(SCAN_SHIFT_SIM)" SCAN_SHIFT_NETLIST=$$(realpath $(GRADE_FINAL))/oatmeal_stb.v \
	    SCAN_SHIFT_CHAINS=$$(realpath $(GRADE_CHAINS)) \
	    SCAN_SHIFT_DIR=$$(realpath $(BUILD))/scan_shift_grade scripts/scan_shift_check.sh
	@echo "check-grade: the grade's routed checks pass, and each bad input is rejected"

# Worst paths by class on the grade's sign-off extraction. The 45 ps margin
# on long wires was a target of the frozen database, so the grade's report
# holds them to a positive slack only.
path-report-grade:
	@CORE_PERIOD_PS=$(GRADE_PERIOD) $(MAKE) --no-print-directory path-report \
	    PATH_REPORT_DIR=$(GRADE_DIR)/path_report PATH_REPORT_ODB=$(GRADE_FINAL)/oatmeal_stb.odb \
	    PATH_REPORT_LIB_DIR=$(KIT_DIR)/lib PATH_REPORT_SIGNOFF=$(SIGNOFF_OUT)/oatmeal_stb_1g2 \
	    PATH_REPORT_MARGIN=0

# The grade's routed netlist against release 1.1's patched RTL
equivalence-grade: grade
	@$(call timed,equivalence_grade,SYNTH_KIT_DIR=$(abspath $(KIT_DIR)) CORE_PERIOD_PS=$(GRADE_PERIOD) \
	    $(EQUIVALENCE) $(GRADE_DIR) $(GRADE_FINAL)/oatmeal_stb.v $(CHECK_THREADS) $(EQUIVALENCE_BUDGET) \
	    equivalence $(FLUSH_RTL) $(GRADE_DIR)/synth/oatmeal_stb.v)

# ----------------------------------------------------------------------------
# The 2.1 base: the grade laid out again with spare cells
# ----------------------------------------------------------------------------

# Release 2.0's netlist and settings in a build folder of their own, with
# the spare stage after global placement (flow/spare.mk). make spare-STAGE
# runs one stage target of that build.
SPARE_DIR    := $(BUILD)/spare
SPARE_FINAL  := $(SPARE_DIR)/final
SPARE_MAKE    = $(MAKE) --no-print-directory BUILD=$(SPARE_DIR) LAYOUT_CONFIG=flow/spare.mk \
    GRADE_KIT_DIR=$(abspath $(KIT_DIR)) SYNTH_KIT_DIR=$(abspath $(KIT_DIR)) CORE_PERIOD_PS=$(GRADE_PERIOD) \
    PORT_WINDOW_PS=41.6 \
    GRADE_INPUTS="$(SPARE_DIR)/kit.hash constraints/oatmeal_stb_1g2_flow.sdc flow/pin_copy.tcl flow/grade.mk \
    $(FLUSH_DIR)/oatmeal_stb.def" RTL_FILES="$$(echo $(FLUSH_RTL)/*.sv)" \
    PLACE_EXTRA_INPUTS="flow/spare_stage.tcl flow/spare_cells.tcl flow/spare_grid.py"

$(SPARE_DIR)/kit.hash: kit-update
	@$(call update_hash,$(KIT_DIR)/banned_cells.txt $(KIT_DIR)/*.tcl $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/lib/*)

spare: flush-sources $(SPARE_DIR)/kit.hash $(FLUSH_DIR)/oatmeal_stb.gds
	@$(SPARE_MAKE) route

spare-%: flush-sources $(SPARE_DIR)/kit.hash $(FLUSH_DIR)/oatmeal_stb.gds
	@$(SPARE_MAKE) $*

# Spare groups of the placed and the routed base (count, distance, area,
# ties, outputs, clocks, chains, dont_touch), then one bad input a check,
# each of which must fail the check named after it
SPARE_RESULTS := $(SPARE_DIR)/flow/results/asap7/oatmeal_stb/base
SPARE_CASES   := $(BUILD)/check_spares/cases
SPARE_CHECK    = python3 scripts/check_floorplan.py --config flow/config.mk --spares --layout-tool "$(LAYOUT_TCL)"
SPARE_FAULTS   = drop:distance incomplete:complete tie:tie output:outputs clock:clocks \
                 chain:chains enable:chains area:area touch:dont_touch

check-spares: spare
	$(SPARE_CHECK) --def $(SPARE_DIR)/place/oatmeal_stb.def --layout-db $(SPARE_RESULTS)/3_place.odb \
	    --spare-work $(BUILD)/check_spares/place
	$(SPARE_CHECK) --def $(SPARE_FINAL)/oatmeal_stb.def --layout-db $(SPARE_FINAL)/oatmeal_stb.odb \
	    --chain-table $(BUILD)/check_spares/chains_final.txt --spare-work $(BUILD)/check_spares/final
	@mkdir -p $(SPARE_CASES)
	@for case in $(SPARE_FAULTS); do \
	    fault=$${case%%:*}; def=$(SPARE_FINAL)/oatmeal_stb.def; db=$(SPARE_FINAL)/oatmeal_stb.odb; \
	    if [ $$fault = touch ]; then \
	        python3 tests/cases/spoil_spares.py $$db $(SPARE_CASES)/touch.odb --fault touch --group 00 \
	            --layout-tool "$(LAYOUT_TCL)" > $(SPARE_CASES)/touch_make.log 2>&1 || exit 1; \
	        db=$(SPARE_CASES)/touch.odb; \
	    else \
	        python3 tests/cases/spoil_spares.py $$def $(SPARE_CASES)/$$fault.def --fault $$fault || exit 1; \
	        def=$(SPARE_CASES)/$$fault.def; \
	    fi; \
	    if $(SPARE_CHECK) --def $$def --layout-db $$db --spare-work $(SPARE_CASES)/$$fault \
	            > $(SPARE_CASES)/$$fault.log 2>&1; then \
	        echo "FAIL  bad case $$fault passed the spare checks"; exit 1; \
	    fi; \
	    line=$$(grep -m1 -E "^FAIL  spare [a-z ]*$${case#*:}" $(SPARE_CASES)/$$fault.log) \
	        || { echo "FAIL  bad case $$fault not rejected by the $${case#*:} check"; exit 1; }; \
	    echo "pass  bad case $$fault rejected: $$(printf "%s\n" "$$line" | cut -c7-)"; \
	done

# Routed checks of the base at the grade's period and port window, no
# banned cell, registered ports, scan shift through every chain traced from
# its DEF, and the spare checks
SPARE_CHECK_DIR := $(BUILD)/check/spare

check-base: check-spares
	@$(SPARE_MAKE) check-flow
	python3 scripts/check_banned.py --banned $(KIT_DIR)/banned_cells.txt --netlist $(SPARE_FINAL)/oatmeal_stb.v
	python3 scripts/check_port_registers.py --netlist $(SPARE_FINAL)/oatmeal_stb.v --ports $(FLUSH_PORTS)
	@mkdir -p $(SPARE_CHECK_DIR)
	python3 tests/cases/gate_commit_pin.py $(SPARE_FINAL)/oatmeal_stb.v $(SPARE_CHECK_DIR)/gated.v \
	    'commit0_mask[2]' commit0_valid
	@$(call rejects,check_port_registers,python3 scripts/check_port_registers.py \
	    --netlist $(SPARE_CHECK_DIR)/gated.v --ports $(FLUSH_PORTS),$(SPARE_CHECK_DIR)/gated)
	SCAN_SHIFT_SIM="$(SCAN_SHIFT_SIM)" SCAN_SHIFT_NETLIST=$$(realpath $(SPARE_FINAL))/oatmeal_stb.v \
	    SCAN_SHIFT_CHAINS=$$(realpath $(SPARE_DIR)/scan/chains_final.txt) \
	    SCAN_SHIFT_DIR=$$(realpath $(BUILD))/scan_shift_spare scripts/scan_shift_check.sh
	@echo "check-base: the 2.1 base's routed checks pass, and each bad input is rejected"

# ----------------------------------------------------------------------------
# Release 2.1: combine timeout of 32 after a core reset
# ----------------------------------------------------------------------------

# The change is a patch pair of its own on top of release 1.1's patched
# sources, applied to copies in build/metal; rtl/, tb/ and both flush
# patches stay as released
METAL_DIR      := $(BUILD)/metal
METAL_RTL      := $(METAL_DIR)/rtl
METAL_TB       := $(METAL_DIR)/tb
METAL_PATCHES   = eco/metal/rtl.patch eco/metal/tb.patch

$(METAL_DIR)/sources.hash: FORCE
	@$(call update_hash,$(RTL_FILES) tb/*.sv tb/runs.txt $(FLUSH_PATCHES) $(METAL_PATCHES) tests/faults/flush/*.patch)

$(METAL_DIR)/sources.done: $(METAL_DIR)/sources.hash $(FLUSH_DIR)/sources.done
	rm -rf $(METAL_RTL) $(METAL_TB)
	cp -r $(FLUSH_RTL) $(METAL_RTL)
	cp -r $(FLUSH_TB) $(METAL_TB)
	patch -s -p1 -d $(METAL_RTL) < eco/metal/rtl.patch
	patch -s -p1 -d $(METAL_TB) < eco/metal/tb.patch
	rm -rf $(METAL_DIR)/faults
	mkdir -p $(METAL_DIR)/faults
	for fault in tests/faults/flush/*.patch; do \
	    sed 's#/build/flush/rtl/#/build/metal/rtl/#' $$fault > $(METAL_DIR)/faults/$$(basename $$fault); \
	done
	touch $@

metal-sources: $(METAL_DIR)/sources.done

# The patched RTL synthesized as the grade's
METAL_SYNTH   := $(METAL_DIR)/synth
METAL_NETLIST := $(METAL_SYNTH)/oatmeal_stb.v

$(METAL_DIR)/rtl.hash: FORCE
	@$(call update_hash,$(RTL_FILES) eco/flush/rtl.patch eco/metal/rtl.patch)

$(METAL_NETLIST): $(METAL_DIR)/rtl.hash $(SDC_FILE) tools/synth.tcl $(SPARE_DIR)/kit.hash | $(METAL_DIR)/sources.done
	@mkdir -p $(METAL_SYNTH)
	@$(call timed,metal_synth,SYNTH_KIT_DIR=$(abspath $(KIT_DIR)) CORE_PERIOD_PS=$(GRADE_PERIOD) \
	    $(SYNTH_RUN) $(METAL_SYNTH) $(SDC_FILE) $(THREADS) $$(ls $(METAL_RTL)/*.sv | sort) \
	    > $(METAL_SYNTH)/synth.log 2>&1,$(METAL_SYNTH)/synth.log)
	@grep -A4 '^cells ' $(METAL_SYNTH)/synth.log

# Registers whose value under the core-domain reset differs between the
# base's netlist and the patched one, each with the gate in front of its D
# in the routed base and that gate's reset input
METAL_RESET_REGISTER := u_core_reset.delay2_q$$_DFF_P_

$(METAL_DIR)/reset_changes.txt: $(METAL_NETLIST) $(SPARE_FINAL)/oatmeal_stb.odb eco/metal/reset_changes.py
	python3 eco/metal/reset_changes.py --lib-dir $(KIT_DIR)/lib --reset-register '$(METAL_RESET_REGISTER)' \
	    --base $(SPARE_DIR)/synth/oatmeal_stb.v --patched $(METAL_NETLIST) \
	    --layout $(SPARE_FINAL)/oatmeal_stb.v --out $@

# The ECO on the routed base in saved stages: the edit on spare cells, a
# scratch routing session of the changed nets and stubs on M2 to M5 with
# every other net held as special wires, the splice of those routes into
# the edited DEF, and the final database
METAL_STAGES  := $(METAL_DIR)/stages
METAL_RESULTS := $(METAL_DIR)/flow/results/asap7/oatmeal_stb/base

metal_stage = $(LAYOUT_METAL_ECO)$(CURDIR)/eco/metal/metal_eco.tcl METAL_STAGE=$(1) \
    METAL_DIR=$(abspath $(METAL_DIR)) LAYOUT_FILE=$(abspath $(SPARE_FINAL)/oatmeal_stb.odb) KIT_DIR=$(abspath $(KIT_DIR)) \
    METAL_CHANGES=$(abspath $(METAL_DIR)/reset_changes.txt) \
    > $(METAL_DIR)/metal_eco_$(1).log 2>&1 || { tail -n 30 $(METAL_DIR)/metal_eco_$(1).log; exit 1; }

$(METAL_STAGES)/oatmeal_stb_edited.def: $(METAL_DIR)/reset_changes.txt eco/metal/metal_eco.tcl
	@mkdir -p $(METAL_STAGES)
	@$(call timed,metal_edit,$(call metal_stage,edit))
	@cat $(METAL_DIR)/metal_eco.rpt

$(METAL_STAGES)/oatmeal_stb_scratch.def: $(METAL_STAGES)/oatmeal_stb_edited.def
	@$(call timed,metal_route,$(call metal_stage,route))

$(METAL_STAGES)/oatmeal_stb_spliced.def: $(METAL_STAGES)/oatmeal_stb_scratch.def eco/metal/splice_def.py
	python3 eco/metal/splice_def.py --edited $(METAL_STAGES)/oatmeal_stb_edited.def \
	    --scratch $(METAL_STAGES)/oatmeal_stb_scratch.def --nets $(METAL_STAGES)/changed_nets.txt --out $@

$(METAL_DIR)/oatmeal_stb.odb: $(METAL_STAGES)/oatmeal_stb_spliced.def
	@$(call timed,metal_final,$(call metal_stage,final))

$(METAL_DIR)/oatmeal_stb.gds: $(METAL_DIR)/oatmeal_stb.odb
	@mkdir -p $(METAL_RESULTS)
	cp $(METAL_DIR)/oatmeal_stb.def $(METAL_RESULTS)/6_final.def
	@$(call timed,metal_stream,$(LAYOUT_METAL_STREAM) > $(METAL_DIR)/metal_stream.log 2>&1,$(METAL_DIR)/metal_stream.log)
	cp $(METAL_RESULTS)/6_final.gds $@

metal: spare metal-sources
	@$(MAKE) --no-print-directory $(METAL_DIR)/oatmeal_stb.gds

# Worst setup paths at SS and hold paths at FF through the spare gates in
# use and into the changed registers, on a sign-off run's extraction
METAL_PATHS_SIGNOFF ?= $(SIGNOFF_OUT)/oatmeal_stb_metal
METAL_PATHS_DIR     := $(METAL_DIR)/paths

metal-paths: $(METAL_DIR)/oatmeal_stb.gds
	@mkdir -p $(METAL_PATHS_DIR)
	@CORE_PERIOD_PS=$(GRADE_PERIOD) $(LAYOUT_METAL_ECO)$(CURDIR)/eco/metal/new_paths.tcl KIT_DIR=$(abspath $(KIT_DIR)) \
	    METAL_ODB=$(abspath $(METAL_DIR)/oatmeal_stb.odb) METAL_PATHS_DIR=$(abspath $(METAL_PATHS_DIR)) \
	    METAL_CHANGES=$(abspath $(METAL_DIR)/reset_changes.txt) \
	    METAL_SPEF_SLOW=$(abspath $(METAL_PATHS_SIGNOFF))/parasitics/SS.spef \
	    METAL_SPEF_FAST=$(abspath $(METAL_PATHS_SIGNOFF))/parasitics/FF.spef \
	    > $(METAL_PATHS_DIR)/paths.log 2>&1 || { tail -n 20 $(METAL_PATHS_DIR)/paths.log; exit 1; }
	@cat $(METAL_PATHS_DIR)/new_paths.txt

# Release 2.1's netlist: no banned cell, registered ports, and scan shift
# through the base's chains, which the ECO keeps
check-metal: metal
	python3 scripts/check_banned.py --banned $(KIT_DIR)/banned_cells.txt --netlist $(METAL_DIR)/oatmeal_stb.v
	python3 scripts/check_port_registers.py --netlist $(METAL_DIR)/oatmeal_stb.v --ports $(FLUSH_PORTS)
	SCAN_SHIFT_SIM="$(SCAN_SHIFT_SIM)" SCAN_SHIFT_NETLIST=$$(realpath $(METAL_DIR))/oatmeal_stb.v \
	    SCAN_SHIFT_CHAINS=$$(realpath $(SPARE_DIR)/scan/chains_final.txt) \
	    SCAN_SHIFT_DIR=$$(realpath $(BUILD))/scan_shift_metal scripts/scan_shift_check.sh
	@echo "check-metal: release 2.1's netlist checks pass"

# Picture of release 2.1 with the spare groups marked
$(METAL_DIR)/oatmeal_stb.png: $(METAL_DIR)/oatmeal_stb.gds scripts/layout_picture.tcl
	@$(call timed,metal_picture,LAYOUT_DEF=$(METAL_DIR)/oatmeal_stb.def PICTURE=$@ PICTURE_HIGHLIGHT='spare_g*' \
	    QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl > $(METAL_DIR)/picture.log 2>&1,$(METAL_DIR)/picture.log)

picture-metal: $(METAL_DIR)/oatmeal_stb.png

# The base's routed netlist against release 2.0's RTL, and release 2.1's
# against the patched RTL. Like make equivalence, they take the built
# netlists as they are, so that they can run beside other make calls.
equivalence-spare:
	@$(call timed,equivalence_spare,SYNTH_KIT_DIR=$(abspath $(KIT_DIR)) CORE_PERIOD_PS=$(GRADE_PERIOD) \
	    $(EQUIVALENCE) $(SPARE_DIR) $(SPARE_FINAL)/oatmeal_stb.v $(CHECK_THREADS) $(EQUIVALENCE_BUDGET) \
	    equivalence $(FLUSH_RTL) $(SPARE_DIR)/synth/oatmeal_stb.v)

equivalence-metal:
	@$(call timed,equivalence_metal,SYNTH_KIT_DIR=$(abspath $(KIT_DIR)) CORE_PERIOD_PS=$(GRADE_PERIOD) \
	    $(EQUIVALENCE) $(METAL_DIR) $(METAL_DIR)/oatmeal_stb.v $(CHECK_THREADS) $(EQUIVALENCE_BUDGET) \
	    equivalence $(METAL_RTL) $(METAL_NETLIST))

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

# Release sign-off from the sources: the frozen database and the project's
# checks on it, its whole sign-off, then the kit-update ECO (release 1.0),
# the combine-flush ECO (release 1.1) and the 1.2 GHz grade (release 2.0),
# each with its checks and whole sign-off, and last the hand-off views of
# all four, judged against each sign-off's timing (about four hours). Each
# part is a target of its own (signoff-frozen, signoff-eco, signoff-flush,
# signoff-grade, signoff-views), run in this order. A whole sign-off takes
# SIGNOFF_JOBS cores: with every core, the flush ECO's run went past the
# machine's 47 GB.
SIGNOFF_OUT  := $(BUILD)/signoff
SIGNOFF_JOBS ?= 6
SIGNOFF_RUN   = signoff run -j $(SIGNOFF_JOBS) --release

signoff:
	@$(MAKE) --no-print-directory signoff-frozen
	@$(MAKE) --no-print-directory signoff-eco
	@$(MAKE) --no-print-directory signoff-spare
	@$(MAKE) --no-print-directory signoff-metal
	@$(MAKE) --no-print-directory signoff-views
	@$(MAKE) --no-print-directory checksums

signoff-frozen: route
	@$(MAKE) --no-print-directory check-flow
	@$(MAKE) --no-print-directory equivalence
	@$(MAKE) --no-print-directory check-own
	$(SIGNOFF_RUN) signoff/oatmeal_stb.toml --out $(SIGNOFF_OUT)/oatmeal_stb
	@$(MAKE) --no-print-directory path-report PATH_REPORT_SIGNOFF=$(SIGNOFF_OUT)/oatmeal_stb

signoff-eco:
	@$(MAKE) --no-print-directory check-eco
	$(SIGNOFF_RUN) signoff/oatmeal_stb_eco.toml --out $(SIGNOFF_OUT)/oatmeal_stb_eco

# Releases 1.1 and 2.0 keep sign-off targets of their own, each with its
# views
signoff-flush:
	@$(MAKE) --no-print-directory check-flush-eco
	@$(MAKE) --no-print-directory equivalence-flush
	@$(MAKE) --no-print-directory four-state-flush
	$(SIGNOFF_RUN) signoff/oatmeal_stb_flush.toml --out $(SIGNOFF_OUT)/oatmeal_stb_flush
	@$(MAKE) --no-print-directory handoff-flush
	@$(MAKE) --no-print-directory check-views VIEWS_SOURCE=flush SIGNOFF_TIMING=$(SIGNOFF_OUT)/oatmeal_stb_flush

signoff-grade:
	@$(MAKE) --no-print-directory check-grade
	@$(MAKE) --no-print-directory equivalence-grade
	$(SIGNOFF_RUN) signoff/oatmeal_stb_1g2.toml --out $(SIGNOFF_OUT)/oatmeal_stb_1g2
	@$(MAKE) --no-print-directory handoff-grade
	@$(MAKE) --no-print-directory check-views VIEWS_SOURCE=grade SIGNOFF_TIMING=$(SIGNOFF_OUT)/oatmeal_stb_1g2

# The 2.1 base and release 2.1, each with its checks and equivalence; the
# base's frozen check starts from release 2.0, which is built first, and
# the release's new paths are timed on its sign-off's extraction
signoff-spare:
	@$(MAKE) --no-print-directory grade
	@$(MAKE) --no-print-directory check-base
	@$(MAKE) --no-print-directory equivalence-spare
	$(SIGNOFF_RUN) signoff/oatmeal_stb_spare.toml --out $(SIGNOFF_OUT)/oatmeal_stb_spare

signoff-metal:
	@$(MAKE) --no-print-directory check-metal
	@$(MAKE) --no-print-directory equivalence-metal
	$(SIGNOFF_RUN) signoff/oatmeal_stb_metal.toml --out $(SIGNOFF_OUT)/oatmeal_stb_metal
	@$(MAKE) --no-print-directory metal-paths

SIGNOFF_VIEWS ?= frozen eco spare metal
signoff_run_frozen = oatmeal_stb
signoff_run_eco    = oatmeal_stb_eco
signoff_run_spare  = oatmeal_stb_spare
signoff_run_metal  = oatmeal_stb_metal

signoff-views:
	@$(MAKE) --no-print-directory handoff HANDOFF_SOURCE="$(SIGNOFF_VIEWS)"
	@for source in $(SIGNOFF_VIEWS); do \
	    case $$source in \
	        frozen) run=$(signoff_run_frozen) ;; eco) run=$(signoff_run_eco) ;; \
	        spare) run=$(signoff_run_spare) ;; metal) run=$(signoff_run_metal) ;; \
	        *) echo "signoff-views: no sign-off run for $$source"; exit 1 ;; \
	    esac; \
	    $(MAKE) --no-print-directory check-views VIEWS_SOURCE=$$source SIGNOFF_TIMING=$(SIGNOFF_OUT)/$$run || exit 1; \
	done

# Every database built, against the checksums that the README gives, and a
# wrong checksum rejected
CHECKSUM_CASES := $(BUILD)/check/checksums

checksums:
	python3 scripts/check_checksums.py --readme README.md
	@mkdir -p $(CHECKSUM_CASES)
	python3 tests/cases/wrong_checksum.py README.md $(CHECKSUM_CASES)/README.md
	@$(call rejects,check_checksums,python3 scripts/check_checksums.py --readme $(CHECKSUM_CASES)/README.md,$(CHECKSUM_CASES)/wrong)

four-state:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/four_state_check.sh

scan-shift:
	SCAN_SHIFT_SIM="$(SCAN_SHIFT_SIM)" scripts/scan_shift_check.sh

# The ECO keeps every chain, so its netlist shifts by the frozen chain table
scan-shift-eco: $(ECO_DIR)/oatmeal_stb.gds
	SCAN_SHIFT_SIM="$(SCAN_SHIFT_SIM)" SCAN_SHIFT_NETLIST=$$(realpath $(ECO_DIR))/oatmeal_stb.v \
	    SCAN_SHIFT_DIR=$$(realpath $(BUILD))/scan_shift_eco scripts/scan_shift_check.sh

check-own: four-state scan-shift

clean:
	rm -rf $(BUILD)/*

FORCE:
