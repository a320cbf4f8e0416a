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

.PHONY: all check synth floorplan place cts grt route picture check-floorplan check-final check-flow \
        path-report equivalence four-state scan-shift check-own model bench reordered kit-update handoff \
        handoff-frozen handoff-retire check-views flush-sources metal-sources retire-sources retire \
        retire-synth retire-floorplan retire-place retire-cts retire-grt check-spares check-retire-floorplan check-retire equivalence-retire four-state-retire \
        path-report-retire scan-enable-report picture-retire signoff signoff-frozen signoff-retire signoff-views checksums clean FORCE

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

# The frozen database and release 2.2, which carries the grade's core period
HANDOFF_SOURCE ?= frozen retire
HANDOFF_SESSIONS := slow fast func scan_shift

# Layout folder, parasitics, kit library folder, layer RC and sign-off run of
# each source
handoff_layout_frozen  = $(FINAL_DIR)
handoff_spef_frozen    = $(RESULTS)/6_final.spef
handoff_kit_frozen     =
handoff_rc_frozen      = $(CURDIR)/flow/layer_rc.tcl
handoff_signoff_frozen = $(SIGNOFF_OUT)/oatmeal_stb

handoff_layout_retire  = $(RETIRE_FINAL)
handoff_spef_retire    = $(RETIRE_DIR)/flow/results/asap7/oatmeal_stb/base/6_final.spef
handoff_kit_retire     = $(abspath $(KIT_DIR))/lib
handoff_rc_retire      = $(abspath $(KIT_DIR))/layer_rc.tcl
handoff_signoff_retire = $(SIGNOFF_OUT)/oatmeal_stb_retire
handoff_period_retire  = $(RETIRE_PERIOD)
handoff_timed_retire   = 1

handoff: $(addprefix handoff-,$(HANDOFF_SOURCE))

handoff-frozen: $(STAMPS)/final.done

handoff-retire: retire

# The timing models are written on the sign-off run's own extraction, but
# only where its report records the DEF of this very layout. The stream is
# no proof, since it carries the time it was written.
same_layout = python3 -c 'import hashlib, json, sys; \
    sys.exit(hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest() \
    not in json.load(open(sys.argv[1]))["inputs"].values())'

# The flow's own log folder stays untouched, so each session logs beside
# the views
handoff-frozen handoff-retire: handoff-%:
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
	    $(if $(handoff_timed_$*),SCAN_ENABLE_TIMED=$(handoff_timed_$*)) \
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
VIEWS_CHECK    = $(if $(filter retire,$(VIEWS_SOURCE)),CORE_PERIOD_PS=$(RETIRE_PERIOD) SCAN_ENABLE_TIMED=1) python3 scripts/check_views.py --views $(HANDOFF_DIR)/$(VIEWS_SOURCE) \
    $(if $(SIGNOFF_TIMING),--signoff $(SIGNOFF_TIMING)) --layout-tool "$(LAYOUT_TCL)" \
    $(if $(filter retire,$(VIEWS_SOURCE)),--kit-lib $(abspath $(KIT_DIR))/lib) --work $(VIEWS_WORK)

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
# Late kit update
# ----------------------------------------------------------------------------

KIT_DIR := $(BUILD)/kit_update

kit-update:
	python3 eco/kit_update.py $(KIT_DIR)
	@python3 scripts/check_kit_update.py --kit $(KIT_DIR)

# Each check must also reject its bad input. A rejection is exit code 1 with
# the check's FAIL line, so that a crash does not count as one.
rejects = $(2) > $(3).log; test $$? -eq 1 && grep -q '^$(1): FAIL' $(3).log \
    && echo "$(1) rejects $(notdir $(3)): $$(grep '^$(1): FAIL' $(3).log)"

# ----------------------------------------------------------------------------
# Patched sources of releases 1.1 and 2.1
# ----------------------------------------------------------------------------

