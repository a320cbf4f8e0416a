# ============================================================================
# final_summary.tcl    Figures of the routed design at each corner
# ============================================================================

source [file join [file dirname [info script]] stage_summary.tcl]

# The flow reads the extracted parasitics once for all corners, which left
# fast-corner hold a few ps off the sign-off figure. They are read again
# corner by corner.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

stage_summary final
