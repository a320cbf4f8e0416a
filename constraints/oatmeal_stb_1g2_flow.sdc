# ============================================================================
# oatmeal_stb_1g2_flow.sdc    Layout-flow constraints of the 1.2 GHz grade
# ============================================================================

# The flow reads a copy of this file from its results folder, so the shared
# constraints are named by the flow's settings
source $::env(SHARED_SDC_FILE)

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en changes only in scan shift, where both clocks run at 10 ns and
# sign-off leaves it 7.0 ns inside the block after its 3.0 ns port budget.
# Timed at 833 ps it would have repair build a fast enable tree to the
# 16,800 scan flops and clock gates, for which the outline has no room. The
# flow of release 2.2 therefore holds its setup paths to 6.0 ns, which
# leaves 1.0 ns for the difference between the flow's parasitics and
# sign-off's. Its hold paths stay timed at both clocks.
if {$scan_enable_timed} {
    set_max_delay 6000 -from [get_ports scan_en]
} else {
    # The layouts of releases 2.0 and 2.1 leave its setup paths untimed, and
    # their sign-off holds it constant in both modes
    set_false_path -setup -from [get_ports scan_en]
}