# The frozen rtl/ and tb/ stay as released. Each later change is a patch
# pair applied to copies in the build folder: the combine flush of release
# 1.1 in build/flush, and the combine timeout of 32 after a core reset of
# release 2.1 on top of it in build/metal. The ECOs that made the databases
# of releases 1.0, 1.1 and 2.1 stay in eco/ and run at commit a36bdc3.
FLUSH_RTL      := $(FLUSH_DIR)/rtl
FLUSH_TB       := $(FLUSH_DIR)/tb
FLUSH_PATCHES   = eco/flush/rtl.patch eco/flush/tb.patch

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

METAL_DIR      := $(BUILD)/metal
METAL_RTL      := $(METAL_DIR)/rtl
METAL_TB       := $(METAL_DIR)/tb
METAL_PATCHES   = eco/metal/rtl.patch eco/metal/tb.patch

$(METAL_DIR)/sources.hash: FORCE
	@$(call update_hash,$(RTL_FILES) tb/*.sv tb/runs.txt $(FLUSH_PATCHES) $(METAL_PATCHES))

$(METAL_DIR)/sources.done: $(METAL_DIR)/sources.hash $(FLUSH_DIR)/sources.done
	rm -rf $(METAL_RTL) $(METAL_TB)
	cp -r $(FLUSH_RTL) $(METAL_RTL)
	cp -r $(FLUSH_TB) $(METAL_TB)
	patch -s -p1 -d $(METAL_RTL) < eco/metal/rtl.patch
	patch -s -p1 -d $(METAL_TB) < eco/metal/tb.patch
	touch $@

metal-sources: $(METAL_DIR)/sources.done

# ----------------------------------------------------------------------------
# Release 2.2: lines retired only once the L2 has taken them
# ----------------------------------------------------------------------------

# The change is a patch pair of its own on top of release 2.1's sources,
# applied to copies in build/retire. The earlier releases' fault patches
# are copied onto that folder, for the sign-off's faults.
RETIRE_DIR     := $(BUILD)/retire
RETIRE_RTL     := $(RETIRE_DIR)/rtl
RETIRE_TB      := $(RETIRE_DIR)/tb
RETIRE_PATCHES  = l2_retire/rtl.patch l2_retire/tb.patch

$(RETIRE_DIR)/sources.hash: FORCE
	@$(call update_hash,$(RTL_FILES) tb/*.sv tb/runs.txt $(FLUSH_PATCHES) $(METAL_PATCHES) $(RETIRE_PATCHES) \
	    tests/faults/flush/*.patch tests/faults/metal/*.patch)

$(RETIRE_DIR)/sources.done: $(RETIRE_DIR)/sources.hash $(METAL_DIR)/sources.done
	rm -rf $(RETIRE_RTL) $(RETIRE_TB)
	cp -r $(METAL_RTL) $(RETIRE_RTL)
	cp -r $(METAL_TB) $(RETIRE_TB)
	patch -s -p1 -d $(RETIRE_RTL) < l2_retire/rtl.patch
	patch -s -p1 -d $(RETIRE_TB) < l2_retire/tb.patch
	rm -rf $(RETIRE_DIR)/faults
	mkdir -p $(RETIRE_DIR)/faults
	for fault in tests/faults/flush/*.patch tests/faults/metal/*.patch; do \
	    sed 's#/build/\(flush\|metal\)/rtl/#/build/retire/rtl/#' $$fault > $(RETIRE_DIR)/faults/$$(basename $$fault); \
	done
	touch $@

retire-sources: $(RETIRE_DIR)/sources.done

# The patched sources synthesized at 833 ps on the updated kit and laid out
# with 50 spare groups in release 2.0's outline, pins, macro places and
# power grid (flow/retire.mk), with scan_en timed. make retire-STAGE runs
# one stage target of that build.
RETIRE_PERIOD    := 833
RETIRE_FINAL     := $(RETIRE_DIR)/final
RETIRE_FLOORPLAN := flow/release_2_0_floorplan.def
RETIRE_GRID      := flow/release_2_0_grid.md5
RETIRE_MAKE       = $(MAKE) --no-print-directory BUILD=$(RETIRE_DIR) LAYOUT_CONFIG=flow/retire.mk \
    GRADE_KIT_DIR=$(abspath $(KIT_DIR)) SYNTH_KIT_DIR=$(abspath $(KIT_DIR)) CORE_PERIOD_PS=$(RETIRE_PERIOD) \
    SCAN_ENABLE_TIMED=1 PORT_WINDOW_PS=41.6 \
    GRADE_INPUTS="$(RETIRE_DIR)/kit.hash constraints/oatmeal_stb_1g2_flow.sdc flow/pin_copy.tcl flow/grade.mk \
    flow/spare.mk flow/retire.mk $(RETIRE_FLOORPLAN)" RTL_FILES="$$(echo $(RETIRE_RTL)/*.sv)" \
    PLACE_EXTRA_INPUTS="flow/spare_stage.tcl flow/spare_cells.tcl flow/spare_grid.py"

$(RETIRE_DIR)/kit.hash: kit-update
	@$(call update_hash,$(KIT_DIR)/banned_cells.txt $(KIT_DIR)/*.tcl $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/lib/*)

retire: retire-sources $(RETIRE_DIR)/kit.hash
	@$(RETIRE_MAKE) route

RETIRE_STAGES := retire-synth retire-floorplan retire-place retire-cts retire-grt

$(RETIRE_STAGES): retire-%: retire-sources $(RETIRE_DIR)/kit.hash
	@$(RETIRE_MAKE) $*

# Spare groups of the placed and the routed layout (count, distance, area,
# ties, outputs, clocks, chains, dont_touch), then one bad input a check,
# each of which must fail the check named after it
RETIRE_RESULTS := $(RETIRE_DIR)/flow/results/asap7/oatmeal_stb/base
SPARE_CASES    := $(BUILD)/check_spares/cases
SPARE_CHECK     = python3 scripts/check_floorplan.py --config flow/config.mk --spares --layout-tool "$(LAYOUT_TCL)"
SPARE_FAULTS    = drop:distance incomplete:complete tie:tie output:outputs clock:clocks \
                  chain:chains enable:chains area:area touch:dont_touch

check-spares: retire
	$(SPARE_CHECK) --def $(RETIRE_DIR)/place/oatmeal_stb.def --layout-db $(RETIRE_RESULTS)/3_place.odb \
	    --spare-work $(BUILD)/check_spares/place
	$(SPARE_CHECK) --def $(RETIRE_FINAL)/oatmeal_stb.def --layout-db $(RETIRE_FINAL)/oatmeal_stb.odb \
	    --chain-table $(BUILD)/check_spares/chains_final.txt --spare-work $(BUILD)/check_spares/final
	@mkdir -p $(SPARE_CASES)
	@for case in $(SPARE_FAULTS); do \
	    fault=$${case%%:*}; def=$(RETIRE_FINAL)/oatmeal_stb.def; db=$(RETIRE_FINAL)/oatmeal_stb.odb; \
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

# Outline, macro places, signal pins and power grid against release 2.0's,
# and a DEF with one macro moved rejected
RETIRE_CHECK_DIR := $(BUILD)/check/retire
RETIRE_PORTS     := 'commit*' 'load*' 'l1_*' 'l2_*'
FLOORPLAN_SAME    = python3 scripts/floorplan_def.py --check --out $(RETIRE_FLOORPLAN) --grid $(RETIRE_GRID)

check-retire-floorplan: retire
	$(FLOORPLAN_SAME) --source $(RETIRE_FINAL)/oatmeal_stb.def
	@mkdir -p $(RETIRE_CHECK_DIR)
	python3 tests/cases/turn_macro.py $(RETIRE_FINAL)/oatmeal_stb.def $(RETIRE_CHECK_DIR)/turned.def \
	    u_queue1.u_drain_ram_lane0.u_macro
	@if $(FLOORPLAN_SAME) --source $(RETIRE_CHECK_DIR)/turned.def > $(RETIRE_CHECK_DIR)/turned.log 2>&1; then \
	    echo "FAIL  bad case turned passed the floorplan comparison"; exit 1; \
	fi; grep -m1 "^FAIL  floorplan macro places" $(RETIRE_CHECK_DIR)/turned.log \
	    || { echo "FAIL  bad case turned not rejected by the macro places"; exit 1; }

# Routed checks at the grade's period and port window, no banned cell,
# registered ports, scan shift through every chain traced from its DEF, the
# spare checks and the floorplan comparison
check-retire: check-spares check-retire-floorplan
	@$(RETIRE_MAKE) check-flow
	python3 scripts/check_banned.py --banned $(KIT_DIR)/banned_cells.txt --netlist $(RETIRE_FINAL)/oatmeal_stb.v
	python3 scripts/check_port_registers.py --netlist $(RETIRE_FINAL)/oatmeal_stb.v --ports $(RETIRE_PORTS)
	python3 tests/cases/gate_commit_pin.py $(RETIRE_FINAL)/oatmeal_stb.v $(RETIRE_CHECK_DIR)/gated.v \
	    'commit0_mask[2]' commit0_valid
	@$(call rejects,check_port_registers,python3 scripts/check_port_registers.py \
	    --netlist $(RETIRE_CHECK_DIR)/gated.v --ports $(RETIRE_PORTS),$(RETIRE_CHECK_DIR)/gated)
	SCAN_SHIFT_SIM="$(SCAN_SHIFT_SIM)" SCAN_SHIFT_NETLIST=$$(realpath $(RETIRE_FINAL))/oatmeal_stb.v \
	    SCAN_SHIFT_CHAINS=$$(realpath $(RETIRE_DIR)/scan/chains_final.txt) \
	    SCAN_SHIFT_DIR=$$(realpath $(BUILD))/scan_shift_retire scripts/scan_shift_check.sh
	@echo "check-retire: release 2.2's routed checks pass, and each bad input is rejected"

# The routed netlist against the patched RTL. Like make equivalence, it
# takes the built netlist as it is, so that it can run beside other make
# calls.
equivalence-retire:
	@$(call timed,equivalence_retire,SYNTH_KIT_DIR=$(abspath $(KIT_DIR)) CORE_PERIOD_PS=$(RETIRE_PERIOD) \
	    $(EQUIVALENCE) $(RETIRE_DIR) $(RETIRE_FINAL)/oatmeal_stb.v $(CHECK_THREADS) $(EQUIVALENCE_BUDGET) \
	    equivalence $(RETIRE_RTL) $(RETIRE_DIR)/synth/oatmeal_stb.v)

four-state-retire: retire-sources
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" FOUR_STATE_RTL=$$(realpath $(RETIRE_RTL)) \
	    FOUR_STATE_DIR=$$(realpath $(BUILD))/four_state_retire scripts/four_state_check.sh

# Worst paths by class on the sign-off run's extraction, held to a positive
# setup slack only
path-report-retire:
	@CORE_PERIOD_PS=$(RETIRE_PERIOD) SCAN_ENABLE_TIMED=1 $(MAKE) --no-print-directory path-report \
	    PATH_REPORT_DIR=$(RETIRE_DIR)/path_report PATH_REPORT_ODB=$(RETIRE_FINAL)/oatmeal_stb.odb \
	    PATH_REPORT_LIB_DIR=$(KIT_DIR)/lib PATH_REPORT_SIGNOFF=$(SIGNOFF_OUT)/oatmeal_stb_retire \
	    PATH_REPORT_MARGIN=0

# Worst setup and hold paths from scan_en to each clock in scan shift, and
# the settle time that they leave the tester, on the sign-off run's
# extraction
SCAN_ENABLE_DIR     := $(RETIRE_DIR)/scan_enable
SCAN_ENABLE_SIGNOFF ?= $(SIGNOFF_OUT)/oatmeal_stb_retire

scan-enable-report:
	@mkdir -p $(SCAN_ENABLE_DIR)
	@CORE_PERIOD_PS=$(RETIRE_PERIOD) $(LAYOUT_PATH_REPORT)$(CURDIR)/flow/scan_enable_report.tcl \
	    SCAN_ENABLE_DIR=$(abspath $(SCAN_ENABLE_DIR)) SCAN_ENABLE_ODB=$(abspath $(RETIRE_FINAL)/oatmeal_stb.odb) \
	    SCAN_ENABLE_LIB_DIR=$(abspath $(KIT_DIR))/lib \
	    SCAN_ENABLE_SPEF_SLOW=$(abspath $(SCAN_ENABLE_SIGNOFF))/parasitics/SS.spef \
	    SCAN_ENABLE_SPEF_FAST=$(abspath $(SCAN_ENABLE_SIGNOFF))/parasitics/FF.spef \
	    > $(SCAN_ENABLE_DIR)/report.log 2>&1 || { tail -n 20 $(SCAN_ENABLE_DIR)/report.log; exit 1; }
	@cat $(SCAN_ENABLE_DIR)/summary.txt

# Picture with the spare groups marked
picture-retire: retire
	@$(call timed,retire_picture,LAYOUT_DEF=$(RETIRE_FINAL)/oatmeal_stb.def PICTURE=$(RETIRE_FINAL)/oatmeal_stb.png \
	    PICTURE_HIGHLIGHT='spare_g*' QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl \
	    > $(RETIRE_DIR)/picture.log 2>&1,$(RETIRE_DIR)/picture.log)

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
# checks on it with its whole sign-off, then release 2.2 with its checks,
# equivalence and whole sign-off, the hand-off views of both judged against
# each sign-off's timing, and last the checksums of both databases. Each
# part is a target of its own (signoff-frozen, signoff-retire,
# signoff-views, checksums), run in this order. A whole sign-off takes
# SIGNOFF_JOBS cores: with every core, one run went past the machine's
# 47 GB.
SIGNOFF_OUT  := $(BUILD)/signoff
SIGNOFF_JOBS ?= 6
SIGNOFF_RUN   = signoff run -j $(SIGNOFF_JOBS) --release

signoff:
	@$(MAKE) --no-print-directory signoff-frozen
	@$(MAKE) --no-print-directory signoff-retire
	@$(MAKE) --no-print-directory signoff-views
	@$(MAKE) --no-print-directory checksums

signoff-frozen: route
	@$(MAKE) --no-print-directory check-flow
	@$(MAKE) --no-print-directory equivalence
	@$(MAKE) --no-print-directory check-own
	$(SIGNOFF_RUN) signoff/oatmeal_stb.toml --out $(SIGNOFF_OUT)/oatmeal_stb
	@$(MAKE) --no-print-directory path-report PATH_REPORT_SIGNOFF=$(SIGNOFF_OUT)/oatmeal_stb

signoff-retire:
	@$(MAKE) --no-print-directory check-retire
	@$(MAKE) --no-print-directory equivalence-retire
	@$(MAKE) --no-print-directory four-state-retire
	$(SIGNOFF_RUN) signoff/oatmeal_stb_retire.toml --out $(SIGNOFF_OUT)/oatmeal_stb_retire
	@$(MAKE) --no-print-directory path-report-retire

SIGNOFF_VIEWS ?= frozen retire
signoff_run_frozen = oatmeal_stb
signoff_run_retire = oatmeal_stb_retire

signoff-views:
	@$(MAKE) --no-print-directory handoff HANDOFF_SOURCE="$(SIGNOFF_VIEWS)"
	@for source in $(SIGNOFF_VIEWS); do \
	    case $$source in \
	        frozen) run=$(signoff_run_frozen) ;; retire) run=$(signoff_run_retire) ;; \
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

check-own: four-state scan-shift

clean:
	rm -rf $(BUILD)/*

FORCE:
