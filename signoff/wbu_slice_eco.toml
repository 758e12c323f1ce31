# ============================================================================
# wbu_slice_eco.toml
# Sign-off of the slice's 1.10 GHz revision
# ============================================================================

include = ["signoff/wbu_slice.limits.toml", "signoff/wbu_slice.common.toml"]
design  = "designs/wbu_slice.json"
patience = 3

# The revision is the database that the slice's ECO stage writes from the
# routed slice.
[files]
synth = "build/synth/wbu_slice/synth.v"
def   = "build/wbu_slice/eco.def"
gds   = "build/wbu_slice/eco.gds"

# The frozen netlist is the base's routed one. Pins and outline are fixed
# by the flow's scripts, which the ECO stage does not run.
[frozen]
start = "build/wbu_slice/final.v"
keep  = ["ports", "logic", "clock_tree"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wbu_slice.func.sdc", "constraints/mclk_eco.sdc"]
vars = { PERIOD = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/wbu_slice.shift.sdc"]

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
