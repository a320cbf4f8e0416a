# ============================================================================
# spare.mk    Layout flow settings of the 2.1 base
# ============================================================================

# The 2.1 base is the 1.2 GHz grade laid out again with spare-cell groups,
# so the grade's settings hold except for the spare stage, which runs after
# global placement and ahead of the scan stitch.

include $(dir $(lastword $(MAKEFILE_LIST)))grade.mk

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/spare_stage.tcl
export SPARE_GRID_SCRIPT      = $(FLOW_DIR)/spare_grid.py

# Every standard cell within 25 um (Manhattan) of a group's centre. The
# grid is chosen on the free rows with 1 um in hand, for the legalizer's
# moves of the groups.
export SPARE_DISTANCE         = 25
export SPARE_MARGIN           = 1.0
export SPARE_VT               = L
