# ============================================================================
# flush_eco.tcl    Combine-flush functional ECO on the release database
# ============================================================================

set kit     $::env(KIT_DIR)
set eco_dir $::env(FLUSH_DIR)
set stage   $::env(FLUSH_STAGE)

set edited_db [file join $eco_dir stages oatmeal_stb_edited.odb]
set routed_db [file join $eco_dir stages oatmeal_stb_routed.odb]
file mkdir [file join $eco_dir stages]

# ----------------------------------------------------------------------------
# Updated libraries, constraints and wire values
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
    foreach file $files {
        read_liberty -corner $corner [file join $kit lib [file tail $file]]
    }
}

switch $stage {
    edit    { read_db $::env(LAYOUT_FILE) }
    route   { read_db $edited_db }
    final   { read_db $routed_db }
    default { utl::error FLW 890 "Unknown flush ECO stage $stage." }
}
set block [ord::get_db_block]
set db    [ord::get_db]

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

proc instance_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_physical [$inst getMaster]]} {
            dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
        }
    }
    return $states
}

# Instances resized, added, moved or removed against the release, with the
# cells of the new logic counted apart
proc changes {reference new_logic} {
    set result {new {} resized {} added {} moved {} removed {}}
    set states [instance_states]
    dict for {name state} $states {
        if {[dict exists $new_logic $name]} {
            dict lappend result new $name
            continue
        }
        if {![dict exists $reference $name]} {
            dict lappend result added $name
            continue
        }
        lassign [dict get $reference $name] master origin orient
        lassign $state new_master new_origin new_orient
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

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Net at an output pin of a database instance, made if the pin is open
proc output_net {inst_name pin} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 891 "Register $inst_name of the patch is not in the database."
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "flush_eco_[$inst getId]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The new cones read a database register through a buffer of their own
# next to it. The register's routed net then gains one short branch, and
# the long wires are new nets that the repair sees from global routes.
proc tap_net {inst_name pin} {
    if {[dict exists $::taps "$inst_name $pin"]} {
        return [dict get $::taps "$inst_name $pin"]
    }
    set block [ord::get_db_block]
    set net [output_net $inst_name $pin]
    set index [dict size $::taps]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "flush_eco_tap_$index"]
    set tapped [odb::dbNet_create $block "flush_eco_tap_${index}_out"]
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tapped
    dict set ::new_logic [$tap getName] 1
    dict set ::anchors [$tap getName] [pin_center [[$block findInst $inst_name] findITerm $pin]]
    dict set ::taps "$inst_name $pin" $tapped
    return $tapped
}

# New and changed cells are legalized with every other cell locked
proc legalize {free} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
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
}

