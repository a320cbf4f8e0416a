# ============================================================================
# oatmeal_stb_metal.limits.toml    Targets of the metal-only release 2.1
# ============================================================================

kind = "block"
kit  = "asap7"

# Ceiling on synthesized cells: twice the 85,000 cells planned as placed
cells = 170000

[limits]
ir_drop_pct = 3.0

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 0.833

# Functional clocks
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_l2"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.038]

# Scan shift clocks
[[timing.clock]]
name           = "clk_core"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_l2"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.038]

# L2 link, on clk_l2
[[timing.port]]
name      = ["l2_*"]
modes     = ["func"]
input_ns  = [0.0, 0.69]
output_ns = [0.0, 0.69]

# L1 write port; the ready input takes the interface's figure too
[[timing.port]]
name      = ["l1_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Forward responses
[[timing.port]]
name      = ["fwd*"]
modes     = ["func"]
output_ns = [0.0, 0.405]

# Commit links; the ready output takes the interface's figure too
[[timing.port]]
name      = ["commit*"]
modes     = ["func"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

# Load requests; the ready output takes the interface's figure too
[[timing.port]]
name      = ["load*"]
modes     = ["func"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

# Other ports in functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.405]

# Every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads outside the block
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Layout and power
# ----------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis
[power]
macro_mw.fakeregfile_64x64 = 2.0

# ----------------------------------------------------------------------------
# Throughput and forwarding latency of the sustained workload
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_drain_per_kcycle"
min    = 990

[[goal]]
figure = "bench_fwd_latency_cycles"
max    = 6

# ----------------------------------------------------------------------------
# Outline of the tile slot, as released: 212.112 x 132.570 um, 66% utilization
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 28119.7

# ----------------------------------------------------------------------------
# Metal-only change on the 2.1 base: its cells, places, pins and outline
# stay, and so do the wires and vias above M5
# ----------------------------------------------------------------------------

[frozen]
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
reason = "release 2.1 changes only M1 to M5 and V1 to V4 of the 2.1 base"
