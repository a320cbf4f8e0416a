# ============================================================================
# grt_summary.tcl    Figures of the globally routed design
# ============================================================================

source [file join [file dirname [info script]] stage_summary.tcl]

stage_summary grt

# ----------------------------------------------------------------------------
# Last slew repair
# ----------------------------------------------------------------------------

# Hold buffers come after the stage's slew repair. One that drove two macro
# inputs read 0.3 ps over the limit at sign-off, so a last repair keeps part
# of every slew limit in hand.
global_route -start_incremental
repair_design -slew_margin $::env(FINAL_SLEW_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

stage_summary grt_final
