# ============================================================================
# pin_copy.tcl    Signal pins copied from a released layout
# ============================================================================

# A new layout in a released tile slot takes every signal pin of the
# released DEF (PIN_SOURCE_DEF) as it is drawn there, layer and rectangle.
# The pins are fixed, since the pin placer of the placement stage still
# runs and moves every pin that is only placed. The supply pins come from
# the power grid.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set handle [open $::env(PIN_SOURCE_DEF)]
set text [read $handle]
close $handle

if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]} {
    utl::error FLW 861 "$::env(PIN_SOURCE_DEF) gives no units."
}
if {$def_units != [$block getDbUnitsPerMicron]} {
    utl::error FLW 862 "$::env(PIN_SOURCE_DEF) has $def_units units a micron, the design [$block getDbUnitsPerMicron]."
}

set first [string first "\nPINS " $text]
set last  [string first "\nEND PINS" $text]
if {$first < 0 || $last < $first} {
    utl::error FLW 863 "$::env(PIN_SOURCE_DEF) has no PINS section."
}
set entries [split [string map {"\n    - " "\x01"} [string range $text $first $last]] "\x01"]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set copied 0
set seen {}
foreach entry [lrange $entries 1 end] {
    if {[string match "*+ SPECIAL*" $entry]} {
        continue
    }
    set box {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)}
    set place {\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)}
    if {![regexp {^(\S+) \+ NET} $entry -> name]
            || [regexp -all {\+ LAYER} $entry] != 1
            || ![regexp $box $entry -> layer_name left bottom right top]
            || ![regexp $place $entry -> status x y orient]} {
        utl::error FLW 864 "Unread pin entry in $::env(PIN_SOURCE_DEF): [string range $entry 0 80]"
    }
    if {$orient ne "N"} {
        utl::error FLW 865 "Pin $name is placed $orient; only N is copied."
    }
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
        utl::error FLW 866 "Pin $name or layer $layer_name of the released layout is not in the design."
    }
    foreach old [$bterm getBPins] {
        odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $left}] [expr {$y + $bottom}] \
        [expr {$x + $right}] [expr {$y + $top}]
    $bpin setPlacementStatus FIRM
    lappend seen $name
    incr copied
}

# Every signal port of the design must have been copied
set missing {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact $seen [$bterm getName]] < 0} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing] > 0} {
    utl::error FLW 867 "[llength $missing] ports have no pin in the released layout: [lrange $missing 0 9]"
}
utl::info FLW 868 "Copied $copied signal pins from $::env(PIN_SOURCE_DEF)."
