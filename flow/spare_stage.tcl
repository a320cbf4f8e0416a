# ============================================================================
# spare_stage.tcl    Spare groups, then the scan stitch
# ============================================================================

# The spare flops are on clk_core before the stitch traces the chains
set spare_flow [file dirname [info script]]
source $spare_flow/spare_cells.tcl
source $spare_flow/scan_stitch.tcl
