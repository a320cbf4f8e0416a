# ============================================================================
# die_size.tcl    Die and core outline from the synthesized area
# ============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set db      [ord::get_db]

set utilization [expr {double($::env(FLOORPLAN_UTILIZATION))}]
set aspect      [expr {double($::env(FLOORPLAN_ASPECT))}]
set margin      [expr {double($::env(FLOORPLAN_MARGIN))}]
set growth      [expr {double($::env(FLOORPLAN_GROWTH))}]
set channel     [expr {double($::env(MACRO_CHANNEL))}]

# ----------------------------------------------------------------------------
# Areas of the netlist
# ----------------------------------------------------------------------------

set cell_count  0
set flop_count  0
set cell_area   0.0
set macro_count 0
set macro_area  0.0
set scan_area   0.0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        incr macro_count
        set macro_area  [expr {$macro_area + $area}]
        set macro_width  [expr {[$master getWidth] / double($dbu)}]
        set macro_height [expr {[$master getHeight] / double($dbu)}]
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]

    # Every plain flop is counted as a scan flop, a few synchronizer
    # flops too many.
    set name [$master getName]
    if {[string match DFFHQNx1_* $name]} {
        incr flop_count
        set scan [$db findMaster [string map {DFFHQNx1 SDFHx1} $name]]
        set scan_area [expr {$scan_area + [$scan getWidth] * [$scan getHeight] / double($dbu * $dbu) - $area}]
    }
}

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------

foreach lib [$db getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set row_height  [expr {[$site getHeight] / double($dbu)}]
set site_width  [expr {[$site getWidth] / double($dbu)}]
set tap         [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area    [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]

# The outline is frozen. It is sized from the placed area fixed at RTL
# freeze, the largest seen over the trial layouts with room for the kit
# update, and never from the netlist at hand. This netlist's own estimate
# is recorded beside it.
set placed_area [expr {double($::env(FROZEN_PLACED_AREA))}]
set core_area   [expr {$placed_area / $utilization}]

# The die, not the core, has the aspect ratio, so the core height solves
# aspect * h^2 + 2 * margin * (aspect - 1) * h = core area.
set b [expr {2.0 * $margin * ($aspect - 1.0)}]
set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set die_width   [expr {$aspect * $die_height}]
set core_width  [expr {ceil(($die_width - 2.0 * $margin) / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2.0 * $margin}]

# Taps come every 25 um of row, with one at each end of every row piece
set rows           [expr {round($core_height / $row_height)}]
set tap_estimate   [expr {$rows * ($core_width / 25.0 + 6) * $tap_area}]
set estimated_area [expr {($cell_area + $scan_area) * $growth + $tap_estimate + $macro_area}]

# Four mirrored pairs a row, with room for taps between pairs
set pair_width [expr {2.0 * $macro_width + $channel}]
set least_width [expr {4.0 * $pair_width + 3.0 * $channel}]
if {$core_width < $least_width} {
    utl::error FLW 801 "Core width $core_width um holds no four macro pairs ($least_width um)."
}
if {$core_height < 3.0 * $macro_height} {
    utl::error FLW 802 "Core height $core_height um leaves no band between the macro rows."
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set record [open $::env(REPORTS_DIR)/floorplan_size.txt w]
puts $record [format "%-28s %12d" "synthesized cells" $cell_count]
puts $record [format "%-28s %12d" "plain flops" $flop_count]
puts $record [format "%-28s %12.1f um2" "cell area" $cell_area]
puts $record [format "%-28s %12.1f um2" "scan swap growth" $scan_area]
puts $record [format "%-28s %12.1f um2" "tap estimate" $tap_estimate]
puts $record [format "%-28s %12d" "macros" $macro_count]
puts $record [format "%-28s %12.1f um2" "macro area" $macro_area]
puts $record [format "%-28s %12.3f" "growth allowance" $growth]
puts $record [format "%-28s %12.1f um2" "estimated placed area" $estimated_area]
puts $record [format "%-28s %12.1f um2" "frozen placed area" $placed_area]
puts $record [format "%-28s %12.3f" "target utilization" $utilization]
puts $record [format "%-28s %12.3f" "estimated utilization" [expr {$estimated_area / ($core_width * $core_height)}]]
puts $record [format "%-28s %12.1f um2" "core area" [expr {$core_width * $core_height}]]
puts $record [format "%-28s %8.3f x %.3f um" "core" $core_width $core_height]
puts $record [format "%-28s %8.3f x %.3f um" "die" $die_width $die_height]
puts $record [format "%-28s %12.4f" "die aspect" [expr {$die_width / $die_height}]]
close $record

utl::info FLW 803 "Die $::env(DIE_AREA), core $::env(CORE_AREA) from $cell_count cells."

# ----------------------------------------------------------------------------
# Barred cells
# ----------------------------------------------------------------------------

# The flow's first timing repair follows in this step, before any later
# stage bars cells, and would otherwise upsize flops past their scan twin.
set_dont_use $::env(DONT_USE_CELLS)
