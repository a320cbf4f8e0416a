# ============================================================================
# pin_place.tcl    Port groups assigned to die edges
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Pins keep clear of the die corners
set corner     4.0

proc ports_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# Bounding box in um of the macros whose names match
proc macro_box {block pattern} {
    set dbu [$block getDbUnitsPerMicron]
    set box {1e30 1e30 -1e30 -1e30}
    foreach inst [$block getInsts] {
        if {[$inst isBlock] && [string match $pattern [$inst getName]]} {
            set inst_box [$inst getBBox]
            lassign $box left bottom right top
            set box [list [expr {min($left, [$inst_box xMin] / double($dbu))}] \
                          [expr {min($bottom, [$inst_box yMin] / double($dbu))}] \
                          [expr {max($right, [$inst_box xMax] / double($dbu))}] \
                          [expr {max($top, [$inst_box yMax] / double($dbu))}]]
        }
    }
    return $box
}

# ----------------------------------------------------------------------------
# North edge: load/forward port 0, commit, load/forward port 1
# ----------------------------------------------------------------------------

set west_ports   [ports_matching $block {load0_* fwd0_*}]
set middle_ports [ports_matching $block {commit*}]
set east_ports   [ports_matching $block {load1_* fwd1_*}]

# Each group gets a stretch in proportion to its pins
set north_total [expr {[llength $west_ports] + [llength $middle_ports] + [llength $east_ports]}]
set usable      [expr {$die_width - 2.0 * $corner}]
set west_end    [expr {$corner + $usable * [llength $west_ports] / double($north_total)}]
set east_begin  [expr {$die_width - $corner - $usable * [llength $east_ports] / double($north_total)}]
set centre      [expr {$die_width / 2.0}]

set_io_pin_constraint -pin_names $west_ports   -region top:$corner-$west_end
set_io_pin_constraint -pin_names $middle_ports -region top:$west_end-$east_begin
set_io_pin_constraint -pin_names $east_ports   -region top:$east_begin-[expr {$die_width - $corner}]
set_io_pin_constraint -pin_names {clk_core rst_core_n} \
    -region top:[expr {$centre - 2.0}]-[expr {$centre + 2.0}]

# ----------------------------------------------------------------------------
# West edge: L1 write port, above the south macro row
# ----------------------------------------------------------------------------

set south_row_top [lindex [macro_box $block u_queue0.*] 3]
set l1_bottom     [expr {$south_row_top + double($::env(MACRO_HALO)) + 1.0}]
set_io_pin_constraint -pin_names [ports_matching $block {l1_*}] \
    -region left:$l1_bottom-[expr {$die_height / 2.0}]

# ----------------------------------------------------------------------------
# South edge: L2 link in the east half, its clock and reset at the FIFO pair
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports_matching $block {l2_*}] \
    -region bottom:$centre-[expr {$die_width - $corner}]

lassign [macro_box $block u_fifo.*] fifo_left fifo_bottom fifo_right
set fifo_centre [expr {($fifo_left + $fifo_right) / 2.0}]
set_io_pin_constraint -pin_names {clk_l2 rst_l2_n} \
    -region bottom:[expr {$fifo_centre - 2.0}]-[expr {$fifo_centre + 2.0}]

# ----------------------------------------------------------------------------
# East edge: scan
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports_matching $block {scan_*}] \
    -region right:[expr {$die_height / 3.0}]-[expr {2.0 * $die_height / 3.0}]
