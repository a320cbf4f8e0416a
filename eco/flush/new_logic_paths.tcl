# ============================================================================
# new_logic_paths.tcl    Worst paths through the flush ECO's new logic
# ============================================================================

set kit     $::env(KIT_DIR)
set out_dir $::env(FLUSH_PATHS_DIR)
file mkdir $out_dir

define_corners slow fast
foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
    foreach file $files {
        read_liberty -corner $corner [file join $kit lib [file tail $file]]
    }
}
read_db $::env(FLUSH_ODB)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach {corner spef} [list slow $::env(FLUSH_SPEF_SLOW) fast $::env(FLUSH_SPEF_FAST)] {
    if {![file isfile $spef]} {
        error "new_logic_paths: no parasitics for the $corner corner at '$spef'"
    }
    read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Paths that start, end or pass in the new logic
# ----------------------------------------------------------------------------

# The new logic is every cell named flush_eco_* and every new register
set new_cells [get_cells flush_eco_*]
set new_registers {}
set stream [open $::env(FLUSH_NEW_REGISTERS)]
foreach name [split [string trim [read $stream]] "\n"] {
    lappend new_registers [string map {\\ {}} $name]
}
close $stream
set new_registers [get_cells $new_registers]
if {[llength $new_cells] == 0 || [llength $new_registers] == 0} {
    error "new_logic_paths: no new cells or registers found"
}

set table [open [file join $out_dir new_logic_paths.txt] w]
puts $table [format "%-6s %-6s %9s  %-50s %s" check corner "slack ps" startpoint endpoint]
foreach {check corner delay} {setup slow max hold fast min} {
    set paths {}
    foreach path [find_timing_paths -scenes $corner -path_delay $delay -through $new_cells \
                      -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
        lappend paths $path
    }
    foreach path [find_timing_paths -scenes $corner -path_delay $delay -to $new_registers \
                      -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
        lappend paths $path
    }
    foreach path [find_timing_paths -scenes $corner -path_delay $delay -from $new_registers \
                      -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
        lappend paths $path
    }
    set rows [dict create]
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        dict set rows "$start $end" [list [get_property $path slack] $start $end]
    }
    set sorted [lsort -real -index 0 [dict values $rows]]
    foreach row [lrange $sorted 0 4] {
        lassign $row slack start end
        puts $table [format "%-6s %-6s %9.1f  %-50s %s" $check [dict get {slow SS fast FF} $corner] $slack $start $end]
    }
}
close $table

report_checks -scenes slow -path_delay max -through $new_cells -format full_clock_expanded \
    -fields {cap slew fanout} -digits 1 > [file join $out_dir worst_setup_new_logic.rpt]
