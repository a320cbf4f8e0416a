# ============================================================================
# oatmeal_stb.sdc    Clocks, port budgets and crossings by mode
# ============================================================================

# Times in ps and loads in fF, as in the ASAP7 libraries. The sign-off run
# names the mode in SIGNOFF_MODE, and the layout flow reads func without it.
set mode func
set signoff [info exists ::env(SIGNOFF_MODE)]
if {$signoff} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func scan_shift}} {
    error "oatmeal_stb.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The speed grade sets the functional core period in CORE_PERIOD_PS, as a
# Tcl or environment variable: 900 ps for the 1.11 GHz databases (the
# default) and 833 ps for the 1.2 GHz grade. The crossing and reset bounds
# are one functional core period in every mode.
if {[info exists ::CORE_PERIOD_PS]} {
    set func_core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
    set func_core_period $::env(CORE_PERIOD_PS)
} else {
    set func_core_period 900
}
if {$func_core_period ni {900 833}} {
    error "oatmeal_stb.sdc: core period $func_core_period ps is neither grade's"
}
set crossing_bound $func_core_period

# Release 2.2 and later time scan_en in scan shift and in the layout flow
# (SCAN_ENABLE_TIMED = 1). The databases signed off before it leave the
# variable unset, and their constraints hold scan_en at 1 in scan_shift.
set scan_enable_timed 0
if {[info exists ::SCAN_ENABLE_TIMED]} {
    set scan_enable_timed $::SCAN_ENABLE_TIMED
} elseif {[info exists ::env(SCAN_ENABLE_TIMED)]} {
    set scan_enable_timed $::env(SCAN_ENABLE_TIMED)
}
if {$scan_enable_timed ni {0 1}} {
    error "oatmeal_stb.sdc: SCAN_ENABLE_TIMED is $scan_enable_timed, not 0 or 1"
}

if {$mode eq "scan_shift"} {
    set core_period 10000
    set l2_period   10000
} else {
    set core_period $func_core_period
    set l2_period   1250
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_l2   -period $l2_period   [get_ports clk_l2]

set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -setup 38 [get_clocks clk_l2]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_l2}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register-file macro has a typical view only, so its own arcs get
# twice the derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is held at 0 in func. With SCAN_ENABLE_TIMED it is free in
# scan_shift, so that its paths to both clocks are timed there with the
# 3.0 ns port budget; without it, it is held at 1 there and no sign-off
# check times it. The layout flow leaves it free so that repair also sees
# the shift paths through the scan muxes.
if {$signoff} {
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    } elseif {!$scan_enable_timed} {
        set_case_analysis 1 [get_ports scan_en]
    }
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# The hand-off timing views are written without the driver, since a model
# would otherwise count its delay into every arc, the clock port's too
if {![info exists ::env(HANDOFF_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk_core]
set l2_side   [at_mean_arrival clk_l2]

# ----------------------------------------------------------------------------
# clk_core ports
# ----------------------------------------------------------------------------

set commit_inputs  [get_ports -filter "direction == input" commit*]
set commit_outputs [get_ports -filter "direction == output" commit*]
set load_inputs    [get_ports -filter "direction == input" load*]
set load_outputs   [get_ports -filter "direction == output" load*]
set fwd_outputs    [get_ports fwd*]
set l1_inputs      [get_ports -filter "direction == input" l1_*]
set l1_outputs     [get_ports -filter "direction == output" l1_*]
set scan_inputs    [get_ports {scan_en scan_core_in*}]
set scan_outputs   [get_ports scan_core_out*]

if {$mode eq "func"} {
    # Commit links
    set_input_delay  {*}$core_side -max 360 $commit_inputs
    set_input_delay  {*}$core_side -min 0   $commit_inputs
    set_output_delay {*}$core_side -max 360 $commit_outputs
    set_output_delay {*}$core_side -min 0   $commit_outputs

    # Load requests
    set_input_delay  {*}$core_side -max 360 $load_inputs
    set_input_delay  {*}$core_side -min 0   $load_inputs
    set_output_delay {*}$core_side -max 360 $load_outputs
    set_output_delay {*}$core_side -min 0   $load_outputs

    # Forward responses
    set_output_delay {*}$core_side -max 405 $fwd_outputs
    set_output_delay {*}$core_side -min 0   $fwd_outputs

    # L1 write port
    set_input_delay  {*}$core_side -max 450 $l1_inputs
    set_input_delay  {*}$core_side -min 0   $l1_inputs
    set_output_delay {*}$core_side -max 450 $l1_outputs
    set_output_delay {*}$core_side -min 0   $l1_outputs

    # Scan ports
    set_input_delay  {*}$core_side -max 360 $scan_inputs
    set_input_delay  {*}$core_side -min 0   $scan_inputs
    set_output_delay {*}$core_side -max 405 $scan_outputs
    set_output_delay {*}$core_side -min 0   $scan_outputs
} else {
    set core_inputs  [concat $commit_inputs $load_inputs $l1_inputs $scan_inputs]
    set core_outputs [concat $commit_outputs $load_outputs $fwd_outputs $l1_outputs $scan_outputs]
    set_input_delay  {*}$core_side -max 3000 $core_inputs
    set_input_delay  {*}$core_side -min 0    $core_inputs
    set_output_delay {*}$core_side -max 3000 $core_outputs
    set_output_delay {*}$core_side -min 0    $core_outputs
}

if {$scan_enable_timed} {
    # scan_en reaches the registers and clock gates of both domains, so it
    # has a budget against clk_l2 as well
    if {$mode eq "func"} {
        set_input_delay {*}$l2_side -max 360 -add_delay [get_ports scan_en]
        set_input_delay {*}$l2_side -min 0   -add_delay [get_ports scan_en]
    } else {
        set_input_delay {*}$l2_side -max 3000 -add_delay [get_ports scan_en]
        set_input_delay {*}$l2_side -min 0    -add_delay [get_ports scan_en]
    }
} elseif {!$signoff} {
    # Layout flows before release 2.2 time scan_en against clk_core only, and
    # declare its paths into clk_l2 registers false. No check of theirs times
    # those paths.
    set_false_path -from [get_ports scan_en] -to [get_clocks clk_l2]
}

# ----------------------------------------------------------------------------
# clk_l2 ports
# ----------------------------------------------------------------------------

set l2_inputs         [get_ports -filter "direction == input" l2_*]
set l2_outputs        [get_ports -filter "direction == output" l2_*]
set scan_l2_inputs    [get_ports scan_l2_in]
set scan_l2_outputs   [get_ports scan_l2_out]

if {$mode eq "func"} {
    # L2 link
    set_input_delay  {*}$l2_side -max 690 $l2_inputs
    set_input_delay  {*}$l2_side -min 0   $l2_inputs
    set_output_delay {*}$l2_side -max 690 $l2_outputs
    set_output_delay {*}$l2_side -min 0   $l2_outputs

    # Scan ports
    set_input_delay  {*}$l2_side -max 360 $scan_l2_inputs
    set_input_delay  {*}$l2_side -min 0   $scan_l2_inputs
    set_output_delay {*}$l2_side -max 405 $scan_l2_outputs
    set_output_delay {*}$l2_side -min 0   $scan_l2_outputs
} else {
    set l2_side_inputs  [concat $l2_inputs $scan_l2_inputs]
    set l2_side_outputs [concat $l2_outputs $scan_l2_outputs]
    set_input_delay  {*}$l2_side -max 3000 $l2_side_inputs
    set_input_delay  {*}$l2_side -min 0    $l2_side_inputs
    set_output_delay {*}$l2_side -max 3000 $l2_side_outputs
    set_output_delay {*}$l2_side -min 0    $l2_side_outputs
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset pins have no clock. They assert asynchronously and release
# through their synchronizer, so a bound on their delay is all they need.
set reset_pins [get_ports {rst_core_n rst_l2_n}]
# Bounded to one core period, like the crossings
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_pins
# No hold relation for an asynchronous pin
set_false_path -hold -from $reset_pins

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_l2
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every path between them ends in a two-flop
# synchronizer or in a register that is read only after one has passed it,
# so each is held to one core period of delay, with clock latency left out,
# and its hold check is dropped.

# Gray write pointer into the L2 domain
set write_pointer  [get_cells u_fifo.write_pointer_gray_q*]
set write_sync     [get_cells u_fifo.u_write_pointer_sync.stage1_q*]
# Bounded so that the synchronizer sees one pointer bit move at a time
set_max_delay $crossing_bound -ignore_clock_latency -from $write_pointer -to $write_sync
# No hold relation between asynchronous clocks
set_false_path -hold -from $write_pointer -to $write_sync

# Gray read pointer into the core domain
set read_pointer   [get_cells u_fifo.read_pointer_gray_q*]
set read_sync      [get_cells u_fifo.u_read_pointer_sync.stage1_q*]
# Bounded so that the synchronizer sees one pointer bit move at a time
set_max_delay $crossing_bound -ignore_clock_latency -from $read_pointer -to $read_sync
# No hold relation between asynchronous clocks
set_false_path -hold -from $read_pointer -to $read_sync

# Slot headers read on clk_l2
set slot_headers   [get_cells {u_fifo.header_address_q* u_fifo.header_mask_q*}]
# Headers are written before the write pointer moves and read only once it
# has crossed, so they are stable for two clk_l2 cycles before the read
set_max_delay $crossing_bound -ignore_clock_latency -from $slot_headers -to [get_clocks clk_l2]
# No hold relation between asynchronous clocks
set_false_path -hold -from $slot_headers -to [get_clocks clk_l2]

# Joint clear request into the L2 domain
set request_sync   [get_cells u_reset_control.u_clear_request_sync.stage1_q*]
# Level signal into a two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $request_sync
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to $request_sync

# Joint clear hold into the L2 domain
set hold_sync      [get_cells u_reset_control.u_clear_hold_sync.stage1_q*]
# Level signal into a two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $hold_sync
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to $hold_sync

# Joint clear acknowledge into the core domain
set ack_sync       [get_cells u_reset_control.u_clear_ack_sync.stage1_q*]
# Level signal into a two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_l2] -to $ack_sync
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_l2] -to $ack_sync

# L2 reset state into the core domain
set l2_reset_sync  [get_cells u_reset_control.u_l2_reset_sync.stage1_q*]
# Level signal into a two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_l2] -to $l2_reset_sync
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_l2] -to $l2_reset_sync