# Loads of a register output that carry function. A scan input, and a
# buffer or inverter whose loads are scan inputs alone, stay on the
# register, so that the shift path keeps its value.
proc scan_only {iterm} {
    set mterm [$iterm getMTerm]
    if {[$mterm getName] eq "SI"} {
        return 1
    }
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
        return 0
    }
    foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal]} {
            continue
        }
        set net [$output getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach load [$net getITerms] {
            if {$load ne $output && ![scan_only $load]} {
                return 0
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
    }
    return 1
}

# ============================================================================
# Stage edit: new logic, scan, clock, placement and repair
# ============================================================================

if {$stage eq "edit"} {
    remove_fillers
    set release [instance_states]
    set release_nets [net_pins]
    set release_unwired [unwired_nets]
    set rows {}

    extract [file join $kit rcx_patterns.rules] [file join $eco_dir stages release.spef]
    lappend rows [concat [list "release 1.0"] [timing_figures]]

    global_route -start_incremental

    # ------------------------------------------------------------------------
    # Cones of the new registers from the patched netlist
    # ------------------------------------------------------------------------

    # Buffers of the cones are left out: the repair below buffers the new
    # nets against the routed database. Banned cells take an allowed cell of
    # the same function.
    set cells  {}
    set driven [dict create]
    set through [dict create]
    set stream [open $::env(FLUSH_CONES)]
    foreach line [split [string trim [read $stream]] "\n"] {
        switch [lindex $line 0] {
            cell {
                lassign $line kind name master register pins
                if {[string match BUF* $master] && !$register} {
                    dict set through [dict get $pins Y] [dict get $pins A]
                } else {
                    lappend cells [list $name $master $register $pins]
                }
            }
            net {
                dict set driven [lindex $line 1] [lrange $line 2 end]
            }
        }
    }
    close $stream

    proc source_net {name} {
        while {[dict exists $::through $name]} {
            set name [dict get $::through $name]
        }
        return $name
    }

    set nets [dict create]
    proc patch_net {name} {
        set name [source_net $name]
        if {[dict exists $::nets $name]} {
            return [dict get $::nets $name]
        }
        # Outputs that no cone reads, such as the flush flag, are new nets too
        set driver {new}
        if {[dict exists $::driven $name]} {
            set driver [dict get $::driven $name]
        }
        if {[lindex $driver 0] eq "database"} {
            set net [tap_net [lindex $driver 1] [lindex $driver 2]]
        } else {
            set net [odb::dbNet_create [ord::get_db_block] "flush_eco_net_[string trim $name _]"]
        }
        dict set ::nets $name $net
        return $net
    }

    proc allowed_master {name} {
        if {![dict exists $::banned $name]} {
            return $name
        }
        set choice ""
        set choice_area 1e30
        foreach cell [sta::find_equiv_cells [lindex [get_lib_cells */$name] 0]] {
            set cell_name [get_name $cell]
            if {[dict exists $::banned $cell_name] || [get_property $cell dont_use]} {
                continue
            }
            if {[get_property $cell area] < $choice_area} {
                set choice $cell_name
                set choice_area [get_property $cell area]
            }
        }
        if {$choice eq ""} {
            utl::error FLW 892 "No allowed cell stands in for $name."
        }
        return $choice
    }

    set new_logic [dict create]
    set taps      [dict create]
    set anchors   [dict create]
    set registers {}
    foreach cell $cells {
        lassign $cell name master register pins
        if {$register} {
            set master [string map {DFFHQNx1 SDFHx1} $master]
            set inst_name $name
        } else {
            set master [allowed_master $master]
            set inst_name "flush_eco_[string trim $name _]"
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
        if {$inst eq "NULL"} {
            utl::error FLW 893 "Cannot make $inst_name of $master."
        }
        dict set new_logic $inst_name 1
        dict for {pin net_name} $pins {
            if {$net_name ne "clock"} {
                [$inst findITerm $pin] connect [patch_net $net_name]
            }
        }
        if {$register} {
            lappend registers $inst
        }
    }
    set flush_net [[[$block findInst {u_combine.flush_q$_DFF_P_}] findITerm QN] getNet]

    # ------------------------------------------------------------------------
    # Joins to the existing logic
    # ------------------------------------------------------------------------

    # Close condition: the timeout flag of each line is read as the OR of
    # the flag and the flush flag. The flops give QN, so the gate is an AND
    # of the inverted values, before every functional load. It stands at
    # the flag's register, so that the routed loads keep their wires' length.
    set and_master [$db findMaster AND2x2_ASAP7_75t_R]
    for {set line 0} {$line < 16} {incr line} {
        set flag_net [output_net "u_combine.expired_q\\\[$line\\\]\$_DFF_P_" QN]
        set gate [odb::dbInst_create $block $and_master "flush_eco_expired_$line"]
        set joined [odb::dbNet_create $block "flush_eco_expired_${line}_out"]
        dict set new_logic [$gate getName] 1
        set loads {}
        foreach iterm [$flag_net getITerms] {
            if {![$iterm isOutputSignal] && ![scan_only $iterm]} {
                lappend loads $iterm
            }
        }
        dict set anchors [$gate getName] [pin_center [[$block findInst "u_combine.expired_q\\\[$line\\\]\$_DFF_P_"] findITerm QN]]
        [$gate findITerm A] connect $flag_net
        [$gate findITerm B] connect $flush_net
        [$gate findITerm Y] connect $joined
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $joined
        }
    }

    # Commit ready: held low by the decoded request and by the thread's
    # outstanding flush, at the ready register's D pin
    set or_master  [$db findMaster OR4x1_ASAP7_75t_R]
    set and3_master [$db findMaster AND3x1_ASAP7_75t_R]
    foreach thread {0 1} {
        set ready [$block findInst "u_commit$thread.ready_q\$_DFF_PP0_"]
        set d_pin [$ready findITerm D]
        set ready_net [$d_pin getNet]
        set hold [odb::dbInst_create $block $or_master "flush_eco_ready_request_$thread"]
        set gate [odb::dbInst_create $block $and3_master "flush_eco_ready_$thread"]
        dict set new_logic [$hold getName] 1
        dict set new_logic [$gate getName] 1
        set request_net [odb::dbNet_create $block "flush_eco_ready_request_${thread}_out"]
        set gated_net   [odb::dbNet_create $block "flush_eco_ready_${thread}_out"]
        foreach {pin register} [list A valid_q B ready_sampled_q C config_q D "mask_q\\\[2\\\]"] {
            [$hold findITerm $pin] connect [output_net "u_commit$thread.$register\$_DFF_P_" QN]
        }
        [$hold findITerm Y] connect $request_net
        set busy [$block findInst "u_write_out.g_flush\\\[$thread\\\].busy_q\$_DFFE_PP_"]
        dict set anchors [$gate getName] [pin_center $d_pin]
        $d_pin disconnect
        [$gate findITerm A] connect $ready_net
        [$gate findITerm B] connect $request_net
        [$gate findITerm C] connect [[$busy findITerm QN] getNet]
        [$gate findITerm Y] connect $gated_net
        $d_pin connect $gated_net
    }

    # ------------------------------------------------------------------------
    # First places
    # ------------------------------------------------------------------------

    # Each new cell starts at the mean of the pins it joins, found by a few
    # rounds of averaging, so that it lies next to the logic it serves. A
    # tap buffer stays at its register.
    set places [dict create]
    foreach name [dict keys $new_logic] {
        dict set places $name {}
    }
    set places [dict merge $places $anchors]
    for {set round 0} {$round < 30} {incr round} {
        dict for {name place} $places {
            if {[dict exists $anchors $name]} {
                continue
            }
            set inst [$block findInst $name]
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_name [[$other getInst] getName]
                    if {$other_name eq $name} {
                        continue
                    }
                    if {[dict exists $places $other_name]} {
                        set other_place [dict get $places $other_name]
                        if {$other_place eq ""} {
                            continue
                        }
                    } else {
                        set other_place [pin_center $other]
                    }
                    incr sum_x [lindex $other_place 0]
                    incr sum_y [lindex $other_place 1]
                    incr count
                }
            }
            if {$count > 0} {
                dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
        }
    }
    dict for {name place} $places {
        if {$place eq ""} {
            utl::error FLW 894 "New cell $name joins nothing placed."
        }
        set inst [$block findInst $name]
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }

    # ------------------------------------------------------------------------
    # Clock, scan enable and chains of the new registers
    # ------------------------------------------------------------------------

    # Existing core scan flops with their clock leaf, enable and place
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_logic [$inst getName]]} {
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL" || ![string match clknet_leaf_*clk_core* [$clock_net getName]]} {
            continue
        }
        lappend scan_flops [list $inst [pin_center [$inst findITerm CLK]]]
    }

    # A new register takes the clock leaf and scan enable of the nearest
    # register on the core tree, and enters that register's chain just in
    # front of it
    set inserted [dict create]
    foreach register $registers {
        set place [pin_center [$register findITerm CLK]]
        set nearest ""
        set nearest_distance 1e30
        foreach entry $scan_flops {
            set gap [distance $place [lindex $entry 1]]
            if {$gap < $nearest_distance} {
                set nearest [lindex $entry 0]
                set nearest_distance $gap
            }
        }
        [$register findITerm CLK] connect [[$nearest findITerm CLK] getNet]
        [$register findITerm SE] connect [[$nearest findITerm SE] getNet]
        dict lappend inserted [$nearest getName] $register
    }
    dict for {name news} $inserted {
        set successor [$block findInst $name]
        set si_pin [$successor findITerm SI]
        set chain_net [$si_pin getNet]
        $si_pin disconnect
        foreach register $news {
            [$register findITerm SI] connect $chain_net
            set chain_net [[$register findITerm QN] getNet]
        }
        $si_pin connect $chain_net
    }
    save_record inserted [dict map {name news} $inserted {
        lmap register $news {$register getName}
    }]

    # ------------------------------------------------------------------------
    # Legalization and global routes
    # ------------------------------------------------------------------------

    # Nets whose pins changed lose their wires, and the session's global
    # routes give their parasitics. Unchanged nets keep the release's
    # extraction.
    proc route_changes {} {
        set block [ord::get_db_block]
        dict for {name members} [net_pins] {
            if {[dict exists $::release_nets $name] && [dict get $::release_nets $name] eq $members} {
                continue
            }
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                destroy_wire $net
            }
        }
        global_route -end_incremental
        estimate_parasitics -global_routing
        foreach corner {slow fast} {
            read_spef -corner $corner [file join $::eco_dir stages release.spef]
        }
    }

    legalize $new_logic
    route_changes
    lappend rows [concat [list "new logic, routed globally"] [timing_figures]]

    # ------------------------------------------------------------------------
    # Repair
    # ------------------------------------------------------------------------

    # Two rounds, each against the global routes of the last. Cones are
    # never rebuilt and registers never copied. Hold is padded only where
    # it misses the margin.
    set setup_margin $::env(FLUSH_SETUP_MARGIN)
    set hold_margin  $::env(FLUSH_HOLD_MARGIN)
    foreach round {1 2} {
        global_route -start_incremental
        repair_design -slew_margin $::env(FLUSH_SLEW_MARGIN) -cap_margin $::env(FLUSH_CAP_MARGIN)
        if {[worst_slack max] < $setup_margin} {
            eco_repair_setup $setup_margin
        }
        if {[worst_slack min] < $hold_margin} {
            eco_repair_hold $hold_margin
        }
        set free $new_logic
        dict for {kind names} [changes $release $new_logic] {
            foreach name $names {
                dict set free $name 1
            }
        }
        legalize $free
        route_changes
        lappend rows [concat [list "repair round $round, routed globally"] [timing_figures]]
    }

    set rewired {}
    foreach name [unwired_nets] {
        if {$name ni $release_unwired} {
            lappend rewired $name
        }
    }
    utl::info FLW 895 "[llength $rewired] nets are left for detailed routing."

    save_record release $release
    save_record new_logic $new_logic
    save_record rewired $rewired
    save_record rows $rows
    write_db $edited_db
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
        utl::warn FLW 896 "Route attempt $attempt stopped on pin access; wires of $taken nets taken up."
        if {$taken == 0} {
            error $message
        }
    }
    error "Detailed routing did not finish after four attempts."
}

