# ============================================================================
# scan_stitch.tcl    Scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core_chains $::env(SCAN_CORE_CHAINS)

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# A clock net is followed up through buffers, inverters and clock gates to
# the port that drives it. The answer is kept by net, since thousands of
# flops share each gated net.
set ::scan_net_domain {}
proc clock_domain {net} {
    set key [$net getName]
    if {[dict exists $::scan_net_domain $key]} {
        return [dict get $::scan_net_domain $key]
    }
    set domain none
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set domain [$bterm getName]
        }
    }
    if {$domain eq "none"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set input [$driver findITerm CLK]
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                set input [$driver findITerm A]
            } else {
                break
            }
            set upstream [$input getNet]
            if {$upstream ne "NULL"} {
                set domain [clock_domain $upstream]
            }
        }
    }
    dict set ::scan_net_domain $key $domain
    return $domain
}

set flops {core {} l2 {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set domain [clock_domain $clock_net]
    switch -- $domain {
        clk_core { set group core }
        clk_l2   { set group l2 }
        default  { utl::error FLW 831 "Scan flop [$inst getName] has no clock port behind it ($domain)." }
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend flops $group [list $x $y $inst [$clock_net getName]]
}

# ----------------------------------------------------------------------------
# Grouping and order
# ----------------------------------------------------------------------------

# Halves of equal count along the longer side of the group's box, until
# there is one group a chain. The chain count must be a power of two.
proc bisect {points parts} {
    if {$parts == 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 $half-1] [expr {$parts / 2}]] \
                   [bisect [lrange $sorted $half end] [expr {$parts / 2}]]]
}

# Serpentine through rows of about the flop pitch, starting at the east end
# of the lowest row, since the scan ports are on the east edge.
proc serpentine {points} {
    if {[llength $points] < 2} {
        return [lmap point $points {lindex $point 2}]
    }
    set count [llength $points]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set rows [expr {max(1, round(sqrt($count * double($height) / $width)))}]
    set sorted [lsort -integer -index 1 $points]
    set order {}
    for {set row 0} {$row < $rows} {incr row} {
        set first [expr {$row * $count / $rows}]
        set last  [expr {($row + 1) * $count / $rows - 1}]
        set direction [expr {$row % 2 ? "-increasing" : "-decreasing"}]
        lappend order {*}[lsort -integer -index 0 $direction [lrange $sorted $first $last]]
    }
    return [lmap point $order {lindex $point 2}]
}

# Flops on one clock net are kept together in a chain. Their tree branch
# is balanced within itself, while branches behind different gates can
# differ by tens of ps, and a shift path between them would need hold
# buffers. The nets' groups follow a serpentine of their centres.
proc clock_ordered {points} {
    set by_net {}
    foreach point $points {
        dict lappend by_net [lindex $point 3] $point
    }
    set centres {}
    dict for {net members} $by_net {
        set x [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]
        lappend centres [list $x $y $net]
    }
    set order {}
    foreach net [serpentine $centres] {
        lappend order {*}[serpentine [dict get $by_net $net]]
    }
    return $order
}

set groups [bisect [dict get $flops core] $core_chains]

# Chains are numbered from north to south, like the scan pins on the edge
set groups [lsort -decreasing -command {apply {{first second} {
    set first_y  [tcl::mathop::+ {*}[lmap point $first {lindex $point 1}]]
    set second_y [tcl::mathop::+ {*}[lmap point $second {lindex $point 1}]]
    expr {$first_y / [llength $first] - $second_y / [llength $second]}
}}} $groups]

set chains {}
set index 0
foreach group $groups {
    lappend chains [list "scan_core_in\[$index\]" "scan_core_out\[$index\]" clk_core [clock_ordered $group]]
    incr index
}
lappend chains [list scan_l2_in scan_l2_out clk_l2 [clock_ordered [dict get $flops l2]]]

# ----------------------------------------------------------------------------
# Scan outputs off their tie
# ----------------------------------------------------------------------------

# Every scan output shares one tie-low net from synthesis, which may hold
# other constant inputs too. The ports leave it, the net takes a name of
# its own, and the tie cell goes if nothing else is left on it.
set tie_nets {}
foreach chain $chains {
    set port [$block findBTerm [lindex $chain 1]]
    set net [$port getNet]
    if {$net ne "NULL"} {
        $port disconnect
        dict set tie_nets [$net getName] $net
    }
}
dict for {name net} $tie_nets {
    $net rename "${name}_tie"
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set port_buffer [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
# Each scan port gets its own buffer beside the pin, inside the core, so
# that no flop drives or reads a port over the edge wire.
proc port_buffer {block master port name} {
    set core [$block getCoreArea]
    lassign [$port getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc output_net {block inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $output connect $net
    }
    return $net
}

set tie_net [$block findNet scan_tie_low]
$tie_net setDoNotTouch 0

set record [open $::env(REPORTS_DIR)/scan_chains.txt w]
set order  [open $::env(REPORTS_DIR)/scan_order.txt w]
puts $record [format "%-6s %-18s %-18s %-9s %7s %10s  %s" chain "scan in" "scan out" clock flops "span (um)" polarity]

set number 0
foreach chain $chains {
    lassign $chain in_name out_name clock members

    set in_port [$block findBTerm $in_name]
    set in_buffer [port_buffer $block $port_buffer $in_port scan_in_buffer_$number]
    [$in_buffer findITerm A] connect [$in_port getNet]
    set previous [odb::dbNet_create $block scan_in_$number]
    [$in_buffer findITerm Y] connect $previous

    set span 0
    set last_location ""
    foreach inst $members {
        set location [$inst getLocation]
        if {$last_location ne ""} {
            incr span [expr {abs([lindex $location 0] - [lindex $last_location 0]) + abs([lindex $location 1] - [lindex $last_location 1])}]
        }
        set last_location $location
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $block $inst]
        puts $order "$number [$inst getName]"
    }

    set out_port [$block findBTerm $out_name]
    set out_buffer [port_buffer $block $port_buffer $out_port scan_out_buffer_$number]
    [$out_buffer findITerm A] connect $previous
    set out_net [odb::dbNet_create $block $out_name]
    [$out_buffer findITerm Y] connect $out_net
    $out_port connect $out_net

    # SDFHx1 has only QN, so every flop inverts the shifted bit
    set length [llength $members]
    set polarity [expr {$length % 2 ? "inverting" : "non-inverting"}]
    puts $record [format "%-6d %-18s %-18s %-9s %7d %10.0f  %s" $number $in_name $out_name $clock $length \
                      [expr {$span / double($dbu)}] $polarity]
    incr number
}
close $record
close $order

# The shift data tie has no load left
foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
}
odb::dbNet_destroy $tie_net

utl::info FLW 832 "Scan stitch: [dict size $::scan_net_domain] clock nets traced,\
    [llength [dict get $flops core]] clk_core and [llength [dict get $flops l2]] clk_l2 flops in $number chains."
