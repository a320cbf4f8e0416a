# ============================================================================
# path_report.tcl    Worst setup and hold paths with their wires
# ============================================================================

set out_dir $::env(PATH_REPORT_DIR)
file mkdir $out_dir
foreach name {annotation.txt sources.txt ends.tsv setup_paths.json hold_paths.json nets.tsv
              worst_setup.rpt paths_setup.tsv paths_hold.tsv summary.txt} {
    file delete $out_dir/$name
}

# ----------------------------------------------------------------------------
# Libraries, layout, constraints and parasitics
# ----------------------------------------------------------------------------

# A library folder, where one is given, replaces every library of the flow
# by file name, macros included
set lib_dir [expr {[info exists ::env(PATH_REPORT_LIB_DIR)] ? $::env(PATH_REPORT_LIB_DIR) : ""}]
define_corners slow fast
foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
    foreach file $files {
        if {$lib_dir ne ""} {
            set file [file join $lib_dir [file tail $file]]
        }
        read_liberty -corner $corner $file
    }
}

read_db $::env(PATH_REPORT_ODB)
set block [ord::get_db_block]

# Functional mode as sign-off times it, with scan_en held at 0
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The parasitics are read after the constraints, because the port budgets
# refer to the built tree and a load set later is timed wrongly until then
set spef_files [dict create slow $::env(PATH_REPORT_SPEF_SLOW) fast $::env(PATH_REPORT_SPEF_FAST)]
dict for {corner spef} $spef_files {
    if {![file isfile $spef]} {
        error "path_report: no parasitics for the $corner corner at '$spef'"
    }
    read_spef -corner $corner $spef
}
report_parasitic_annotation -report_unannotated > $out_dir/annotation.txt

set sources [open $out_dir/sources.txt w]
puts $sources [format "%-12s %s" layout [file normalize $::env(PATH_REPORT_ODB)]]
puts $sources [format "%-12s %s" spef_slow [file normalize [dict get $spef_files slow]]]
puts $sources [format "%-12s %s" spef_fast [file normalize [dict get $spef_files fast]]]
puts $sources [format "%-12s %s" libraries [expr {$lib_dir eq "" ? "flow" : [file normalize $lib_dir]}]]
puts $sources [format "%-12s %s" constraints "[file normalize $::env(SDC_FILE)] (func)"]
close $sources

# ----------------------------------------------------------------------------
# Worst endpoints
# ----------------------------------------------------------------------------

# Recovery and removal checks on the reset pins are left out. An endpoint
# that is checked in two groups is kept once, at its worst slack.
proc worst_ends {scene delay count} {
    set skipped [dict create]
    foreach path [find_timing_paths -scenes $scene -path_delay $delay -path_group asynchronous \
                      -group_path_count $count -endpoint_path_count 1] {
        dict set skipped [get_full_name [get_property $path endpoint]] 1
    }
    set ends {}
    foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {[dict exists $skipped $endpoint]} {
            continue
        }
        dict set skipped $endpoint 1
        lappend ends $path
        if {[llength $ends] == $count} {
            break
        }
    }
    if {$ends eq {}} {
        error "path_report: no $delay paths at the $scene corner"
    }
    return $ends
}

set setup_ends [worst_ends slow max $::env(PATH_REPORT_SETUP_COUNT)]
set hold_ends  [worst_ends fast min $::env(PATH_REPORT_HOLD_COUNT)]

# ----------------------------------------------------------------------------
# Paths, one JSON report each
# ----------------------------------------------------------------------------

set ends_table [open $out_dir/ends.tsv w]
puts $ends_table [join {check rank slack_ps startpoint endpoint} \t]
foreach {check scene delay ends} [list setup slow max $setup_ends hold fast min $hold_ends] {
    set json_file $out_dir/${check}_paths.json
    set rank 0
    foreach path $ends {
        incr rank
        set endpoint [get_property $path endpoint]
        puts $ends_table [join [list $check $rank [format %.3f [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]] [get_full_name $endpoint]] \t]
        report_checks -to $endpoint -scenes $scene -path_delay $delay -format json >> $json_file
    }
}
close $ends_table

# ----------------------------------------------------------------------------
# Routed length of each net by layer
# ----------------------------------------------------------------------------

set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
set dbu [$block getDbUnitsPerMicron]
set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]

# Patches are short pieces of metal added at pins and left out
proc net_lengths {name} {
    global block shapes shape dbu routing_layers
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "path_report: net $name is not in the layout"
    }
    set lengths [dict create]
    foreach layer $routing_layers {
        dict set lengths $layer 0.0
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [$shapes isPatch]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        dict set lengths $layer [expr {[dict get $lengths $layer] + double([$shape getLength]) / $dbu}]
    }
    return $lengths
}

set net_table [open $out_dir/nets.tsv w]
puts $net_table [join [concat net $routing_layers] \t]
set lengths_of [dict create]
foreach path [concat $setup_ends $hold_ends] {
    foreach point [get_property $path points] {
        set name [get_full_name [get_nets -of_objects [get_property $point pin]]]
        if {[dict exists $lengths_of $name]} {
            continue
        }
        set lengths [net_lengths $name]
        dict set lengths_of $name $lengths
        set row [list $name]
        foreach layer $routing_layers {
            lappend row [format %.3f [dict get $lengths $layer]]
        }
        puts $net_table [join $row \t]
    }
}
close $net_table

# ----------------------------------------------------------------------------
# Five worst setup paths in full
# ----------------------------------------------------------------------------

set lower_layers {M2 M3 M4 M5}
set upper_layers {M6 M7}
set full_file $out_dir/worst_setup.rpt
foreach path [lrange $setup_ends 0 [expr {$::env(PATH_REPORT_FULL_COUNT) - 1}]] {
    report_checks -to [get_property $path endpoint] -scenes slow -path_delay max \
        -format full_clock_expanded -fields {cap slew fanout} -digits 1 >> $full_file

    set report [open $full_file a]
    puts $report [format "%-48s %10s %10s" "net (data path)" "M2-M5 um" "M6-M7 um"]
    set seen [dict create]
    foreach point [get_property $path points] {
        set name [get_full_name [get_nets -of_objects [get_property $point pin]]]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set lengths [dict get $lengths_of $name]
        set lower 0.0
        set upper 0.0
        foreach layer $lower_layers {
            set lower [expr {$lower + [dict get $lengths $layer]}]
        }
        foreach layer $upper_layers {
            set upper [expr {$upper + [dict get $lengths $layer]}]
        }
        puts $report [format "%-48s %10.1f %10.1f" $name $lower $upper]
    }
    puts $report ""
    close $report
}
