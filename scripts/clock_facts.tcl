# ============================================================================
# clock_facts.tcl    Clock arrival and slew at the port registers
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set facts    [open $::env(FACTS_FILE) w]

# ----------------------------------------------------------------------------
# Corner, netlist and parasitics
# ----------------------------------------------------------------------------

# One corner a run, so that every timer property is of that corner
set corner  $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L R SL} {
    foreach lib [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
                     OA_${vt}VT_${process}_nldm_211120.lib.gz SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
                     SEQ_${vt}VT_${process}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$lib
    }
}
# The register file has a typical view only
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_verilog $::env(NETLIST_FILE)
link_design oatmeal_stb

set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Clocks, the asynchronous resets and the scan ports are left out. Scan
# enable is static in each mode and reaches every scan flop.
set skipped {clk_core clk_l2 rst_core_n rst_l2_n scan_*}
proc functional {ports} {
    set kept {}
    foreach port $ports {
        set name [get_full_name $port]
        if {![llength [lsearch -all -inline [lmap pattern $::skipped {string match $pattern $name}] 1]]} {
            lappend kept $port
        }
    }
    return $kept
}

proc flop {pin} {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match {*DFF*} $master] || [string match {SDF*} $master]} {
        return [get_full_name $cell]
    }
    return ""
}

set capture {}
foreach pin [get_fanout -from [functional [all_inputs]] -endpoints_only -flat] {
    if {![get_property $pin is_port] && [set name [flop $pin]] ne ""} {
        dict set capture $name 1
    }
}
set launch {}
foreach pin [get_fanin -to [functional [all_outputs]] -startpoints_only -flat] {
    if {![get_property $pin is_port] && [set name [flop $pin]] ne ""} {
        dict set launch $name 1
    }
}
puts $facts "port_registers [dict size $capture] capture [dict size $launch] launch"

# ----------------------------------------------------------------------------
# Arrival and slew
# ----------------------------------------------------------------------------

foreach clock [all_clocks] {
    puts $facts "clock [get_name $clock] [get_property $clock period]"
}

set port_registers [dict merge $capture $launch]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {![string match {*DFF*} $master] && ![string match {SDF*} $master]} {
            continue
        }
        set port [dict exists $port_registers $name]
        puts $facts [format "sink %s %s %d %s %.2f %.2f %.2f" $clock_name $corner $port $name \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
            [get_property $pin slew_max_rise]]
    }
}

puts $facts "end"
close $facts
