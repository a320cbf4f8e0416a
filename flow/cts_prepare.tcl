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
