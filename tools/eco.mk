# ============================================================================
# eco.mk    Tool commands of the ECO runs
# ============================================================================

# The flush ECO runs the layout tool in a flow work folder of its own, so
# that the release's results and logs stay as built
LAYOUT_FLUSH_MAKE   = $(LAYOUT_MAKE) WORK_HOME=$(abspath $(FLUSH_DIR))/flow
LAYOUT_FLUSH_ECO    = $(LAYOUT_FLUSH_MAKE) run RUN_LOG_NAME_STEM=flush_eco RUN_SCRIPT=
LAYOUT_FLUSH_STREAM = $(LAYOUT_FLUSH_MAKE) do-gds

# Timing repair calls of both ECO scripts
ECO_REPAIR_TCL = tools/eco_repair.tcl

# The metal-only ECO of release 2.1 likewise, in its own work folder
LAYOUT_METAL_MAKE   = $(LAYOUT_MAKE) WORK_HOME=$(abspath $(METAL_DIR))/flow
LAYOUT_METAL_ECO    = $(LAYOUT_METAL_MAKE) run RUN_LOG_NAME_STEM=metal_eco RUN_SCRIPT=
LAYOUT_METAL_STREAM = $(LAYOUT_METAL_MAKE) do-gds
