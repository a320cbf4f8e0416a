# ============================================================================
# scan_enable_report.tcl    Worst scan_en paths in scan shift
# ============================================================================

set out_dir $::env(SCAN_ENABLE_DIR)
file mkdir $out_dir
file delete $out_dir/summary.txt $out_dir/paths.rpt

# ----------------------------------------------------------------------------
# Libraries, layout, constraints and parasitics
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
    foreach file $files {
        read_liberty -corner $corner [file join $::env(SCAN_ENABLE_LIB_DIR) [file tail $file]]
    }
}
read_db $::env(SCAN_ENABLE_ODB)

# Scan shift as sign-off times it, with scan_en free
set ::env(SIGNOFF_MODE) scan_shift
set ::env(SCAN_ENABLE_TIMED) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

foreach {corner spef} [list slow $::env(SCAN_ENABLE_SPEF_SLOW) fast $::env(SCAN_ENABLE_SPEF_FAST)] {
    if {![file isfile $spef]} {
        error "scan_enable_report: no parasitics for the $corner corner at '$spef'"
    }
    read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Worst paths from scan_en to each clock
# ----------------------------------------------------------------------------

# The figures are a report: sign-off's slack check judges these paths.
# Times are in ps, as in the libraries. The settle time is what the tester
# must leave between a change of scan_en and the next rising edge: the shift
# period less the port budget and the worst setup slack.
set period 10000.0
set budget 3000.0
set summary [open $out_dir/summary.txt w]
puts $summary [format "%-8s %-6s %-6s %12s" clock check corner "slack (ps)"]
set settle 0.0
foreach clock {clk_core clk_l2} {
    foreach {check delay corner} {setup max slow hold min fast} {
        set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] \
                       -path_delay $delay -corner $corner -group_path_count 1]
        if {[llength $paths] != 1} {
            error "scan_enable_report: no $check path from scan_en to $clock"
        }
        set slack [get_property [lindex $paths 0] slack]
        puts $summary [format "%-8s %-6s %-6s %12.1f" $clock $check $corner $slack]
        if {$check eq "setup"} {
            set settle [expr {max($settle, $period - $budget - $slack)}]
        }
        report_checks -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $delay \
            -corner $corner -format full_clock_expanded >> $out_dir/paths.rpt
    }
}
puts $summary [format "settle time before the next edge %.1f ps" $settle]
close $summary
