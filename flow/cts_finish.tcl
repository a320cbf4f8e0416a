# ============================================================================
# cts_finish.tcl    Macro clocks, trunk rule and repair after the tree
# ============================================================================

source [file join [file dirname [info script]] stage_summary.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins back on their gates
# ----------------------------------------------------------------------------

# Each pin is put back on its gate through a buffer of its own beside the
# macro, since ICGx1 meets the clock slew limit only up to about 7 fF and
# the pin and its wire load it with over 30.
set macro_clock_pins {}
foreach entry $::macro_clock_drivers {
    lassign $entry macro_name pin driver_name driver_pin
    set driver [[$block findInst $driver_name] findITerm $driver_pin]
    set net [$driver getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${macro_name}_$pin"]
        $driver connect $net
    }
    set macro_pin [[$block findInst $macro_name] findITerm $pin]
    $macro_pin connect $net
    lassign [$macro_pin getAvgXY] found x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins [get_pins $macro_name/$pin] \
        -location $location -buffer_name ${macro_name}_${pin}_buffer
    lappend macro_clock_pins [list $macro_name/$pin $driver_name]
}

# ----------------------------------------------------------------------------
# Macro clock arrival
# ----------------------------------------------------------------------------

# Registers read the constraints' mean arrival, midway between early and
# late, so each macro pin is aimed at that mean less a small lead for the
# macro's input hold. The gate is moved up its branch of the register tree
# until the buffers it skips make up the difference.
proc midway_arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set lead [expr {double($::env(MACRO_CLOCK_LEAD))}]
set targets {}
foreach clock {clk_core clk_l2} {
    dict set targets $clock [expr {[mean_clock_arrival $clock slow] - $lead}]
}

set moves {}
foreach entry $macro_clock_pins {
    lassign $entry macro_pin gate_name
    set pin [get_pins $macro_pin]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set excess [expr {[midway_arrival $pin] - [dict get $targets $clock]}]
    set gate_clock [[$block findInst $gate_name] findITerm CLK]
    set gate_arrival [midway_arrival [get_pins $gate_name/CLK]]
    set net [$gate_clock getNet]
    set chosen $net
    while {$excess > 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set upstream [[$driver findITerm A] getNet]
        set gain [expr {$gate_arrival - [midway_arrival [get_pins [$driver getName]/A]]}]
        set net $upstream
        set chosen $upstream
        if {$gain >= $excess} {
            break
        }
    }
    if {$chosen ne [$gate_clock getNet]} {
        $gate_clock disconnect
        $gate_clock connect $chosen
        dict set moves $gate_name [$chosen getName]
    }
}
estimate_parasitics -placement

set record [open $::env(REPORTS_DIR)/macro_clocks.txt w]
puts $record [format "%-48s %-9s %10s %10s  %s" "macro clock pin" clock "aim (ps)" "mid (ps)" "gate on"]
foreach entry $macro_clock_pins {
    lassign $entry macro_pin gate_name
    set pin [get_pins $macro_pin]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set source [[[[$block findInst $gate_name] findITerm CLK] getNet] getName]
    puts $record [format "%-48s %-9s %10.1f %10.1f  %s" $macro_pin $clock [dict get $targets $clock] \
                      [midway_arrival $pin] $source]
}
close $record
utl::info FLW 844 "Moved [dict size $moves] macro clock gates up the register tree."

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Long clock nets that drive only other tree cells are the trunk. They get
# double spacing on the trunk layers. The width stays single because the
# width tables of M5 and M6 jump from 0.024 to 0.12 um, and the router
# wrote every double-width trunk wire as a taper instead.
set trunk_layers $::env(CTS_TRUNK_LAYERS)
set layer_range "[lindex $trunk_layers 0]:[lindex $trunk_layers end]"
create_ndr -name clock_trunk -spacing [list $layer_range *2]

set trunk 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < $::env(CTS_TRUNK_LENGTH) * $dbu} {
        continue
    }
    set loads 0
    set inner 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set inner 0
        }
    }
    if {$loads > 0 && $inner} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk
    }
}
utl::info FLW 843 "Trunk rule on $trunk clock nets."

# ----------------------------------------------------------------------------
# Constraints against the built tree, then repair
# ----------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, which the constraints
# look up only once the tree is marked as built.
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

stage_summary cts_before_repair

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

stage_summary cts
