# ============================================================================
# wbu_slice.toml
# Sign-off configuration of the channel slice
# ============================================================================

include = ["signoff/wbu_slice.limits.toml", "signoff/wbu_slice.common.toml"]
design  = "designs/wbu_slice.json"
patience = 3

[files]
synth = "build/synth/wbu_slice/synth.v"
def   = "build/wbu_slice/final.def"
gds   = "build/wbu_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wbu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wbu_slice.shift.sdc"]
