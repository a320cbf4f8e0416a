# ============================================================================
# config.mk    Layout flow settings of the store buffer
# ============================================================================

FLOW_DIR    := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(realpath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Design and tools
# ----------------------------------------------------------------------------

export DESIGN_NAME            = oatmeal_stb
export DESIGN_NICKNAME        = oatmeal_stb
export PLATFORM               = asap7

export OPENROAD_EXE           = $(LAYOUT_EXE)
export SYNTH_NETLIST_FILES    = $(NETLIST)
export SDC_FILE               = $(PROJECT_DIR)/constraints/oatmeal_stb.sdc
export CONSTRAINTS_FILE       = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 900

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

export ASAP7_USE_VT           = LVT RVT SLVT
export CORNER                 = WC
export CORNERS                = slow fast

MACRO_LIB                     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS        = $(MACRO_LIB)
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)

# The platform sets this list after reading the design's settings, so it is
# overridden here. Stronger flops stay out until the scan swap has run.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is frozen at RTL freeze. The core holds the frozen placed
# area (cells, taps and macros) at the target utilization, and the die has
# the aspect ratio. The growth factor only estimates each netlist's placed
# area from its synthesized cells, for the record.
export FROZEN_PLACED_AREA     = 17560
export FLOORPLAN_UTILIZATION  = 0.66
export FLOORPLAN_ASPECT       = 1.6
export FLOORPLAN_MARGIN       = 2.16
export FLOORPLAN_GROWTH       = 1.10

export MACRO_HALO             = 1.0
export MACRO_CHANNEL          = 14.4
export MACRO_ROWS_HALO_X      = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y      = $(MACRO_HALO)

# Flops of the two-flop synchronizers and of both reset synchronizers stay
# plain, off the scan chains
export SCAN_EXCLUDE           = _sync u_core_reset. u_l2_reset.

export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/die_size.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/macro_place.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl
export LAYER_PARASITICS_FILE  = $(FLOW_DIR)/layer_rc.tcl

# ----------------------------------------------------------------------------
# Pins and routing layers
# ----------------------------------------------------------------------------

export IO_PLACER_H            = M4 M6
export IO_PLACER_V            = M5 M7
export PRE_IO_PLACEMENT_TCL   = $(FLOW_DIR)/pin_place.tcl

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY_LB_ADDON = 0.20

# Repair keeps setup slack in hand for the late kit update, whose 12% more
# M2 to M5 capacitance costs the long forwarding and drain paths. The
# router's own extraction reads about 13 ps below sign-off, so 40 ps here
# leaves well over the 45 ps that the specification asks for. Routing took
# about 6 ps of fast-corner hold after repair, hence the hold margin.
export SETUP_SLACK_MARGIN     = 40
export HOLD_SLACK_MARGIN      = 16

# Each reset port gets a buffer of its own after global placement
export PRE_RESIZE_TCL         = $(FLOW_DIR)/port_buffers.tcl
export RESET_PORTS            = rst_core_n rst_l2_n
export RESET_PORT_BUFFER      = BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Scan stitch
# ----------------------------------------------------------------------------

# Stitched by location once the first global placement has run. The
# clk_core flops split into one group a chain by halving, so the chain count
# must be a power of two.
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CORE_CHAINS       = 16
export SCAN_PORT_BUFFER       = BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree builder's own bounds on skew and slew are set with the layout
# tool's commands. Trunk rules are given after the tree, not by the builder.
export CLOCK_ROOT_ARRAY       = u_queue*.g_entry*
export CLOCK_ROOT_BUFFER      = BUFx16f_ASAP7_75t_R
export CTS_TRUNK_LAYERS       = M5 M6
export CTS_TRUNK_LENGTH       = 20

# Macro clock pins hang on the register tree behind their own buffers, a
# little ahead of the registers' mean arrival for the macros' 50 ps hold.
export MACRO_CLOCK_PINS       = rclk wclk
export MACRO_CLOCK_BUFFER     = BUFx6f_ASAP7_75t_R
export MACRO_CLOCK_LEAD       = 25

# Port budgets follow the built tree, so the constraints are read again
# after it and timing is repaired then.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE          = $(SDC_FILE)
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_finish.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_summary.tcl
export FINAL_SLEW_MARGIN      = 10
export M6_ROUTING_ADJUSTMENT  = 0.15
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------------
# Fill, final report and stream
# ----------------------------------------------------------------------------

# The register file has no layout of its own
export GDS_ALLOW_EMPTY        = fake.*
export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_summary.tcl
