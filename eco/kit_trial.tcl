# ============================================================================
# kit_trial.tcl    Late kit update and its repair on a routed layout
# ============================================================================

set kit     $::env(KIT_DIR)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# ----------------------------------------------------------------------------
# Updated libraries, layout and constraints
# ----------------------------------------------------------------------------

# Every library of the flow is taken from the updated kit, macros included
define_corners slow fast
foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
    foreach file $files {
        read_liberty -corner $corner [file join $kit lib [file tail $file]]
    }
}

read_db $::env(LAYOUT_FILE)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The kit's own bars are dont_use marks in its Liberty files
set_dont_use $::env(DONT_USE_CELLS)

set banned_file [open [file join $kit banned_cells.txt]]
set banned [dict create]
foreach name [read $banned_file] {
    dict set banned $name 1
}
close $banned_file

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc is_filler {master} {
    regexp {^(FILLER|DECAP)} [$master getName]
}

proc worst_slack {delay} {
    get_property [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0] slack
}

proc timing_figures {} {
    set figures {}
    foreach {corner delay} {slow max slow min fast min} {
        set worst [lindex [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max 0] {
            set total [expr {$total + [get_property $path slack]}]
            incr failing
        }
        lappend figures [get_property $worst slack] $total $failing
    }
    return $figures
}

proc area_figures {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_filler $master]} {
            continue
        }
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    list $cells $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
}

proc banned_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::banned [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Master, place and orientation of every instance but the fillers
proc instance_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_filler [$inst getMaster]]} {
            dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
        }
    }
    return $states
}

# Instances resized, added, moved or removed against earlier states. With
# the replacements excused, a banned cell's replacement and its move are not
# counted as changes of their own.
proc changes {reference {excuse_replacements 1}} {
    set result {resized {} added {} moved {} removed {}}
    set states [instance_states]
    dict for {name state} $states {
        if {![dict exists $reference $name]} {
            dict lappend result added $name
            continue
        }
        lassign [dict get $reference $name] master origin orient
        lassign $state new_master new_origin new_orient
        if {$excuse_replacements && [dict exists $::replaced $name] && $new_master eq [dict get $::replaced $name]} {
            continue
        }
        if {$new_master ne $master} {
            dict lappend result resized $name
        } elseif {$new_origin ne $origin || $new_orient ne $orient} {
            dict lappend result moved $name
        }
    }
    foreach name [dict keys $reference] {
        if {![dict exists $states $name]} {
            dict lappend result removed $name
        }
    }
    return $result
}

set rows {}
proc record {label} {
    set changed 0
    dict for {kind names} [changes $::frozen] {
        incr changed [llength $names]
    }
    lappend ::rows [concat [list $label] [timing_figures] [area_figures] $changed]
    utl::info FLW 861 "Figures taken: $label."
}

# ----------------------------------------------------------------------------
# Extraction, legalization and routing of an edit
# ----------------------------------------------------------------------------

set spef [file join $eco_dir oatmeal_stb.spef]
proc extract {rules} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::spef
    }
}

# Pins, masters and places on each signal net
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                                 [$inst getOrigin] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}

proc begin_edit {} {
    set ::edit_states [instance_states]
    set ::edit_nets [net_pins]
    global_route -start_incremental
}

# Only the instances of the edit move in legalization, since every other
# cell is locked. Nets whose pins changed or moved lose their wires and are
# routed again.
proc finish_edit {label} {
    set block [ord::get_db_block]
    set free [dict create]
    dict for {kind names} [changes $::edit_states 0] {
        foreach name $names {
            dict set free $name 1
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set rewired 0
    dict for {name members} [net_pins] {
        if {[dict exists $::edit_nets $name] && [dict get $::edit_nets $name] eq $members} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
    global_route -end_incremental
    utl::info FLW 864 "$label: wires of $rewired nets taken up."

    detailed_route -output_drc [file join $::eco_dir route_drc.rpt]
    set drc [open [file join $::eco_dir route_drc.rpt]]
    set ::drc_count [regexp -all {violation type} [read $drc]]
    close $drc
    extract [file join $::kit rcx_patterns.rules]
    record $label
}

# ----------------------------------------------------------------------------
# Frozen wires under the installed and the updated rules
# ----------------------------------------------------------------------------

remove_fillers
set frozen [instance_states]
set replaced [dict create]

extract $::env(RCX_RULES)
record "installed kit, extracted"

extract [file join $kit rcx_patterns.rules]
record "updated kit, extracted"

# The global routes give the estimate that the flow's own repair works on.
# Edits are then judged on extracted wires again.
source [file join $kit layer_rc.tcl]
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route
estimate_parasitics -global_routing
record "updated kit, global routes"
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Banned instances
# ----------------------------------------------------------------------------

# Each banned instance takes the smallest allowed cell of its function that
# leaves the slack at its output at zero or above, or no worse than before
# where it was already negative. Among cells of one area the better slack
# wins. A cell of the same footprint (INVx1 of another threshold) then stays
# where it stands, and only inverters on critical paths grow to INVx2 and
# move.
proc output_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set banned_before [banned_count]
set replacements [dict create]
begin_edit

foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $banned $old_master]} {
        continue
    }
    set old_cell [lindex [get_lib_cells */$old_master] 0]
    set old_area [get_property $old_cell area]
    set aim [expr {min(0.0, [output_slack $inst])}]

    set candidates {}
    foreach cell [sta::find_equiv_cells $old_cell] {
        set name [get_name $cell]
        if {[get_property $cell dont_use] || [dict exists $banned $name]} {
            continue
        }
        if {[get_property $cell area] <= 1.5 * $old_area} {
            dict set candidates $name [get_property $cell area]
        }
    }
    if {[dict size $candidates] == 0} {
        utl::error FLW 862 "No allowed cell stands in for $old_master ([$inst getName])."
    }

    set choice ""
    set best_slack -1e30
    foreach area [lsort -real -unique [dict values $candidates]] {
        dict for {name cell_area} $candidates {
            if {$cell_area != $area} {
                continue
            }
            replace_cell [$inst getName] $name
            set slack [output_slack $inst]
            if {$choice eq "" || $slack > $best_slack} {
                set choice $name
                set best_slack $slack
            }
        }
        if {$best_slack >= $aim} {
            break
        }
    }
    replace_cell [$inst getName] $choice
    dict set replaced [$inst getName] $choice
    dict incr replacements "$old_master -> $choice"
}
utl::info FLW 863 "Replaced [dict size $replaced] banned instances."

