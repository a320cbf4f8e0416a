# ============================================================================
# synth.tcl    gatesyn script for the store buffer at the slow corner
# ============================================================================

# Arguments: output folder, constraints, threads, RTL files
lassign $argv out_dir sdc_file threads
set rtl_files  [lrange $argv 3 end]
set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM

# A speed grade on the updated kit names the kit's library folder and its
# list of banned cells
set banned_cells {}
if {[info exists ::env(SYNTH_KIT_DIR)] && $::env(SYNTH_KIT_DIR) ne ""} {
    set lib_dir $::env(SYNTH_KIT_DIR)/lib
    set handle [open $::env(SYNTH_KIT_DIR)/banned_cells.txt]
    set banned_cells [regexp -all -inline {\S+} [read $handle]]
    close $handle
    if {[llength $banned_cells] == 0} {
        error "synth.tcl: the kit's banned list is empty"
    }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first file sets the units (ps, fF). All
# three thresholds are offered. The build's own leakage price keeps SLVT
# far under the quarter of the cells that the limits allow.
foreach vt {L R SL} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_64x64.lef]

# Cells kept out
# Every register must map to DFFHQNx1 so that the scan swap can put SDFHx1
# in its place; DFFHQx4 and the stronger DFFHQN drives have no such twin.
set_dont_use [list \
    *x1p*_ASAP7* *xp*_ASAP7* \
    SDF* ICG* \
    DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DHL* DLL* {*}$banned_cells]

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers stay as written, constant and duplicate ones included, so that
# later netlists of the same text pair with this one register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $threads

read_rtl -top oatmeal_stb $rtl_files
link_design oatmeal_stb
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

synthesize

report_results
report_cell_usage -flat
report_checks -path_count 20 -format end
report_checks

write_netlist $out_dir/oatmeal_stb.v
