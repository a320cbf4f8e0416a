# ============================================================================
# oatmeal_stb.toml    Sign-off configuration of the store buffer
# ============================================================================

include = "signoff/oatmeal_stb.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/oatmeal_stb.v"
def   = "build/final/oatmeal_stb.def"
gds   = "build/final/oatmeal_stb.gds"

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

[[mode]]
name = "func"
sdc  = ["constraints/oatmeal_stb.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/oatmeal_stb.sdc"]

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

# Each patch takes one fix of the design review out of the RTL
[[fault]]
patch = "tests/faults/r1_release_pointer.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r2_order_record.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r3_second_free_entry.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r4_inflight_count.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r5_core_reset_pointer.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r6_ready_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r9_forward_edges.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/s1_skid_budget.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/s2_close_at_once.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/s3_joint_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/s3_clear_hold.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/s4_reset_copy.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/s5_refusal_count.patch"
fails = "bench"
