# ============================================================================
# cts_prepare.tcl    Macro clock pins taken off before the tree
# ============================================================================

# Clock wires are estimated on M5, where the trunk runs, and not at the
# platform's much higher clock resistance.
set_wire_rc -clock -layer M5

# The tree builder would give the register-file clock pins a macro tree of
# their own, clocked well before the registers. Each pin is taken off its
# clock gate here and put back once the tree is built, so that the gate
# hangs on the register tree and the macro is clocked just ahead of the
# registers that it talks to.
set block [ord::get_db_block]
set ::macro_clock_drivers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $::env(MACRO_CLOCK_PINS) {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [list [[$other getInst] getName] [[$other getMTerm] getName]]
            }
        }
        if {$driver eq ""} {
            utl::error FLW 841 "Clock pin [$inst getName]/$pin has no driver."
        }
        lappend ::macro_clock_drivers [list [$inst getName] $pin {*}$driver]
        $iterm disconnect
    }
}
utl::info FLW 842 "Took [llength $::macro_clock_drivers] macro clock pins off their gates."

# ----------------------------------------------------------------------------
# clk_core root at the centre of the entry array
# ----------------------------------------------------------------------------

# The clk_core pin sits on the north edge. One buffer at the centroid of the
# two queues' entry flops takes the clock there on a single wire, so the
# tree grows out from the array that holds most of its sinks.
set dbu   [$block getDbUnitsPerMicron]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {![string match $::env(CLOCK_ROOT_ARRAY) [$inst getName]]} {
        continue
    }
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
if {$count == 0} {
    utl::error FLW 845 "No entry flops match $::env(CLOCK_ROOT_ARRAY)."
}
set root_location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
set root [insert_buffer -net clk_core -buffer_cell $::env(CLOCK_ROOT_BUFFER) -location $root_location \
              -buffer_name clk_core_root -net_name clk_core_root]
set_dont_touch $root
utl::info FLW 846 "clk_core root [get_name $root] at $root_location um, centroid of $count entry flops."
