# ============================================================================
# oatmeal_stb_retire.toml    Sign-off configuration of release 2.2
# ============================================================================

include  = "signoff/oatmeal_stb_1g2.limits.toml"
design   = "design_retire.json"
patience = 3

# Release 2.2 is release 2.1's function with lines retired only once the
# L2 has taken them (the RTL and testbench that make retire-sources writes),
# laid out anew by make retire with scan_en timed
[files]
synth = "build/retire/synth/oatmeal_stb.v"
def   = "build/retire/final/oatmeal_stb.def"
gds   = "build/retire/final/oatmeal_stb.gds"

# ----------------------------------------------------------------------------
# Corners of the updated kit
# ----------------------------------------------------------------------------

[[corner]]
name = "SS"
lib  = ["build/kit_update/lib/asap7sc7p5t_*_SS_nldm_*.lib*"]
rcx  = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
lib  = ["build/kit_update/lib/asap7sc7p5t_*_TT_nldm_*.lib*"]
rcx  = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
lib  = ["build/kit_update/lib/asap7sc7p5t_*_FF_nldm_*.lib*"]
rcx  = "build/kit_update/rcx_patterns.rules"

# ----------------------------------------------------------------------------
# Release database
# ----------------------------------------------------------------------------

# Release 2.2 is laid out anew in release 2.0's tile slot. The start is
# release 2.0's floorplan as the committed file gives it (outline, macros
# and signal pins), so placement holds the macros where they were, and
# every standard cell may move.
[frozen]
start  = "flow/release_2_0_floorplan.def"
keep   = ["outline", "pins", "pin_order", "ports", "placement"]
reason = "release 2.2 is a new layout in release 2.0's tile slot: outline, pins, pin order, ports and macro places stay as released"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model of this register file has other port names
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The constraints take the grade's core period, which also sets the bound
# on the crossings and resets, and time scan_en in scan_shift
[[mode]]
name = "func"
sdc  = ["constraints/oatmeal_stb.sdc"]
vars = { CORE_PERIOD_PS = "833", SCAN_ENABLE_TIMED = "1" }

[[mode]]
name = "scan_shift"
sdc  = ["constraints/oatmeal_stb.sdc"]
vars = { CORE_PERIOD_PS = "833", SCAN_ENABLE_TIMED = "1" }

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Store and load addresses name a 16-byte chunk, so their low four bits are
# ignored by the interface definition.
[[allow]]
what   = "unread_input"
names  = ["commit0_addr[0]",
          "commit0_addr[1]",
          "commit0_addr[2]",
          "commit0_addr[3]",
          "commit1_addr[0]",
          "commit1_addr[1]",
          "commit1_addr[2]",
          "commit1_addr[3]",
          "load0_addr[0]",
          "load0_addr[1]",
          "load0_addr[2]",
          "load0_addr[3]",
          "load1_addr[0]",
          "load1_addr[1]",
          "load1_addr[2]",
          "load1_addr[3]"]
reason = "addresses are chunk addresses; bits 3 to 0 are ignored by definition"

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_core_in*", "scan_core_out*", "scan_l2_in", "scan_l2_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_l2_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into its own domain's reset synchronizer"

# With scan_en free in scan shift, the check also follows the reset pins in
# that mode, where they enter the same synchronizers
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_l2_n"]
modes  = ["scan_shift"]
reason = "in scan shift the asynchronous reset pins still enter only their own domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_pointer_gray_q", "u_fifo.read_pointer_gray_q"]
reason = "Gray-coded line pointers of the crossing FIFO, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_control.clear_request_q", "u_reset_control.clear_hold_q", "u_reset_control.clear_ack_q", "u_l2_reset.delay2_q"]
reason = "joint-clear request, hold and acknowledge levels, and the L2 reset state seen by the core domain"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.header_address_q", "u_fifo.header_mask_q"]
reason = "slot headers are written before the write pointer publishes the slot and are read only behind the synchronized pointer"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Release 2.2's own fault, a line retired in the cycle of its fourth beat,
# then release 2.1's (the old reset value of the timeout) and release 1.1's
# (findings C1 to C4 of the change's review and the release's findings).
# Each is planted in the patched RTL that make retire-sources writes, which
# also copies the earlier releases' fault patches onto that RTL's folder.
# C5 is a port rule, held by the project's port-register check.

[[fault]]
patch = "tests/faults/retire/retire_at_fourth_beat.patch"
fails = "bench"

[[fault]]
patch = "build/retire/faults/timeout_reset_64.patch"
fails = "bench"

[[fault]]
patch = "build/retire/faults/c1_early_completion.patch"
fails = "bench"

[[fault]]
patch = "build/retire/faults/c2_repeat_flush.patch"
fails = "bench"

[[fault]]
patch = "build/retire/faults/c3_late_flush.patch"
fails = "bench"

[[fault]]
patch = "build/retire/faults/c4_room_test.patch"
fails = "bench"

[[fault]]
patch = "build/retire/faults/r1_release_pointer.patch"
fails = "bench"

[[fault]]
patch = "build/retire/faults/r2_order_record.patch"
fails = "bench"

[[fault]]
patch = "build/retire/faults/r3_second_free_entry.patch"
fails = "bench"

[[fault]]
patch = "build/retire/faults/r4_inflight_count.patch"
fails = "bench"

[[fault]]
patch = "build/retire/faults/r5_core_reset_pointer.patch"
fails = "bench"

[[fault]]
patch = "build/retire/faults/r6_ready_clear.patch"
fails = "bench"

[[fault]]
patch = "build/retire/faults/r9_forward_edges.patch"
fails = "bench"

[[fault]]
patch = "build/retire/faults/s1_skid_budget.patch"
fails = "bench"

[[fault]]
patch = "build/retire/faults/s2_close_at_once.patch"
fails = "bench"

[[fault]]
patch = "build/retire/faults/s3_clear_hold.patch"
fails = "bench"

[[fault]]
patch = "build/retire/faults/s3_joint_clear.patch"
fails = "bench"

[[fault]]
patch = "build/retire/faults/s4_reset_copy.patch"
fails = "bench"

[[fault]]
patch = "build/retire/faults/s5_refusal_count.patch"
fails = "bench"
