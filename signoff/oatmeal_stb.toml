# ============================================================================
# oatmeal_stb.toml    Sign-off configuration of the store buffer
# ============================================================================

include = "signoff/oatmeal_stb.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/oatmeal_stb.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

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
