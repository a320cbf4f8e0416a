# ============================================================================
# flow.mk    Commands of the synthesis and layout tools
# ============================================================================

THREADS    := 8
SYNTH_EXE  := $(shell command -v gatesyn)
LAYOUT_EXE := $(shell command -v laypnr)
YOSYS_EXE  := $(shell command -v yosys)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Arguments: output folder, constraints, threads, RTL files
SYNTH_RUN = $(SYNTH_EXE) tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The ORFS make flow, with laypnr in place of openroad. Yosys only copies
# the netlist named in SYNTH_NETLIST_FILES into the flow's results.
# laypnr's tree builder would spend skew on timing, so all skew is bounded
# to the port register window, with the register pin slew. Trunk rules are
# given by the flow after the tree.
LAYOUT_CTS_ARGS = -max_skew 25 -max_sink_slew 60 -apply_ndr none

LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) \
    CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
    WORK_HOME=$(abspath $(FLOW_WORK)) \
    NETLIST=$(abspath $(NETLIST)) \
    LAYOUT_EXE=$(LAYOUT_EXE) \
    YOSYS_EXE=$(YOSYS_EXE) \
    NUM_CORES=$(THREADS)

LAYOUT_FLOORPLAN = $(LAYOUT_MAKE) do-yosys do-1_synth do-floorplan
LAYOUT_PLACE     = $(LAYOUT_MAKE) do-place
LAYOUT_SCRIPT    = $(LAYOUT_MAKE) run RUN_LOG_NAME_STEM=3_report RUN_SCRIPT=
LAYOUT_KIT_TRIAL = $(LAYOUT_MAKE) run RUN_LOG_NAME_STEM=kit_trial RUN_SCRIPT=
LAYOUT_HANDOFF   = $(LAYOUT_MAKE) run RUN_LOG_NAME_STEM=handoff RUN_SCRIPT=

# The kit-update ECO runs in a flow work folder of its own, so that the
# frozen flow's results and logs stay as built
LAYOUT_ECO_MAKE   = $(LAYOUT_MAKE) WORK_HOME=$(abspath $(ECO_DIR))/flow
LAYOUT_ECO        = $(LAYOUT_ECO_MAKE) run RUN_LOG_NAME_STEM=eco RUN_SCRIPT=
LAYOUT_ECO_STREAM = $(LAYOUT_ECO_MAKE) do-gds
LAYOUT_PATH_REPORT = $(LAYOUT_MAKE) run RUN_LOG_NAME_STEM=path_report RUN_SCRIPT=
LAYOUT_CTS          = $(LAYOUT_MAKE) do-cts
LAYOUT_GLOBAL_ROUTE = $(LAYOUT_MAKE) do-grt
LAYOUT_DETAIL_ROUTE = $(LAYOUT_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
LAYOUT_FINISH       = $(LAYOUT_MAKE) do-finish
LAYOUT_STREAM       = $(LAYOUT_MAKE) do-gds

# ----------------------------------------------------------------------------
# Own simulations
# ----------------------------------------------------------------------------

SIM_EXE        := $(shell command -v poppy)
SIM_RUN         = $(SIM_EXE) sim --threads $(THREADS) --timescale 1ns/1ps

# Arguments: file list, plusargs. Runs are four-state with X at start, and
# $error or $fatal in the testbench gives exit code 1.
FOUR_STATE_SIM  = $(SIM_RUN) --top oatmeal_stb_four_state_tb -f
SCAN_SHIFT_SIM  = $(SIM_RUN) --top oatmeal_stb_scan_shift_tb -f
