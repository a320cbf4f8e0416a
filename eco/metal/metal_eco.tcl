# ============================================================================
# metal_eco.tcl    Metal-only ECO on the spare cells of the 2.1 base
# ============================================================================

set metal_dir $::env(METAL_DIR)
set stage     $::env(METAL_STAGE)
set stages    [file join $metal_dir stages]
file mkdir $stages

set edited_def  [file join $stages oatmeal_stb_edited.def]
set nets_file   [file join $stages changed_nets.txt]
set scratch_def [file join $stages oatmeal_stb_scratch.def]
set spliced_def [file join $stages oatmeal_stb_spliced.def]

# Layers that the change must leave as they are
set held_layers {M6 M7 M8 M9 V5 V6 V7 V8 V9}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc read_layout_def {def} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $def
}

# Layers of a net's routed wire
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set shapes [odb::new_dbWireShapeItr]
    set shape  [odb::new_dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL"} {
                    dict set layers [$layer getName] 1
                }
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

if {$stage ni {edit route final}} {
    utl::error FLW 929 "Unknown metal ECO stage $stage."
}

# ----------------------------------------------------------------------------
# Edit: spare gates in front of each changed register
# ----------------------------------------------------------------------------

if {$stage eq "edit"} {
    read_db $::env(LAYOUT_FILE)
    set block [ord::get_db_block]

    # Free spares by group, and each group's centre
    set groups {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_g(\d+)_(\w+)$} [$inst getName] -> group kind]} {
            dict lappend groups $group $inst
        }
    }
    if {[dict size $groups] == 0} {
        utl::error FLW 920 "The base has no spare groups."
    }
    set free {}
    set centres {}
    dict for {group members} $groups {
        set xs {}
        set ys {}
        foreach inst $members {
            set box [$inst getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
            regexp {_([a-z]+)\d*$} [$inst getName] -> kind
            dict lappend free $group,$kind $inst
        }
        dict set centres $group [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                                      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    }

    # The nearest group with a free inverter and a free gate of the kind
    proc take_spares {x y kind} {
        upvar free free centres centres
        set best ""
        dict for {group centre} $centres {
            if {![dict exists $free $group,inv] || ![dict exists $free $group,$kind]} {
                continue
            }
            if {[llength [dict get $free $group,inv]] == 0 || [llength [dict get $free $group,$kind]] == 0} {
                continue
            }
            set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $group $distance]
            }
        }
        if {$best eq ""} {
            utl::error FLW 921 "No spare group has a free inverter and $kind."
        }
        set group [lindex $best 0]
        set inverter [lindex [dict get $free $group,inv] 0]
        set gate     [lindex [dict get $free $group,$kind] 0]
        dict set free $group,inv  [lrange [dict get $free $group,inv] 1 end]
        dict set free $group,$kind [lrange [dict get $free $group,$kind] 1 end]
        return [list $group [lindex $best 1] $inverter $gate]
    }

    # A spare input leaves its tie for a net of the design
    proc use_input {inst pin net} {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie eq "NULL" || ![string match spare_g*_low [$tie getName]]} {
            utl::error FLW 922 "[$inst getName]/$pin is not on its group's tie."
        }
        $tie setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        return [$tie getName]
    }

    proc use_output {inst net} {
        [$inst findITerm Y] connect $net
    }

    set reroute {}
    set taps    {}
    set report  [open [file join $metal_dir metal_eco.rpt] w]
    puts $report [format "%-34s %-9s %-7s %-22s %-22s %9s" register "reset" group inverter gate "distance"]

    set changes [open $::env(METAL_CHANGES)]
    while {[gets $changes line] >= 0} {
        lassign $line register data_name driver_name tap_pin tap_name tap_value old new
        set flop [$block findInst [escaped $register]]
        set data [$block findNet $data_name]
        set tap  [$block findNet $tap_name]
        if {$flop eq "NULL" || $data eq "NULL" || $tap eq "NULL"} {
            utl::error FLW 923 "$register, $data_name or $tap_name is not in the base."
        }
        if {[[$flop findITerm D] getNet] ne $data} {
            utl::error FLW 924 "$register/D is not on $data_name."
        }

        # The gate in front of D holds it at the old value while the tap is
        # at tap_value; the new D takes the other value then and D otherwise
        set kind [expr {$tap_value ? "nor" : "nand"}]
        lassign [centre [$flop getBBox]] x y
        lassign [take_spares $x $y $kind] group distance inverter gate
        foreach inst [list $inverter $gate] {
            $inst setDoNotTouch 0
        }

        set short [string map {. _ [ _ ] {} $ {}} [regsub {\$_DFF.*$} $register ""]]
        set middle [odb::dbNet_create $block metal_${short}_x]
        set next   [odb::dbNet_create $block metal_${short}_d]
        set data_pin [$flop findITerm D]
        $data_pin disconnect
        if {$old == $tap_value} {
            dict set reroute [use_input $inverter A $data] 1
            use_output $inverter $middle
            dict set reroute [use_input $gate A $middle] 1
            use_input $gate B $tap
            use_output $gate $next
        } else {
            dict set reroute [use_input $gate A $data] 1
            use_input $gate B $tap
            use_output $gate $middle
            dict set reroute [use_input $inverter A $middle] 1
            use_output $inverter $next
        }
        $data_pin connect $next
        dict set reroute [$data getName] 1
        dict set reroute [$middle getName] 1
        dict set reroute [$next getName] 1
        lappend taps [list $tap_name [$gate getName] B]

        puts $report [format "%-34s %-9s %-7s %-22s %-22s %6.1f um" $register "$old to $new" $group \
                          [$inverter getName] [$gate getName] [microns $distance]]
    }
    close $changes

    # Nets that are routed again lose their old wire, which must not reach
    # a held layer; a tapped net keeps its wire whole
    foreach name [dict keys $reroute] {
        set net [$block findNet $name]
        set layers [wire_layers $net]
        foreach layer $layers {
            if {$layer in $held_layers} {
                utl::error FLW 925 "Net $name to be routed again has wire on held layer $layer."
            }
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    set record [open $nets_file w]
    foreach name [dict keys $reroute] {
        puts $record "route $name"
    }
    foreach tap $taps {
        puts $record "tap $tap"
    }
    close $record

    puts $report "\nnets routed again: [lsort [dict keys $reroute]]"
    puts $report "tapped nets, wire kept: [lsort -unique [lmap tap $taps {lindex $tap 0}]]"
    close $report

    # Routing obstructions stay out of the DEF, as in the flow's own
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    write_def $edited_def
    utl::info FLW 926 "Metal ECO edit: [llength $taps] registers on spares, [dict size $reroute] nets to route."
}

# ----------------------------------------------------------------------------
# Route: a scratch session in which only the changed nets are routable
# ----------------------------------------------------------------------------

if {$stage eq "route"} {
    read_layout_def $edited_def
    set block [ord::get_db_block]

    set route {}
    set taps {}
    set handle [open $nets_file]
    while {[gets $handle line] >= 0} {
        switch [lindex $line 0] {
            route { dict set route [lindex $line 1] 1 }
            tap   { dict set taps [lindex $line 1] [lrange $line 2 3] }
        }
    }
    close $handle

    # Each held net becomes special, its wire shapes special wires; a tapped
    # net keeps its wire as special wires of its own and, here only, just
    # the new pin and its nearest old pin, so that the router draws only the
    # stub between them
    proc make_special_wire {net} {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            return 0
        }
        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::new_dbWireShapeItr]
        set shape  [odb::new_dbShape]
        set count 0
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr count
        }
        odb::dbWire_destroy $wire
        return $count
    }

    set held 0
    set shapes 0
    set loose {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $route $name]} {
            continue
        }
        incr shapes [make_special_wire $net]
        if {[dict exists $taps $name]} {
            lassign [dict get $taps $name] inst_name pin
            set new_pin [[$block findInst $inst_name] findITerm $pin]
            lassign [centre [[$new_pin getInst] getBBox]] x y
            set anchor ""
            foreach iterm [$net getITerms] {
                if {$iterm eq $new_pin} {
                    continue
                }
                lassign [centre [[$iterm getInst] getBBox]] ix iy
                set distance [expr {abs($ix - $x) + abs($iy - $y)}]
                if {$anchor eq "" || $distance < [lindex $anchor 1]} {
                    set anchor [list $iterm $distance]
                }
            }
            foreach iterm [$net getITerms] {
                if {$iterm ne $new_pin && $iterm ne [lindex $anchor 0]} {
                    dict set loose "iterm:[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $name
                    $iterm disconnect
                }
            }
            foreach bterm [$net getBTerms] {
                $bterm disconnect
            }
            utl::info FLW 927 "Tap $name: stub from $inst_name/$pin to\
                [[[lindex $anchor 0] getInst] getName]/[[[lindex $anchor 0] getMTerm] getName]."
        } else {
            $net setSpecial
            incr held
        }
    }
    utl::info FLW 928 "Scratch session: $held nets held as special wires, $shapes shapes,\
        [dict size $route] nets and [dict size $taps] stubs to route."

    set_routing_layers -signal M2-M5
    global_route -verbose
    detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
        -output_drc [file join $stages scratch_drc.rpt] -verbose 1
    write_def $scratch_def

    # The only violations allowed here are those of a tapped net's kept
    # wire on its own pins, which this session alone leaves unconnected: a
    # short with such a pin, and the min-area mark at the same place
    set handle [open [file join $stages scratch_drc.rpt]]
    set violations [regexp -all -inline {srcs:[^\n]*\n\s*bbox = [^\n]*} [read $handle]]
    close $handle
    set places {}
    set others {}
    foreach violation $violations {
        regexp {srcs:([^\n]*)\n\s*bbox = ([^\n]*)} $violation -> sources place
        set nets [lsearch -all -inline $sources net:*]
        set iterms [lsearch -all -inline $sources iterm:*]
        set own [expr {[llength $nets] == 1 && [dict exists $taps [string range [lindex $nets 0] 4 end]]}]
        foreach iterm $iterms {
            if {![dict exists $loose $iterm] || "net:[dict get $loose $iterm]" ne [lindex $nets 0]} {
                set own 0
            }
        }
        if {$own && [llength $iterms] > 0} {
            dict set places $place 1
        } else {
            lappend others [list $sources $place]
        }
    }
    foreach other $others {
        lassign $other sources place
        if {![dict exists $places $place]} {
            utl::error FLW 930 "Scratch routing left a violation beyond the tapped nets: $sources at $place"
        }
    }
    set own [llength $violations]
    utl::info FLW 932 "Scratch routing: $own violations, each a tapped net's wire on its own loose pin."
}

# ----------------------------------------------------------------------------
# Final: the spliced layout, its netlist and database
# ----------------------------------------------------------------------------

if {$stage eq "final"} {
    read_layout_def $spliced_def
    write_db      [file join $metal_dir oatmeal_stb.odb]

    # Taps and fill have supply pins alone and stay out of the netlist
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {$signals == 0} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical [file join $metal_dir oatmeal_stb.v]
    file copy -force $spliced_def [file join $metal_dir oatmeal_stb.def]

    # Parasitics on the updated kit's rules, for the hand-off views
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $::env(KIT_DIR) rcx_patterns.rules]
    write_spef [file join $metal_dir oatmeal_stb.spef]
}
