# ============================================================================
# scan_swap.tcl    Plain flops replaced by mux-D scan flops
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# Shift data stays tied low until the chains are stitched after placement
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_cell   [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net    [odb::dbNet_create $block scan_tie_low]
[$tie_cell findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] connect $tie_net

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFFHQNx1_* $master_name]} {
        continue
    }

    # Synchronizer and reset synchronizer flops stay off the chains
    set name [$inst getName]
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string first $pattern $name] >= 0} {
            set excluded 1
        }
    }
    if {$excluded} {
        lappend kept $name
        continue
    }

    # The scan flop has more pins, so odb cannot swap the master in place:
    # the flop is rebuilt under its own name and wired to the same nets.
    set scan_master [$db findMaster [string map {DFFHQNx1 SDFHx1} $master_name]]
    set connections {}
    foreach pin {D CLK QN} {
        dict set connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $tie_net
    incr swapped
}

# ----------------------------------------------------------------------------
# Tie net, constraints and record
# ----------------------------------------------------------------------------

# The tie net is replaced by the chains, so repair leaves it alone
set_dont_touch [get_nets scan_tie_low]

# Exceptions that named a rebuilt flop were dropped with it, so the
# constraints are read again for the netlist as it now stands.
read_sdc $::env(CONSTRAINTS_FILE)

set record [open $::env(REPORTS_DIR)/scan_swap.txt w]
puts $record "swapped $swapped"
puts $record "kept [llength $kept]"
foreach name [lsort $kept] {
    puts $record "  $name"
}
close $record

utl::info FLW 811 "Scan swap: $swapped flops swapped, [llength $kept] synchronizer flops kept."
