# ============================================================================
# spare_cells.tcl    Spare-cell groups on a grid over the core
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set vt $::env(SPARE_VT)

# Kinds of a group, in their order along the row
set kinds [list \
    inv0  INVx2_ASAP7_75t_$vt   inv1  INVx2_ASAP7_75t_$vt \
    buf0  BUFx2_ASAP7_75t_$vt   buf1  BUFx2_ASAP7_75t_$vt \
    nand0 NAND2x1_ASAP7_75t_$vt nand1 NAND2x1_ASAP7_75t_$vt \
    nor0  NOR2x1_ASAP7_75t_$vt  nor1  NOR2x1_ASAP7_75t_$vt \
    aoi   AOI22x1_ASAP7_75t_$vt oai   OAI22x1_ASAP7_75t_$vt \
    xor   XOR2x1_ASAP7_75t_$vt  flop  SDFHx1_ASAP7_75t_$vt \
    tie   TIELOx1_ASAP7_75t_$vt]

set group_width 0
dict for {kind name} $kinds {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 901 "Spare master $name is not in the libraries."
    }
    dict set masters $kind $master
    incr group_width [$master getWidth]
}
set row_height [[dict get $masters tie] getHeight]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

proc microns {value} {
    return [format %.4f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc box_line {kind box} {
    return "$kind [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# The rows are cut around the macros and their halos already; the macro
# boxes keep a group's ends clear of the halo too
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set layout_file $::env(REPORTS_DIR)/spare_layout.txt
set layout [open $layout_file w]
puts $layout [box_line core [$block getCoreArea]]
foreach row [$block getRows] {
    puts $layout [box_line row [$row getBBox]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        puts $layout "macro [microns [expr {[$box xMin] - $halo}]] [microns [expr {[$box yMin] - $halo}]]\
            [microns [expr {[$box xMax] + $halo}]] [microns [expr {[$box yMax] + $halo}]]"
    }
}
close $layout

set points_file $::env(REPORTS_DIR)/spare_points.txt
if {[catch {exec python3 $::env(SPARE_GRID_SCRIPT) --layout $layout_file \
        --bar $::env(SPARE_DISTANCE) --margin $::env(SPARE_MARGIN) \
        --width [microns $group_width] --height [microns $row_height] \
        --report $::env(REPORTS_DIR)/spare_grid.txt --points $points_file} message]} {
    utl::error FLW 902 "Spare grid failed: $message"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set clock_net  [[$block findBTerm clk_core] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set shift_tie  [$block findNet scan_tie_low]
if {$clock_net eq "NULL" || $enable_net eq "NULL" || $shift_tie eq "NULL"} {
    utl::error FLW 903 "Spare flops need the nets of clk_core, scan_en and scan_tie_low."
}
$shift_tie setDoNotTouch 0

# Rows are cut around the macros, so several share a height
proc row_at {block x y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            return $row
        }
    }
    utl::error FLW 904 "No row at ([microns $x], [microns $y])."
}

# Fixed cells (taps, macros) by row, which a group must not overlap
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend fixed [$inst getBBox]
    }
}

proc free_span {row left right} {
    upvar fixed fixed
    set box [$row getBBox]
    if {$left < [$box xMin] || $right > [$box xMax]} {
        return 0
    }
    foreach other $fixed {
        if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] \
                && [$other xMin] < $right && [$other xMax] > $left} {
            return 0
        }
    }
    return 1
}

# Each group is set on whole sites of one row, clear of fixed cells, and
# fixed there: unconnected cells have no pull of their own, so the detailed
# placer's later passes would otherwise carry them off by tens of microns
set points [open $points_file]
set groups 0
while {[gets $points line] >= 0} {
    lassign $line index x y
    set prefix [format spare_g%02d $index]
    set row [row_at $block [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set start [expr {round($x * $dbu) - $group_width / 2}]
    set start [expr {$origin + (($start - $origin) / $site_width) * $site_width}]
    set left ""
    for {set step 0} {$step < 400} {incr step} {
        set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
        if {[free_span $row [expr {$start + $offset}] [expr {$start + $offset + $group_width}]]} {
            set left [expr {$start + $offset}]
            break
        }
    }
    if {$left eq ""} {
        utl::error FLW 906 "No free span of row for spare group $index."
    }
    set bottom [[$row getBBox] yMin]

    set tie_net [odb::dbNet_create $block ${prefix}_low]
    dict for {kind master} $masters {
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        incr left [$master getWidth]

        switch -- $kind {
            tie {
                [$inst findITerm L] connect $tie_net
                $inst setDoNotTouch 1
            }
            flop {
                # The tree builder must take the spare flop, so it stays
                # free of dont_touch; it joins a chain at the stitch
                [$inst findITerm D] connect $tie_net
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect $enable_net
                [$inst findITerm SI] connect $shift_tie
            }
            default {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
                $inst setDoNotTouch 1
            }
        }
    }
    $tie_net setDoNotTouch 1
    incr groups
}
close $points
$shift_tie setDoNotTouch 1

utl::info FLW 905 "Spare cells: $groups groups of [dict size $masters] cells,\
    [microns $group_width] um of row each."
