# ============================================================================
# eco.tcl    Kit-update ECO on the frozen routed database
# ============================================================================

set kit     $::env(KIT_DIR)
set eco_dir $::env(ECO_DIR)
set stage   $::env(ECO_STAGE)
file mkdir $eco_dir

set placed_db [file join $eco_dir stages oatmeal_stb_placed.odb]
set routed_db [file join $eco_dir stages oatmeal_stb_routed.odb]
file mkdir [file dirname $placed_db]

# ----------------------------------------------------------------------------
# Updated libraries, constraints and wire values
# ----------------------------------------------------------------------------

# Every library is read from the updated kit, the register file's too
define_corners slow fast
foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
    foreach file $files {
        read_liberty -corner $corner [file join $kit lib [file tail $file]]
    }
}

switch $stage {
    repair  { read_db $::env(LAYOUT_FILE) }
    route   { read_db $placed_db }
    final   { read_db $routed_db }
    default { utl::error FLW 870 "Unknown ECO stage $stage." }
}
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file join $kit layer_rc.tcl]
source $::env(ECO_REPAIR_TCL)

set banned [dict create]
set banned_file [open [file join $kit banned_cells.txt]]
foreach name [read $banned_file] {
    dict set banned $name 1
}
close $banned_file

# The kit's bars are dont_use marks in its Liberty files. They are set here
# too, with the flow's own list, so that no repair can pick a banned cell.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [dict keys $banned]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Taps, fill and decap cells have supply pins alone
proc is_physical {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

proc worst_slack {delay} {
    get_property [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0] slack
}

# Worst slack, total negative slack and failing ends of setup and hold at
# each corner
proc timing_figures {} {
    set figures {}
    foreach {corner delay} {slow max slow min fast max fast min} {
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

proc banned_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::banned [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Master, place and orientation of every instance of the netlist, so
# without taps and fill
proc instance_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_physical [$inst getMaster]]} {
            dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
        }
    }
    return $states
}

