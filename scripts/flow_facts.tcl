# ============================================================================
# flow_facts.tcl    Constraint, macro, supply and wiring facts of a layout
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set facts    [open $::env(FACTS_FILE) w]

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

foreach vt {L R SL} {
    foreach lib [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                     OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                     SEQ_${vt}VT_SS_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$lib
    }
}
read_liberty $lib_dir/fakeregfile_64x64.lib

set layout $::env(LAYOUT_FILE)
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_def $layout
}
set block [ord::get_db_block]
puts $facts "design [$block getName]"

# ----------------------------------------------------------------------------
# Constraints in the functional mode
# ----------------------------------------------------------------------------

# The markers bound the messages of read_sdc in the log
set ::env(SIGNOFF_MODE) func
puts "flow_facts: read_sdc begin"
read_sdc $::env(SDC_FILE)
puts "flow_facts: read_sdc end"
puts $facts "clocks [llength [all_clocks]]"

check_setup -verbose -unconstrained_endpoints > $::env(SETUP_FILE)

# ----------------------------------------------------------------------------
# Core, grid and macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
puts $facts "dbu [$block getDbUnitsPerMicron]"
puts $facts "grid [[[ord::get_db] getTech] getManufacturingGrid]"
puts $facts "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    puts $facts "macro [$inst getName] [$master getName] [$inst getPlacementStatus] [$inst getOrient]\
        $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# Each instance needs a power and a ground pin, each on a net of its kind
set instances 0
set supply_pins 0
foreach inst [$block getInsts] {
    incr instances
    set kinds {}
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            puts $facts "supply_fault [$inst getName] [[$iterm getMTerm] getName] unconnected"
        } elseif {[$net getSigType] ne $kind} {
            puts $facts "supply_fault [$inst getName] [[$iterm getMTerm] getName] on [$net getName]"
        } else {
            lappend kinds $kind
        }
    }
    foreach kind {POWER GROUND} {
        if {$kind ni $kinds} {
            puts $facts "supply_missing [$inst getName] [[$inst getMaster] getName] $kind"
        }
    }
}
puts $facts "instances $instances"
puts $facts "supply_pins $supply_pins"

# ----------------------------------------------------------------------------
# Signal wiring
# ----------------------------------------------------------------------------

# A net of one pin needs no wire
set signal_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
        continue
    }
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
        puts $facts "unrouted [$net getName]"
    }
}
puts $facts "signal_nets $signal_nets"

# The open check is the layout tool's own, so it comes from the tool folder
source $::env(WIRING_CHECK)

if {[info exists ::env(FRESH_DRC_FILE)]} {
    drt::check_drc -output_file $::env(FRESH_DRC_FILE)
}

puts $facts "end"
close $facts