if {$stage eq "route"} {
    foreach name {release new_logic rows} {
        load_record $name
    }
    set drc_report [file join $eco_dir route_drc.rpt]
    route_nets $drc_report

    # Global routes foretell the new wires less well than extraction, so
    # the repair is run again on the extracted routes, and what it changes
    # is routed again
    set setup_margin $::env(FLUSH_SETUP_MARGIN)
    set hold_margin  $::env(FLUSH_HOLD_MARGIN)
    foreach round {1 2} {
        extract [file join $kit rcx_patterns.rules] [file join $eco_dir stages routed_$round.spef]
        lappend rows [concat [list "routed, round $round"] [timing_figures]]
        if {[worst_slack max] >= $setup_margin && [worst_slack min] >= $hold_margin} {
            break
        }
        set before [net_pins]
        global_route -start_incremental
        if {[worst_slack max] < $setup_margin} {
            eco_repair_setup $setup_margin
        }
        if {[worst_slack min] < $hold_margin} {
            eco_repair_hold $hold_margin
        }
        set free $new_logic
        dict for {kind names} [changes $release $new_logic] {
            foreach name $names {
                dict set free $name 1
            }
        }
        legalize $free
        dict for {name members} [net_pins] {
            if {[dict exists $before $name] && [dict get $before $name] eq $members} {
                continue
            }
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                destroy_wire $net
            }
        }
        global_route -end_incremental
        route_nets $drc_report
    }
    save_record rows $rows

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
    foreach name {release new_logic rewired rows inserted} {
        load_record $name
    }

    set spef [file join $eco_dir oatmeal_stb.spef]
    extract [file join $kit rcx_patterns.rules] $spef
    lappend rows [concat [list "flush ECO, routed"] [timing_figures]]

    set drc [open [file join $eco_dir route_drc.rpt]]
    set drc_count [regexp -all {violation type} [read $drc]]
    close $drc

    set changed [changes $release $new_logic]
    set banned_after [banned_count]
    set instances [dict size $release]
    set beyond 0
    foreach kind {resized added moved removed} {
        incr beyond [llength [dict get $changed $kind]]
    }
    set beyond_pct [expr {100.0 * $beyond / $instances}]

    set kinds [dict create]
    foreach name [dict get $changed new] {
        dict incr kinds [[[$block findInst $name] getMaster] getName]
    }

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    set report [open [file join $eco_dir flush_eco.rpt] w]
    puts $report "Combine-flush ECO on [file tail $::env(LAYOUT_FILE)]"
    puts $report "Slack and TNS in ps. The rows \"routed globally\" estimate the changed nets from"
    puts $report "global routes and take the release's extraction for the others."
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

    puts $report [format "%-48s %10d" "cells of the new logic" [llength [dict get $changed new]]]
    foreach master [lsort [dict keys $kinds]] {
        puts $report [format "  %-46s %10d" $master [dict get $kinds $master]]
    }
    foreach kind {resized added moved removed} {
        puts $report [format "%-48s %10d" "instances $kind" [llength [dict get $changed $kind]]]
    }
    puts $report [format "%-48s %10d" "instances in the release netlist" $instances]
    puts $report [format "%-48s %10d" "changed beyond the new logic" $beyond]
    puts $report [format "%-48s %9.2f%%" "share changed beyond the new logic" $beyond_pct]
    puts $report [format "%-48s %9.2f%%" "bar on that share" 2.0]
    puts $report [format "%-48s %10d" "banned instances" $banned_after]
    puts $report [format "%-48s %10d" "nets routed again" [llength $rewired]]
    puts $report [format "%-48s %10d" "router violations after the last route" $drc_count]
    puts $report ""
    dict for {successor news} $inserted {
        puts $report "chain $successor <- [join $news { <- }]"
    }
    foreach kind {new resized added moved removed} {
        foreach name [lsort [dict get $changed $kind]] {
            puts $report "$kind $name"
        }
    }
    close $report

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------

    write_db [file join $eco_dir oatmeal_stb.odb]
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    write_def [file join $eco_dir oatmeal_stb.def]

    set physical {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            if {[is_physical $master]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical [file join $eco_dir oatmeal_stb.v]

    if {$banned_after > 0} {
        utl::error FLW 897 "$banned_after banned instances are left."
    }
    if {$beyond_pct > 2.0} {
        utl::error FLW 898 [format "%.2f%% of instances changed beyond the new logic." $beyond_pct]
    }
}
