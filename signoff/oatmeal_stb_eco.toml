# ============================================================================
# oatmeal_stb_eco.toml    Sign-off configuration of the kit-update ECO
# ============================================================================

include  = "signoff/oatmeal_stb_eco.limits.toml"
design   = "design.json"
patience = 3

# The logic is frozen, so the synthesized netlist stays the frozen design's
[files]
synth = "build/synth/oatmeal_stb.v"
def   = "build/eco/oatmeal_stb.def"
gds   = "build/eco/oatmeal_stb.gds"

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
# Frozen database
# ----------------------------------------------------------------------------

[frozen]
start  = "build/final/oatmeal_stb.def"
keep   = ["outline", "pins", "pin_order", "ports", "logic"]
reason = "the kit update is an ECO on the frozen routed database: outline, pins and ports stay, and cells may only be swapped, sized or buffered"

# Every change counts against the bar here, the replacements too, so this
# bound is stricter than the bar on changes beyond the replacements. The
# exact share is checked on the ECO's report and DEFs (make check-eco).
# 92,959 is the frozen netlist's instance count, macros included and taps
# and fill left out, since no figure of the run gives it.
[[goal]]
figure = "eco_changed_pct"
value  = "(cells_added + cells_resized + cells_moved) / 92959 * 100"
max    = 8.0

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
