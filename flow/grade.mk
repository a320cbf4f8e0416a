# ============================================================================
# grade.mk    Layout flow settings of the 1.2 GHz grade on the updated kit
# ============================================================================

# The grade is the combine-flush function laid out anew in the released
# outline: the settings of the 1.11 GHz flow hold, except where this file
# names the grade's own. GRADE_KIT_DIR is the updated kit that make
# kit-update writes.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

ifeq ($(GRADE_KIT_DIR),)
$(error grade.mk: GRADE_KIT_DIR names no updated kit)
endif

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The constraints take the core period of the grade from this variable
export CORE_PERIOD_PS         = 833
export ABC_CLOCK_PERIOD_IN_PS = 833

# The flow reads the grade's own constraints file, which adds the flow's
# exception on the scan enable to the constraints of both grades
export SHARED_SDC_FILE        = $(PROJECT_DIR)/constraints/oatmeal_stb.sdc
export SDC_FILE               = $(PROJECT_DIR)/constraints/oatmeal_stb_1g2_flow.sdc

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin is copied from release 1.1's DEF and fixed, so the pin
# placer finds none to place and the port groups are not set
export PIN_SOURCE_DEF         = $(PROJECT_DIR)/build/flush/oatmeal_stb.def
export FOOTPRINT_TCL          = $(FLOW_DIR)/pin_copy.tcl
export PRE_IO_PLACEMENT_TCL   =

# ----------------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------------

# Liberty of every threshold and corner, wire parasitics and extraction
# rules of the updated kit; the platform reads its libraries from LIB_DIR
export LIB_DIR                = $(GRADE_KIT_DIR)/lib
MACRO_LIB                     = $(GRADE_KIT_DIR)/lib/fakeregfile_64x64.lib
override export SET_RC_TCL    = $(GRADE_KIT_DIR)/setRC.tcl
export LAYER_PARASITICS_FILE  = $(GRADE_KIT_DIR)/layer_rc.tcl
override export RCX_RULES     = $(GRADE_KIT_DIR)/rcx_patterns.rules

# The kit's banned cells stay out of every repair, besides the cells that
# the 1.11 GHz flow keeps out
override export DONT_USE_CELLS += $(shell cat $(GRADE_KIT_DIR)/banned_cells.txt)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The outline holds the grade at 66% only with less setup padding than the
# 1.11 GHz flow keeps for its kit update: the grade is on the updated kit
# already, and the router's extraction reads below sign-off
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 14
