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

source $::env(HANDOFF_RC)
read_spef $::env(HANDOFF_SPEF)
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
write_timing_model -library_name oatmeal_stb_$corner $out_dir/oatmeal_stb_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/oatmeal_stb.lef
}
