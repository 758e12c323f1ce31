# ============================================================================
# swamphen_wbu.toml
# Sign-off configuration of the writeback unit top
# ============================================================================

include = ["signoff/swamphen_wbu.limits.toml", "signoff/swamphen_wbu.bumps.toml",
           "signoff/swamphen_wbu.common.toml"]
design  = "designs/swamphen_wbu.json"
patience = 4

# The layout is given as DEF: the router's database is of a newer schema
# than the OpenROAD that the checks run.
[files]
synth = "build/synth/swamphen_wbu/synth.v"
def   = "build/swamphen_wbu/final.def"
gds   = "build/swamphen_wbu/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/swamphen_wbu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/swamphen_wbu.shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened slice
# ----------------------------------------------------------------------------

[[macro]]
name = "wbu_slice"
lef  = "build/wbu_slice/wbu_slice.routed.lef"
gds  = "build/wbu_slice/final.gds"
lib  = { slow = "build/wbu_slice/wbu_slice.slow.lib", typical = "build/wbu_slice/wbu_slice.typical.lib", fast = "build/wbu_slice/wbu_slice.fast.lib" }
