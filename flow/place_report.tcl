# ============================================================================
# place_report.tcl    Slow-corner timing of the placed design
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/place_timing.rpt w]

# Start or end of a path by the kind of object it is on
proc point_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fakeregfile* $master]} {
        return macro
    }
    if {[string match ICG* $master]} {
        return gate
    }
    return register
}

# Unit of a path's start or end: its top-level instance, or the port
proc point_unit {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        return [regsub {[0-9]*_.*|\[.*} $name ""]
    }
    return [lindex [split $name .] 0]
}

# ----------------------------------------------------------------------------
# Worst and total negative slack by clock
# ----------------------------------------------------------------------------

puts $report [format "%-10s %12s %10s %10s" clock "worst (ps)" "TNS (ps)" failing]
set by_units {}
foreach clock {clk_core clk_l2} {
    set worst_path [find_timing_paths -path_group $clock -scenes slow -path_delay max -group_path_count 1]
    set worst [get_property $worst_path slack]
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -scenes slow -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        incr failing
        set units "[point_unit [get_property $path startpoint]] to [point_unit [get_property $path endpoint]]"
        dict lappend by_units $units $slack
    }
    puts $report [format "%-10s %12.1f %10.1f %10d" $clock $worst $total $failing]
}
puts $report ""

# ----------------------------------------------------------------------------
# Failing endpoints by the units they join
# ----------------------------------------------------------------------------

puts $report [format "%-40s %10s %12s" units endpoints "worst (ps)"]
foreach {units slacks} [lsort -stride 2 -index 0 $by_units] {
    puts $report [format "%-40s %10d %12.1f" $units [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
puts $report ""

# ----------------------------------------------------------------------------
# Cells by threshold voltage
# ----------------------------------------------------------------------------

set counts {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
        dict incr counts $vt
        incr cells
    }
}
puts $report [format "%-10s %10s %8s" threshold cells share]
dict for {vt count} $counts {
    puts $report [format "%-10s %10d %7.1f%%" ${vt}VT $count [expr {100.0 * $count / $cells}]]
}
puts $report ""

# ----------------------------------------------------------------------------
# Twenty worst clk_core endpoints by path type
# ----------------------------------------------------------------------------

set worst_paths [find_timing_paths -path_group clk_core -scenes slow -path_delay max \
                     -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set by_type {}
foreach path $worst_paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set type  "[point_kind $start] to [point_kind $end]"
    dict lappend by_type $type [list [get_property $path slack] [get_full_name $start] [get_full_name $end]]
}
dict for {type paths} $by_type {
    puts $report "$type ([llength $paths])"
    foreach entry $paths {
        lassign $entry slack start end
        puts $report [format "  %8.1f  %s -> %s" $slack $start $end]
    }
}
puts $report ""
close $report

report_checks -path_group clk_core -scenes slow -path_delay max -group_path_count 3 \
    -fields {fanout capacitance slew} -digits 1 >> $::env(REPORTS_DIR)/place_timing.rpt
report_checks -path_group clk_l2 -scenes slow -path_delay max -group_path_count 1 \
    -digits 1 >> $::env(REPORTS_DIR)/place_timing.rpt

# ----------------------------------------------------------------------------
# Placed view for the checks
# ----------------------------------------------------------------------------

write_def $::env(PLACED_DEF)
