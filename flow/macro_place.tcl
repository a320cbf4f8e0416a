# ============================================================================
# macro_place.tcl    Register-file macros in mirrored pairs on two rows
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

set halo    [expr {double($::env(MACRO_HALO))}]
set channel [expr {double($::env(MACRO_CHANNEL))}]
set mouth   4.0

# place_macro puts the pins on tracks by moving the macro up or right, so a
# macro pushed past the core edge is placed again a little further in.
proc place_inside {inst x y orientation} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        set over_x [expr {max(0, [$box xMax] - [$core xMax]) / double($dbu)}]
        set over_y [expr {max(0, [$box yMax] - [$core yMax]) / double($dbu)}]
        if {$over_x == 0 && $over_y == 0} {
            return
        }
        if {$over_x > 0} {
            set x [expr {$x - $over_x - 0.1}]
        }
        if {$over_y > 0} {
            set y [expr {$y - $over_y - 0.1}]
        }
    }
    utl::error FLW 824 "Macro [$inst getName] does not fit inside the core."
}

# Macros by the path of their wrapper
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        dict set macros [string map {.u_macro ""} [$inst getName]] $inst
    }
}

# ----------------------------------------------------------------------------
# Rows, west to east, one pattern a pair
# ----------------------------------------------------------------------------

# North: the forwarding copies, port 0 in the west half and port 1 in the
# east. South: the drain copies of both threads, the combining data and the
# crossing FIFO beside the L2 pins.
set north_pairs {
    u_forward0.u_ram_thread0_* u_forward0.u_ram_thread1_*
    u_forward1.u_ram_thread0_* u_forward1.u_ram_thread1_*
}
set south_pairs {
    u_queue0.u_drain_ram_* u_queue1.u_drain_ram_*
    u_combine.u_ram_*      u_fifo.u_ram_*
}

set sample       [lindex [dict values $macros] 0]
set macro_width  [expr {[[$sample getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$sample getMaster] getHeight] / double($dbu)}]
set pair_width   [expr {2.0 * $macro_width + $channel}]
set pair_pitch   [expr {($core_right - $core_left - $pair_width) / 3.0}]

set placed 0
foreach {row pairs} [list north $north_pairs south $south_pairs] {
    if {$row eq "north"} {
        set y [expr {$core_top - $macro_height}]
    } else {
        set y $core_bottom
    }

    set index 0
    foreach pattern $pairs {
        set names [lsort -dictionary [dict keys $macros $pattern]]
        if {[llength $names] != 2} {
            utl::error FLW 821 "Macro pair $pattern matches [llength $names] macros."
        }
        lassign $names west_name east_name

        # The pins are on the left edge, so the west macro is mirrored and
        # both pin edges face the channel.
        set x [expr {$core_left + $index * $pair_pitch}]
        set west [dict get $macros $west_name]
        set east [dict get $macros $east_name]
        place_inside $west $x $y MY
        place_inside $east [expr {$x + $macro_width + $channel}] $y R0

        foreach inst [list $west $east] {
            $inst setPlacementStatus FIRM
            set halo_dbu [expr {round($halo * $dbu)}]
            odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
            incr placed
        }

        # Soft blockage over the channel and its mouth, so that global
        # placement leaves the pin side to taps, buffers and pin wiring.
        set west_box      [$west getBBox]
        set channel_left  [expr {[$west_box xMax] / double($dbu) + $halo}]
        set channel_right [expr {[[$east getBBox] xMin] / double($dbu) - $halo}]
        if {$row eq "north"} {
            set channel_bottom [expr {[$west_box yMin] / double($dbu) - $mouth}]
            set channel_top    $core_top
        } else {
            set channel_bottom $core_bottom
            set channel_top    [expr {[$west_box yMax] / double($dbu) + $mouth}]
        }
        set blockage [odb::dbBlockage_create $block \
            [expr {round($channel_left * $dbu)}] [expr {round($channel_bottom * $dbu)}] \
            [expr {round($channel_right * $dbu)}] [expr {round($channel_top * $dbu)}]]
        $blockage setSoft

        incr index
    }
}

if {$placed != [dict size $macros]} {
    utl::error FLW 822 "Placed $placed of [dict size $macros] macros."
}
utl::info FLW 823 "Placed $placed macros in [expr {$placed / 2}] mirrored pairs."
