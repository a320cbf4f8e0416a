# ============================================================================
# spare_facts.tcl    Master and dont_touch of every spare cell
# ============================================================================

read_db $::env(LAYOUT_FILE)
set block [ord::get_db_block]
set facts [open $::env(FACTS_FILE) w]

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        puts $facts "spare $name [[$inst getMaster] getName] [expr {[$inst isDoNotTouch] ? 1 : 0}]"
    }
}

puts $facts "end"
close $facts
