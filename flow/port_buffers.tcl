# ============================================================================
# port_buffers.tcl    Buffers at the reset ports
# ============================================================================

# The reset pins reach only the two flops of their synchronizer, and the
# port buffering pass leaves such nets alone in some runs. Each reset port
# gets its own buffer beside its loads, kept from later repair.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach port $::env(RESET_PORTS) {
    set net [[$block findBTerm $port] getNet]

    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lappend loads $iterm
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    if {[llength $loads] == 0} {
        utl::error FLW 851 "Reset port $port drives nothing."
    }

    # Already buffered: one load, and it is a buffer
    if {[llength $loads] == 1} {
        set master [[[lindex $loads 0] getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            set_dont_touch [[lindex $loads 0] getInst]
            utl::info FLW 852 "Reset port $port already has buffer [[[lindex $loads 0] getInst] getName]."
            continue
        }
    }

    set count    [llength $loads]
    set location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    set buffer [insert_buffer -net $port -buffer_cell $::env(RESET_PORT_BUFFER) -location $location \
                    -buffer_name ${port}_buffer -net_name ${port}_buffered]
    set_dont_touch $buffer
    utl::info FLW 853 "Reset port $port buffered by [get_name $buffer] for $count loads."
}
