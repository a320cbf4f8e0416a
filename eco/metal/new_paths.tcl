# ============================================================================
# new_paths.tcl    Worst paths through release 2.1's spare gates
# ============================================================================

set kit     $::env(KIT_DIR)
set out_dir $::env(METAL_PATHS_DIR)
file mkdir $out_dir

define_corners slow fast
foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
    foreach file $files {
        read_liberty -corner $corner [file join $kit lib [file tail $file]]
    }
}
read_db $::env(METAL_ODB)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach {corner spef} [list slow $::env(METAL_SPEF_SLOW) fast $::env(METAL_SPEF_FAST)] {
    if {![file isfile $spef]} {
        error "new_paths: no parasitics for the $corner corner at '$spef'"
    }
    read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Spare gates in use and the changed registers
# ----------------------------------------------------------------------------

set used {}
foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm Y]
    if {[string match spare_g* [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend used [$inst getName]
    }
}
set registers {}
set stream [open $::env(METAL_CHANGES)]
while {[gets $stream line] >= 0} {
    lappend registers [lindex $line 0]
}
close $stream
if {[llength $used] == 0 || [llength $registers] == 0} {
    error "new_paths: no spare gate in use or no changed register"
}
set used_cells [get_cells $used]
set register_cells [get_cells $registers]

# ----------------------------------------------------------------------------
# Setup at SS and hold at FF
# ----------------------------------------------------------------------------

set table [open [file join $out_dir new_paths.txt] w]
puts $table "spare gates in use: [lsort $used]"
puts $table ""
puts $table [format "%-6s %-6s %9s  %-46s %s" check corner "slack ps" startpoint endpoint]
foreach {check corner delay} {setup slow max hold fast min} {
    set rows [dict create]
    foreach path [concat \
            [find_timing_paths -scenes $corner -path_delay $delay -through $used_cells \
                 -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] \
            [find_timing_paths -scenes $corner -path_delay $delay -to $register_cells \
                 -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        dict set rows "$start $end" [list [get_property $path slack] $start $end]
    }
    foreach row [lrange [lsort -real -index 0 [dict values $rows]] 0 5] {
        lassign $row slack start end
        puts $table [format "%-6s %-6s %9.1f  %-46s %s" $check [dict get {slow SS fast FF} $corner] \
                         $slack $start $end]
    }
}
close $table

report_checks -scenes slow -path_delay max -through $used_cells -format full_clock_expanded \
    -fields {cap slew fanout} -digits 1 > [file join $out_dir worst_setup.rpt]
report_checks -scenes fast -path_delay min -through $used_cells -format full_clock_expanded \
    -fields {cap slew fanout} -digits 1 > [file join $out_dir worst_hold.rpt]
