# ============================================================================
# grt_summary.tcl    Figures of the globally routed design
# ============================================================================

source [file join [file dirname [info script]] stage_summary.tcl]

stage_summary grt
