# ============================================================================
# wbu_slice.common.toml
# Sign-off settings that both revisions of the slice share
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets, in both modes: the top's share plus 5% for its buffer and wire
# ----------------------------------------------------------------------------

[[timing.port]]
name       = ["l2_*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["ch_*"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

# registered at both ends: 60% for the top's wire of up to 450 um, 40% inside
[[timing.port]]
name       = ["md_*", "cfg_*"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]

# scan ports, timed on the clock of their chain
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# ----------------------------------------------------------------------------
# Macros, with own models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# the top's macros, for the top's testbench around the slice
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Logic that the RTL lacks
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["mrst_n"]
modes  = ["func"]
reason = "the top's reset is synchronized again on the slice's ungated clock, asserted at once and released after two edges"
