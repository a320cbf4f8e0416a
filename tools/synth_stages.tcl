# ============================================================================
# synth_stages.tcl    Synthesis run again with stages for eqcheck
# ============================================================================

# Arguments: stages folder, then those of synth.tcl
set stages_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

# The stages only guide the checker and leave the netlist as it was, so the
# build's own script is run with synthesize given -stages.
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages -stages $::stages_dir {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
