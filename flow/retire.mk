# ============================================================================
# retire.mk    Layout flow settings of release 2.2
# ============================================================================

# Release 2.2 is laid out like the 2.1 base, spare groups included, in
# release 2.0's tile slot. Its flow times scan_en, and its pins come from
# the floorplan written from release 2.0's DEF.

include $(dir $(lastword $(MAKEFILE_LIST)))spare.mk

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

export SCAN_ENABLE_TIMED      = 1

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

override export PIN_SOURCE_DEF = $(FLOW_DIR)/release_2_0_floorplan.def
