# ============================================================================
# swamphen_wbu_eco.toml
# Sign-off of the top's 1.10 GHz ECO revision
# ============================================================================

include = ["signoff/swamphen_wbu.limits.toml", "signoff/swamphen_wbu.bumps.toml",
           "signoff/swamphen_wbu.common.toml"]
design  = "designs/swamphen_wbu.json"
patience = 4

# The layout is given as DEF: the router's database is of a newer schema
# than the OpenROAD that the checks run.
[files]
synth = "build/synth/swamphen_wbu/synth.v"
def   = "build/swamphen_wbu/eco.def"
gds   = "build/swamphen_wbu/eco.gds"

# The frozen netlist is the base's routed one. Pins and outline are fixed
# by the flow's scripts, which the ECO stage does not run.
[frozen]
start = "build/swamphen_wbu/final.v"
keep  = ["ports", "logic", "clock_tree"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/swamphen_wbu.func.sdc", "constraints/mclk_eco.sdc"]
vars = { PERIOD = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/swamphen_wbu.shift.sdc"]

# ----------------------------------------------------------------------------
# The slice of the revision, signed off at the same period
# ----------------------------------------------------------------------------

[[macro]]
name   = "wbu_slice"
lef    = "build/wbu_slice/wbu_slice_eco.routed.lef"
gds    = "build/wbu_slice/eco.gds"
lib    = { slow = "build/wbu_slice/wbu_slice_eco.slow.lib", typical = "build/wbu_slice/wbu_slice_eco.typical.lib", fast = "build/wbu_slice/wbu_slice_eco.fast.lib" }
report = "build/signoff/wbu_slice_eco/report.json"

# ----------------------------------------------------------------------------
# Targets of the revision
# ----------------------------------------------------------------------------

# The workload runs mclk at the revision's period, which the testbench
# takes as its first +period_ns.
[power]
workload = "test=workload +period_ns=0.909"

[[timing.clock]]
name      = ["mclk"]
modes     = ["func"]
period_ns = 0.909

# ECO rounds touch at most 4% of the level's instances. Moves are not
# counted against a netlist start; the ECO stage locks every cell it keeps.
[[goal]]
figure = "eco_touched_share"
value  = "(cells_added + cells_removed + cells_resized) / placed_cells"
max    = 0.04
