# ============================================================================
# eco_repair.tcl    Layout tool's timing repair calls for the ECO scripts
# ============================================================================

# Logic stays as built: no cone is rebuilt and no register copied. Cells
# that the repair does not change keep their places.
proc eco_repair_setup {margin} {
    repair_timing -setup -setup_margin $margin -skip_remap -copy_registers off \
        -skip_cell_moves -skip_placing_again
}

# Hold is padded only at ends that miss the margin
proc eco_repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves \
        -skip_placing_again
}