finish_edit "banned cells replaced"

# ----------------------------------------------------------------------------
# Repair with the updated kit
# ----------------------------------------------------------------------------

# Each round repairs what the extracted wires show, and stops once setup
# and the hold margin are met. Hold is repaired only where it misses the
# margin, because padding ends that already meet it would change hundreds
# of cells that the update leaves alone.
set hold_margin $::env(HOLD_SLACK_MARGIN)
foreach round {1 2 3} {
    set setup_worst [worst_slack max]
    set hold_worst  [worst_slack min]
    if {$setup_worst >= 0.0 && $hold_worst >= $hold_margin} {
        break
    }
    begin_edit
    repair_design
    if {$setup_worst < 0.0} {
        repair_timing -setup -setup_margin 0 -repair_tns 100
    }
    if {[worst_slack min] < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin
    }
    finish_edit "repair round $round"
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set changed [changes $frozen]
set banned_after [banned_count]
set instances [dict size $frozen]
set beyond 0
dict for {kind names} $changed {
    incr beyond [llength $names]
}
set beyond_pct [expr {100.0 * $beyond / $instances}]

set report [open [file join $eco_dir kit_trial.rpt] w]
puts $report "Late kit update on [file tail $::env(LAYOUT_FILE)]"
puts $report "Every row but the third is extracted from detailed routes, the third estimated from global routes."
puts $report "Slack and TNS in ps, setup at the slow corner, hold at both, area in um2."
puts $report "Changed counts the instances resized, added, removed or moved beyond the replacements."
puts $report ""
puts $report [format "%-28s %8s %9s %7s %8s %9s %7s %8s %9s %7s %7s %10s %7s %8s" \
                  stage "setup" "setup TNS" failing "hold SS" "TNS SS" failing "hold FF" "TNS FF" failing \
                  cells "cell area" util changed]
foreach row $rows {
    lassign $row label setup setup_total setup_failing slow_hold slow_total slow_failing \
        fast_hold fast_total fast_failing cells cell_area utilization row_changed
    puts $report [format "%-28s %8.1f %9.1f %7d %8.1f %9.1f %7d %8.1f %9.1f %7d %7d %10.1f %6.2f%% %8d" \
                      $label $setup $setup_total $setup_failing $slow_hold $slow_total $slow_failing \
                      $fast_hold $fast_total $fast_failing $cells $cell_area $utilization $row_changed]
}
puts $report ""

set first [lindex $rows 0]
set last  [lindex $rows end]
set area_before [lindex $first 11]
set area_after  [lindex $last 11]
puts $report [format "%-44s %10d" "banned instances before" $banned_before]
puts $report [format "%-44s %10d" "banned instances after" $banned_after]
puts $report [format "%-44s %10d" "instances replaced" [dict size $replaced]]
dict for {change count} $replacements {
    puts $report [format "  %-42s %10d" $change $count]
}
foreach kind {resized added removed moved} {
    puts $report [format "%-44s %10d" "instances $kind" [llength [dict get $changed $kind]]]
}
puts $report [format "%-44s %10d %9.2f%%" "changed beyond the replacements, of $instances" $beyond $beyond_pct]
puts $report [format "%-44s %10.1f" "standard cell area before (um2)" $area_before]
puts $report [format "%-44s %10.1f" "standard cell area after (um2)" $area_after]
puts $report [format "%-44s %9.2f%%" "standard cell area growth" [expr {100.0 * ($area_after / $area_before - 1.0)}]]
puts $report [format "%-44s %9.2f%%" "utilization before" [lindex $first 12]]
puts $report [format "%-44s %9.2f%%" "utilization after" [lindex $last 12]]
puts $report [format "%-44s %10d" "router violations after the last route" $drc_count]
close $report

# ----------------------------------------------------------------------------
# Repaired layout
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
write_db [file join $eco_dir oatmeal_stb_kit_trial.odb]

# A banned instance left, or too many changed, fails the trial
if {$banned_after > 0} {
    puts "kit_trial: FAIL $banned_after banned instances left"
    exit 1
}
if {$beyond_pct > 8.0} {
    puts [format "kit_trial: FAIL %.2f%% of instances changed beyond the replacements" $beyond_pct]
    exit 1
}
puts "kit_trial: PASS"
