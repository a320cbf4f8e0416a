# ============================================================================
# handoff_views.tcl    Timing view and abstract of the routed block
# ============================================================================

# One corner a session, because with several corners loaded the fast view
# takes the slow corner's clock-to-output and hides hold at the top.
set corner  $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

set lib_files [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach file $lib_files {
    read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::env(HANDOFF_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The model holds the tree's own latency, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name oatmeal_stb_$corner $out_dir/oatmeal_stb_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/oatmeal_stb.lef
}
