# ============================================================================
# handoff_views.tcl    Timing views, abstract and mode constraints
# ============================================================================

# A session writes either the timing model of one corner (and, at the slow
# corner, the abstract) or the constraints of one mode.
set session $::env(HANDOFF_SESSION)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------

# A kit folder holds updated copies of the installed libraries under their
# own file names
set corner [expr {$session in {slow fast} ? $session : "slow"}]
set lib_files [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach file $lib_files {
    if {$::env(HANDOFF_KIT) ne ""} {
        set file [file join $::env(HANDOFF_KIT) [file tail $file]]
    }
    read_liberty $file
}
read_db $::env(HANDOFF_LAYOUT)

# A timing model is written on the sign-off run's own extraction, where it
# has run, because the layout's parasitics time the port paths up to 2.5%
# slower and put the early clock-to-output arcs up to 13 ps late at SS. The
# constraints name their reference register on the parasitics that go with
# the views.
set spef $::env(HANDOFF_SPEF)
if {$session in {slow fast} && $::env(HANDOFF_SIGNOFF) ne ""} {
    set spef [file join $::env(HANDOFF_SIGNOFF) parasitics [dict get {slow SS fast FF} $corner].spef]
}
puts "handoff_views: $session session on $spef"
source $::env(HANDOFF_RC)
read_spef $spef
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# Written as the sign-off run reads them, port driver included, with every
# object and the port budgets' reference register spelled out
if {$session in {func scan_shift}} {
    set ::env(SIGNOFF_MODE) $session
    read_sdc $::env(FLOW_SDC_FILE)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out_dir/oatmeal_stb_$session.sdc
    exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# One corner a session, because with several corners loaded the fast view
# takes the slow corner's clock-to-output and hides hold at the top
set ::env(HANDOFF_VIEWS) 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# The model holds the tree's own latency, not a source latency
set_clock_latency -source 0 [all_clocks]
set model_file $out_dir/oatmeal_stb_$corner.lib
write_timing_model -library_name oatmeal_stb_$corner $model_file

# ----------------------------------------------------------------------------
# Model corrections
# ----------------------------------------------------------------------------

# The model writer derates the setup and hold arcs but writes every
# clock-to-output and clock tree arc at the libraries' own delays, whatever
# derate is set. The early arcs (those with an sdf_cond) and the minimum
# tree are therefore scaled by the constraints' early derate, and the late
# arcs and the maximum tree by the late one, so that every arc carries the
# block's own on-chip variation. A top that derates cell delays must exempt
# the block's instance, or it derates these arcs twice.
set early_derate 0.95
set late_derate  1.05

# A model pin is a lumped load, so a slow edge at the pin reaches the first
# gate inside unshielded by the block's own wire, and the writer lowers the
# hold constraint for it faster than the block's timing does (7.5 ps too
# low at commit0_addr[32] at SS). Each hold value therefore takes that of
# the fastest data edge.
set corrections {rising_edge scale min_clock_tree_path scale max_clock_tree_path scale
                 hold_rising fastest}

proc correct_table {rows variables mode factor} {
    set rows [lmap row $rows {split $row ,}]
    if {$mode eq "scale"} {
        set rows [lmap row $rows {lmap value $row {expr {round($value * $factor * 100) / 100.0}}}]
    } elseif {[lindex $variables 1] eq "constrained_pin_transition"} {
        set rows [lmap row $rows {lrepeat [llength $row] [tcl::mathfunc::max {*}$row]}]
    } elseif {[lindex $variables 0] eq "constrained_pin_transition"} {
        set tops [lindex $rows 0]
        foreach row $rows {
            set tops [lmap top $tops value $row {expr {max($top, $value)}}]
        }
        set rows [lrepeat [llength $rows] $tops]
    }
    return [lmap row $rows {join $row ,}]
}

set handle [open $model_file]
set lines [split [read -nonewline $handle] \n]
close $handle

set templates {}
set rewritten {}
set corrected {}
set group {}
foreach line $lines {
    set indent [string length [lindex [regexp -inline {^ *} $line] 0]]
    if {![llength $group]} {
        if {[regexp {^\s*lu_table_template\((\S+)\)} $line -> template]} {
            dict set templates $template {}
        } elseif {[regexp {^\s*variable_\d : (\w+);} $line -> variable]} {
            dict lappend templates $template $variable
        }
        if {![regexp {^\s*timing\(\) \{} $line]} {
            lappend corrected $line
            continue
        }
        set group_indent $indent
    }
    lappend group $line
    if {$indent != $group_indent || [string trim $line] ne "\}"} {
        continue
    }

    # One whole timing group, its tables rewritten
    regexp {timing_type : (\w+);} [join $group \n] -> kind
    set mode [expr {[dict exists $corrections $kind] ? [dict get $corrections $kind] : "keep"}]
    set early [expr {[lsearch -regexp $group {sdf_cond :}] >= 0 || $kind eq "min_clock_tree_path"}]
    set factor [expr {$early ? $early_derate : $late_derate}]
    set table {}
    set text {}
    foreach member $group {
        if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\S+)\)} $member -> table template]} {
            set variables [expr {[dict exists $templates $template] ? [dict get $templates $template] : {}}]
        }
        if {$mode eq "keep" || $table eq "" || ($text eq "" && ![string match {*values(*} $member])} {
            lappend corrected $member
            continue
        }
        append text $member
        if {![string match {*);*} $member]} {
            continue
        }
        set rows [lmap {match row} [regexp -all -inline {"([^"]*)"} $text] {set row}]
        set rows [correct_table $rows $variables $mode $factor]
        set last [expr {[llength $rows] - 1}]
        set index 0
        foreach row $rows {
            lappend corrected [format { %s"%s"%s} [expr {$index == 0 ? "values(" : ""}] $row \
                [expr {$index == $last ? ");" : ",\\"}]]
            incr index
        }
        dict incr rewritten $mode
        set table {}
        set text {}
    }
    set group {}
}
if {![dict exists $rewritten scale] || ![dict exists $rewritten fastest]} {
    error "handoff_views: no clock-to-output or no hold table found in $model_file"
}
puts "handoff_views: tables corrected in $model_file: $rewritten"

set handle [open $model_file w]
puts $handle [join $corrected \n]
close $handle

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/oatmeal_stb.lef
}
