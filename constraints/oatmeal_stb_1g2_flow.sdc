# ============================================================================
# oatmeal_stb_1g2_flow.sdc    Layout-flow constraints of the 1.2 GHz grade
# ============================================================================

# The flow reads a copy of this file from its results folder, so the shared
# constraints are named by the flow's settings
source $::env(SHARED_SDC_FILE)

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en is static in functional operation, where sign-off holds it at 0,
# and sign-off times its setup in scan shift at 10 ns. At 833 ps its setup
# to the 16,800 scan flops and the clock gates would have repair build a
# fast enable tree that the outline has no room for, so its setup paths are
# left out here. Its hold paths stay timed.
set_false_path -setup -from [get_ports scan_en]
