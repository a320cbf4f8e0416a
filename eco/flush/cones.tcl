# ============================================================================
# cones.tcl    Fan-in cones of the new registers in the patched netlist
# ============================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_SS_nldm_*.lib*]] {
    read_liberty $file
}
read_liberty $lib_dir/fakeregfile_64x64.lib

read_verilog $::env(FLUSH_NETLIST)
link_design oatmeal_stb
set block [ord::get_db_block]

set new_registers [dict create]
set stream [open $::env(FLUSH_NEW_REGISTERS)]
foreach name [split [string trim [read $stream]] "\n"] {
    dict set new_registers $name 1
}
close $stream

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

proc is_sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    return [expr {[$master findMTerm CLK] ne "NULL"}]
}

# Every net into a cone is either driven inside the patch (a new register
# or a combinational cell of a cone) or by a pin that the database has too
set cells [dict create]
set nets  [dict create]
set queue {}
foreach name [dict keys $new_registers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 880 "New register $name is not in the patched netlist."
    }
    dict set cells $name $inst
    lappend queue $inst
}

while {[llength $queue] > 0} {
    set inst  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal]} {
            continue
        }
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
            && [dict exists $new_registers [$inst getName]]} {
            continue
        }
        set net_name [$net getName]
        if {[dict exists $nets $net_name]} {
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]] == 0} {
                utl::error FLW 881 "Net $net_name has no driver."
            }
            dict set nets $net_name [list port [[lindex [$net getBTerms] 0] getName]]
            continue
        }
        set source [$driver getInst]
        set source_name [$source getName]
        if {[dict exists $new_registers $source_name]} {
            dict set nets $net_name [list new $source_name [[$driver getMTerm] getName]]
        } elseif {[is_sequential $source]} {
            dict set nets $net_name [list database $source_name [[$driver getMTerm] getName]]
        } else {
            dict set nets $net_name [list new $source_name [[$driver getMTerm] getName]]
            if {![dict exists $cells $source_name]} {
                dict set cells $source_name $source
                lappend queue $source
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Patch file
# ----------------------------------------------------------------------------

# One Tcl list a line: every cell with its master and pin nets, then every
# net with the pin that drives it
set stream [open $::env(FLUSH_CONES) w]
set leaves 0
dict for {name inst} $cells {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" && [dict exists $new_registers $name]} {
            lappend pins $pin clock
        } elseif {[$iterm isOutputSignal] || [dict exists $nets [$net getName]]} {
            lappend pins $pin [$net getName]
        }
    }
    puts $stream [list cell $name [[$inst getMaster] getName] [dict exists $new_registers $name] $pins]
}
dict for {name driver} $nets {
    puts $stream [list net $name {*}$driver]
    if {[lindex $driver 0] ne "new"} {
        incr leaves
    }
}
close $stream
utl::info FLW 882 "[dict size $cells] cells in the cones of [dict size $new_registers] new registers, $leaves nets from the database."