# Instances resized, added, moved or removed against earlier states. With
# the replacements excused, a banned cell's replacement and its move are not
# counted as changes of their own.
proc changes {reference replaced} {
    set result {replaced {} resized {} added {} moved {} removed {}}
    set states [instance_states]
    dict for {name state} $states {
        if {![dict exists $reference $name]} {
            dict lappend result added $name
            continue
        }
        lassign [dict get $reference $name] master origin orient
        lassign $state new_master new_origin new_orient
        if {[dict exists $replaced $name] && $new_master eq [dict get $replaced $name]} {
            dict lappend result replaced $name
        } elseif {$new_master ne $master} {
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

# Figures and states that later stages read, as Tcl lists
proc save_record {name value} {
    set stream [open [file join $::eco_dir stages $name.tcl] w]
    puts $stream [list set ::$name $value]
    close $stream
}

proc load_record {name} {
    source [file join $::eco_dir stages $name.tcl]
}

proc extract {rules spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Pin boxes of every signal net. A net whose pins changed shape or place
# loses its wires, while an instance swapped for a cell of the same
# footprint keeps them.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set members {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend members [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                                 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}

proc unwired_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && [$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    odb::dbWire_destroy $wire
    return 1
}

# ============================================================================
# Stage repair: replacement, repair and legalization
# ============================================================================

if {$stage eq "repair"} {
    remove_fillers
    set frozen [instance_states]
    set frozen_nets [net_pins]
    set frozen_unwired [unwired_nets]
    set banned_before [banned_count]
    set rows {}

    # Frozen wires under the installed and the updated rules
    extract $::env(RCX_RULES) [file join $eco_dir stages frozen_installed.spef]
    lappend rows [concat [list "frozen, installed kit"] [timing_figures]]
    extract [file join $kit rcx_patterns.rules] [file join $eco_dir stages frozen_updated.spef]
    lappend rows [concat [list "frozen, updated kit"] [timing_figures]]

    global_route -start_incremental

    # --------------------------------------------------------------------
    # Banned instances
    # --------------------------------------------------------------------

    # Each banned instance takes the smallest allowed cell of its function
    # that leaves the slack at its output at zero or above, or no worse than
    # before where it was already negative. Among cells of one area the
    # better slack wins. A cell of the same footprint (INVx1 of another
    # threshold) then keeps its place and wires.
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

    set replaced [dict create]
    set replacements [dict create]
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
            utl::error FLW 871 "No allowed cell stands in for $old_master ([$inst getName])."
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
    utl::info FLW 872 "Replaced [dict size $replaced] banned instances."
    lappend rows [concat [list "banned cells replaced"] [timing_figures]]

    # --------------------------------------------------------------------
    # Repair against the extracted wires
    # --------------------------------------------------------------------

    # Logic is frozen, so cones are never rebuilt and registers never
    # copied. Cells stay where they stand: only new and resized cells are
    # legalized below. Hold is padded only where it misses the margin,
    # because ends that already meet it would take hundreds of cells.
    set setup_margin $::env(ECO_SETUP_MARGIN)
    set hold_margin  $::env(ECO_HOLD_MARGIN)
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    if {[worst_slack max] < $setup_margin} {
        eco_repair_setup $setup_margin
    }
    if {[worst_slack min] < $hold_margin} {
        eco_repair_hold $hold_margin
    }

    # --------------------------------------------------------------------
    # Legalization with every unchanged cell locked
    # --------------------------------------------------------------------

    set free [dict create]
    dict for {kind names} [changes $frozen [dict create]] {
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
    check_placement -verbose

    # --------------------------------------------------------------------
    # Wires of the changed nets and incremental global routes
    # --------------------------------------------------------------------

    dict for {name members} [net_pins] {
        if {[dict exists $frozen_nets $name] && [dict get $frozen_nets $name] eq $members} {
            continue
        }
        destroy_wire [$block findNet $name]
    }
    global_route -end_incremental

    # The incremental session takes up wires of its own too, so the nets to
    # route are counted once it has ended
    set rewired {}
    foreach name [unwired_nets] {
        if {$name ni $frozen_unwired} {
            lappend rewired $name
        }
    }
    utl::info FLW 873 "[llength $rewired] nets are left for detailed routing."

    estimate_parasitics -global_routing
    foreach corner {slow fast} {
        read_spef -corner $corner [file join $eco_dir stages frozen_updated.spef]
    }
    lappend rows [concat [list "repaired, placed"] [timing_figures]]

    save_record frozen $frozen
    save_record replaced $replaced
    save_record replacements $replacements
    save_record banned_before $banned_before
    save_record rewired $rewired
    save_record rows $rows
    write_db $placed_db
}

# ============================================================================
# Stage route: detailed routes, antennas and fill
# ============================================================================

# A routed block can stop with a pin that has no access point (DRT-1231),
# on nets that the edit did not touch. Those nets lose their wires too and
# the route is run again.
proc route_nets {report} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        if {![catch {detailed_route -output_drc $report -verbose 1} message]} {
            return
        }
        if {![string match "*DRT-1231*" $message] && ![string match "*access point*" $message]} {
            error $message
        }
        set taken 0
        foreach word [regsub -all {[][(){}:,;'\"]} $message " "] {
            set net [$block findNet $word]
            if {$net eq "NULL"} {
                set inst [$block findInst [lindex [split $word "/"] 0]]
                if {$inst eq "NULL"} {
                    continue
                }
                foreach iterm [$inst getITerms] {
                    set pin_net [$iterm getNet]
                    if {$pin_net ne "NULL" && ![$pin_net isSpecial]} {
                        incr taken [destroy_wire $pin_net]
                    }
                }
                continue
            }
            incr taken [destroy_wire $net]
        }
        utl::warn FLW 874 "Route attempt $attempt stopped on pin access; wires of $taken nets taken up."
        if {$taken == 0} {
            error $message
        }
    }
    error "Detailed routing did not finish after four attempts."
}

if {$stage eq "route"} {
    set drc_report [file join $eco_dir route_drc.rpt]
    route_nets $drc_report

    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        route_nets $drc_report
        incr antenna_rounds
    }
    check_antennas -report_file [file join $eco_dir antennas.rpt]

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    write_db $routed_db
}

# ============================================================================
# Stage final: extraction, report and results
# ============================================================================

if {$stage eq "final"} {
    foreach name {frozen replaced replacements banned_before rewired rows} {
        load_record $name
    }

    set spef [file join $eco_dir oatmeal_stb.spef]
    extract [file join $kit rcx_patterns.rules] $spef
    lappend rows [concat [list "ECO, routed and extracted"] [timing_figures]]

    set drc_count 0
    set drc [open [file join $eco_dir route_drc.rpt]]
    set drc_count [regexp -all {violation type} [read $drc]]
    close $drc

    set changed [changes $frozen $replaced]
    set banned_after [banned_count]
    set instances [dict size $frozen]
    set beyond 0
    foreach kind {resized added moved removed} {
        incr beyond [llength [dict get $changed $kind]]
    }
    set beyond_pct [expr {100.0 * $beyond / $instances}]

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    set report [open [file join $eco_dir eco.rpt] w]
    puts $report "Kit-update ECO on [file tail $::env(LAYOUT_FILE)]"
    puts $report "Slack and TNS in ps. Every row is extracted from detailed routes, but"
    puts $report "\"repaired, placed\", whose changed nets are estimated from global routes."
    puts $report ""
    puts $report [format "%-28s %8s %9s %6s %8s %9s %6s %8s %9s %6s %8s %9s %6s" \
                      stage "setup SS" "TNS" fail "hold SS" "TNS" fail \
                      "setup FF" "TNS" fail "hold FF" "TNS" fail]
    foreach row $rows {
        set values [lassign $row label]
        puts $report [format "%-28s %8.1f %9.1f %6d %8.1f %9.1f %6d %8.1f %9.1f %6d %8.1f %9.1f %6d" \
                          $label {*}$values]
    }
    puts $report ""

    puts $report [format "%-48s %10d" "banned instances before" $banned_before]
    puts $report [format "%-48s %10d" "banned instances after" $banned_after]
    puts $report [format "%-48s %10d" "instances replaced" [dict size $replaced]]
    dict for {change count} $replacements {
        puts $report [format "  %-46s %10d" $change $count]
    }
    puts $report [format "%-48s %10d" "  of these resized again by the repair" \
                      [expr {[dict size $replaced] - [llength [dict get $changed replaced]]}]]
    foreach kind {resized added moved removed} {
        puts $report [format "%-48s %10d" "instances $kind" [llength [dict get $changed $kind]]]
    }
    puts $report [format "%-48s %10d" "instances in the frozen netlist" $instances]
    puts $report [format "%-48s %10d" "changed beyond the replacements" $beyond]
    puts $report [format "%-48s %9.2f%%" "share changed beyond the replacements" $beyond_pct]
    puts $report [format "%-48s %9.2f%%" "bar on that share" 8.0]
    puts $report [format "%-48s %10d" "nets routed again" [llength $rewired]]
    puts $report [format "%-48s %10d" "router violations after the last route" $drc_count]
    puts $report ""

    foreach kind {resized added moved removed} {
        foreach name [lsort [dict get $changed $kind]] {
            puts $report "$kind $name"
        }
    }
    close $report

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------

    write_db [file join $eco_dir oatmeal_stb.odb]

    # Routing obstructions are left out of the DEF, as the flow's own final
    # DEF does
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    write_def [file join $eco_dir oatmeal_stb.def]

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[is_physical $master]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical [file join $eco_dir oatmeal_stb.v]

    if {$banned_after > 0} {
        utl::error FLW 875 "$banned_after banned instances are left."
    }
    if {$beyond_pct > 8.0} {
        utl::error FLW 876 [format "%.2f%% of instances changed beyond the replacements." $beyond_pct]
    }
}
