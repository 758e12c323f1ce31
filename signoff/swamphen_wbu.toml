# ============================================================================
# swamphen_wbu.toml
# Sign-off configuration of the writeback unit top
# ============================================================================

include = "signoff/swamphen_wbu.limits.toml"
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
vars = { PERIOD = "952" }

[[mode]]
name = "shift"
sdc  = ["constraints/swamphen_wbu.shift.sdc"]

# ----------------------------------------------------------------------------
# Ports: shift mode keeps the functional shares of its own period
# ----------------------------------------------------------------------------

[[timing.port]]
name       = ["l2_*"]
modes      = ["shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = ["ch_*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["fab_*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan ports, timed on the clock of their chain while shifting
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# ----------------------------------------------------------------------------
# Macros, with own models, and the hardened slice
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "wbu_slice"
lef  = "build/wbu_slice/wbu_slice.routed.lef"
gds  = "build/wbu_slice/final.gds"
lib  = { slow = "build/wbu_slice/wbu_slice.slow.lib", typical = "build/wbu_slice/wbu_slice.typical.lib", fast = "build/wbu_slice/wbu_slice.fast.lib" }

# ----------------------------------------------------------------------------
# Power: feed points of the assumed bumps
# ----------------------------------------------------------------------------

# Each rail has a bump every 40 um in both directions, VSS offset from VDD
# by 20 um in each, as the integration notes assume. A bump is fed at up to
# three points along each M9 strap of its rail under its 20 um pad.
[power]
sources.VDD = [
  ["M9", 26.080, 18.080], ["M9", 26.080, 26.080], ["M9", 26.080, 34.080], ["M9", 26.080, 58.080],
  ["M9", 26.080, 66.080], ["M9", 26.080, 74.080], ["M9", 26.080, 98.080], ["M9", 26.080, 106.080],
  ["M9", 26.080, 114.080], ["M9", 26.080, 138.080], ["M9", 26.080, 146.080], ["M9", 26.080, 154.080],
  ["M9", 26.080, 178.080], ["M9", 26.080, 186.080], ["M9", 66.080, 18.080], ["M9", 66.080, 26.080],
  ["M9", 66.080, 34.080], ["M9", 66.080, 58.080], ["M9", 66.080, 66.080], ["M9", 66.080, 74.080],
  ["M9", 66.080, 98.080], ["M9", 66.080, 106.080], ["M9", 66.080, 114.080], ["M9", 66.080, 138.080],
  ["M9", 66.080, 146.080], ["M9", 66.080, 154.080], ["M9", 66.080, 178.080], ["M9", 66.080, 186.080],
  ["M9", 106.080, 18.080], ["M9", 106.080, 26.080], ["M9", 106.080, 34.080], ["M9", 106.080, 58.080],
  ["M9", 106.080, 66.080], ["M9", 106.080, 74.080], ["M9", 106.080, 98.080], ["M9", 106.080, 106.080],
  ["M9", 106.080, 114.080], ["M9", 106.080, 138.080], ["M9", 106.080, 146.080], ["M9", 106.080, 154.080],
  ["M9", 106.080, 178.080], ["M9", 106.080, 186.080], ["M9", 146.080, 18.080], ["M9", 146.080, 26.080],
  ["M9", 146.080, 34.080], ["M9", 146.080, 58.080], ["M9", 146.080, 66.080], ["M9", 146.080, 74.080],
  ["M9", 146.080, 98.080], ["M9", 146.080, 106.080], ["M9", 146.080, 114.080], ["M9", 146.080, 138.080],
  ["M9", 146.080, 146.080], ["M9", 146.080, 154.080], ["M9", 146.080, 178.080], ["M9", 146.080, 186.080],
  ["M9", 186.080, 18.080], ["M9", 186.080, 26.080], ["M9", 186.080, 34.080], ["M9", 186.080, 58.080],
  ["M9", 186.080, 66.080], ["M9", 186.080, 74.080], ["M9", 186.080, 98.080], ["M9", 186.080, 106.080],
  ["M9", 186.080, 114.080], ["M9", 186.080, 138.080], ["M9", 186.080, 146.080], ["M9", 186.080, 154.080],
  ["M9", 186.080, 178.080], ["M9", 186.080, 186.080], ["M9", 226.080, 18.080], ["M9", 226.080, 26.080],
  ["M9", 226.080, 34.080], ["M9", 226.080, 58.080], ["M9", 226.080, 66.080], ["M9", 226.080, 74.080],
  ["M9", 226.080, 98.080], ["M9", 226.080, 106.080], ["M9", 226.080, 114.080], ["M9", 226.080, 138.080],
  ["M9", 226.080, 146.080], ["M9", 226.080, 154.080], ["M9", 226.080, 178.080], ["M9", 226.080, 186.080],
  ["M9", 266.080, 18.080], ["M9", 266.080, 26.080], ["M9", 266.080, 34.080], ["M9", 266.080, 58.080],
  ["M9", 266.080, 66.080], ["M9", 266.080, 74.080], ["M9", 266.080, 98.080], ["M9", 266.080, 106.080],
  ["M9", 266.080, 114.080], ["M9", 266.080, 138.080], ["M9", 266.080, 146.080], ["M9", 266.080, 154.080],
  ["M9", 266.080, 178.080], ["M9", 266.080, 186.080], ["M9", 306.080, 18.080], ["M9", 306.080, 26.080],
  ["M9", 306.080, 34.080], ["M9", 306.080, 58.080], ["M9", 306.080, 66.080], ["M9", 306.080, 74.080],
  ["M9", 306.080, 98.080], ["M9", 306.080, 106.080], ["M9", 306.080, 114.080], ["M9", 306.080, 138.080],
  ["M9", 306.080, 146.080], ["M9", 306.080, 154.080], ["M9", 306.080, 178.080], ["M9", 306.080, 186.080],
  ["M9", 346.080, 18.080], ["M9", 346.080, 26.080], ["M9", 346.080, 34.080], ["M9", 346.080, 58.080],
  ["M9", 346.080, 66.080], ["M9", 346.080, 74.080], ["M9", 346.080, 98.080], ["M9", 346.080, 106.080],
  ["M9", 346.080, 114.080], ["M9", 346.080, 138.080], ["M9", 346.080, 146.080], ["M9", 346.080, 154.080],
  ["M9", 346.080, 178.080], ["M9", 346.080, 186.080], ["M9", 386.080, 18.080], ["M9", 386.080, 26.080],
  ["M9", 386.080, 34.080], ["M9", 386.080, 58.080], ["M9", 386.080, 66.080], ["M9", 386.080, 74.080],
  ["M9", 386.080, 98.080], ["M9", 386.080, 106.080], ["M9", 386.080, 114.080], ["M9", 386.080, 138.080],
  ["M9", 386.080, 146.080], ["M9", 386.080, 154.080], ["M9", 386.080, 178.080], ["M9", 386.080, 186.080],
  ["M9", 426.080, 18.080], ["M9", 426.080, 26.080], ["M9", 426.080, 34.080], ["M9", 426.080, 58.080],
  ["M9", 426.080, 66.080], ["M9", 426.080, 74.080], ["M9", 426.080, 98.080], ["M9", 426.080, 106.080],
  ["M9", 426.080, 114.080], ["M9", 426.080, 138.080], ["M9", 426.080, 146.080], ["M9", 426.080, 154.080],
  ["M9", 426.080, 178.080], ["M9", 426.080, 186.080], ["M9", 466.080, 18.080], ["M9", 466.080, 26.080],
  ["M9", 466.080, 34.080], ["M9", 466.080, 58.080], ["M9", 466.080, 66.080], ["M9", 466.080, 74.080],
  ["M9", 466.080, 98.080], ["M9", 466.080, 106.080], ["M9", 466.080, 114.080], ["M9", 466.080, 138.080],
  ["M9", 466.080, 146.080], ["M9", 466.080, 154.080], ["M9", 466.080, 178.080], ["M9", 466.080, 186.080],
  ["M9", 506.080, 18.080], ["M9", 506.080, 26.080], ["M9", 506.080, 34.080], ["M9", 506.080, 58.080],
  ["M9", 506.080, 66.080], ["M9", 506.080, 74.080], ["M9", 506.080, 98.080], ["M9", 506.080, 106.080],
  ["M9", 506.080, 114.080], ["M9", 506.080, 138.080], ["M9", 506.080, 146.080], ["M9", 506.080, 154.080],
  ["M9", 506.080, 178.080], ["M9", 506.080, 186.080], ["M9", 546.080, 18.080], ["M9", 546.080, 26.080],
  ["M9", 546.080, 34.080], ["M9", 546.080, 58.080], ["M9", 546.080, 66.080], ["M9", 546.080, 74.080],
  ["M9", 546.080, 98.080], ["M9", 546.080, 106.080], ["M9", 546.080, 114.080], ["M9", 546.080, 138.080],
  ["M9", 546.080, 146.080], ["M9", 546.080, 154.080], ["M9", 546.080, 178.080], ["M9", 546.080, 186.080],
  ["M9", 586.080, 18.080], ["M9", 586.080, 26.080], ["M9", 586.080, 34.080], ["M9", 586.080, 58.080],
  ["M9", 586.080, 66.080], ["M9", 586.080, 74.080], ["M9", 586.080, 98.080], ["M9", 586.080, 106.080],
  ["M9", 586.080, 114.080], ["M9", 586.080, 138.080], ["M9", 586.080, 146.080], ["M9", 586.080, 154.080],
  ["M9", 586.080, 178.080], ["M9", 586.080, 186.080]
]
sources.VSS = [
  ["M9", 36.080, 38.080], ["M9", 36.080, 46.080], ["M9", 36.080, 54.080], ["M9", 56.080, 38.080],
  ["M9", 56.080, 46.080], ["M9", 56.080, 54.080], ["M9", 36.080, 78.080], ["M9", 36.080, 86.080],
  ["M9", 36.080, 94.080], ["M9", 56.080, 78.080], ["M9", 56.080, 86.080], ["M9", 56.080, 94.080],
  ["M9", 36.080, 118.080], ["M9", 36.080, 126.080], ["M9", 36.080, 134.080], ["M9", 56.080, 118.080],
  ["M9", 56.080, 126.080], ["M9", 56.080, 134.080], ["M9", 36.080, 158.080], ["M9", 36.080, 166.080],
  ["M9", 36.080, 174.080], ["M9", 56.080, 158.080], ["M9", 56.080, 166.080], ["M9", 56.080, 174.080],
  ["M9", 76.080, 38.080], ["M9", 76.080, 46.080], ["M9", 76.080, 54.080], ["M9", 96.080, 38.080],
  ["M9", 96.080, 46.080], ["M9", 96.080, 54.080], ["M9", 76.080, 78.080], ["M9", 76.080, 86.080],
  ["M9", 76.080, 94.080], ["M9", 96.080, 78.080], ["M9", 96.080, 86.080], ["M9", 96.080, 94.080],
  ["M9", 76.080, 118.080], ["M9", 76.080, 126.080], ["M9", 76.080, 134.080], ["M9", 96.080, 118.080],
  ["M9", 96.080, 126.080], ["M9", 96.080, 134.080], ["M9", 76.080, 158.080], ["M9", 76.080, 166.080],
  ["M9", 76.080, 174.080], ["M9", 96.080, 158.080], ["M9", 96.080, 166.080], ["M9", 96.080, 174.080],
  ["M9", 116.080, 38.080], ["M9", 116.080, 46.080], ["M9", 116.080, 54.080], ["M9", 136.080, 38.080],
  ["M9", 136.080, 46.080], ["M9", 136.080, 54.080], ["M9", 116.080, 78.080], ["M9", 116.080, 86.080],
  ["M9", 116.080, 94.080], ["M9", 136.080, 78.080], ["M9", 136.080, 86.080], ["M9", 136.080, 94.080],
  ["M9", 116.080, 118.080], ["M9", 116.080, 126.080], ["M9", 116.080, 134.080], ["M9", 136.080, 118.080],
  ["M9", 136.080, 126.080], ["M9", 136.080, 134.080], ["M9", 116.080, 158.080], ["M9", 116.080, 166.080],
  ["M9", 116.080, 174.080], ["M9", 136.080, 158.080], ["M9", 136.080, 166.080], ["M9", 136.080, 174.080],
  ["M9", 156.080, 38.080], ["M9", 156.080, 46.080], ["M9", 156.080, 54.080], ["M9", 176.080, 38.080],
  ["M9", 176.080, 46.080], ["M9", 176.080, 54.080], ["M9", 156.080, 78.080], ["M9", 156.080, 86.080],
  ["M9", 156.080, 94.080], ["M9", 176.080, 78.080], ["M9", 176.080, 86.080], ["M9", 176.080, 94.080],
  ["M9", 156.080, 118.080], ["M9", 156.080, 126.080], ["M9", 156.080, 134.080], ["M9", 176.080, 118.080],
  ["M9", 176.080, 126.080], ["M9", 176.080, 134.080], ["M9", 156.080, 158.080], ["M9", 156.080, 166.080],
  ["M9", 156.080, 174.080], ["M9", 176.080, 158.080], ["M9", 176.080, 166.080], ["M9", 176.080, 174.080],
  ["M9", 196.080, 38.080], ["M9", 196.080, 46.080], ["M9", 196.080, 54.080], ["M9", 216.080, 38.080],
  ["M9", 216.080, 46.080], ["M9", 216.080, 54.080], ["M9", 196.080, 78.080], ["M9", 196.080, 86.080],
  ["M9", 196.080, 94.080], ["M9", 216.080, 78.080], ["M9", 216.080, 86.080], ["M9", 216.080, 94.080],
  ["M9", 196.080, 118.080], ["M9", 196.080, 126.080], ["M9", 196.080, 134.080], ["M9", 216.080, 118.080],
  ["M9", 216.080, 126.080], ["M9", 216.080, 134.080], ["M9", 196.080, 158.080], ["M9", 196.080, 166.080],
  ["M9", 196.080, 174.080], ["M9", 216.080, 158.080], ["M9", 216.080, 166.080], ["M9", 216.080, 174.080],
  ["M9", 236.080, 38.080], ["M9", 236.080, 46.080], ["M9", 236.080, 54.080], ["M9", 256.080, 38.080],
  ["M9", 256.080, 46.080], ["M9", 256.080, 54.080], ["M9", 236.080, 78.080], ["M9", 236.080, 86.080],
  ["M9", 236.080, 94.080], ["M9", 256.080, 78.080], ["M9", 256.080, 86.080], ["M9", 256.080, 94.080],
  ["M9", 236.080, 118.080], ["M9", 236.080, 126.080], ["M9", 236.080, 134.080], ["M9", 256.080, 118.080],
  ["M9", 256.080, 126.080], ["M9", 256.080, 134.080], ["M9", 236.080, 158.080], ["M9", 236.080, 166.080],
  ["M9", 236.080, 174.080], ["M9", 256.080, 158.080], ["M9", 256.080, 166.080], ["M9", 256.080, 174.080],
  ["M9", 276.080, 38.080], ["M9", 276.080, 46.080], ["M9", 276.080, 54.080], ["M9", 296.080, 38.080],
  ["M9", 296.080, 46.080], ["M9", 296.080, 54.080], ["M9", 276.080, 78.080], ["M9", 276.080, 86.080],
  ["M9", 276.080, 94.080], ["M9", 296.080, 78.080], ["M9", 296.080, 86.080], ["M9", 296.080, 94.080],
  ["M9", 276.080, 118.080], ["M9", 276.080, 126.080], ["M9", 276.080, 134.080], ["M9", 296.080, 118.080],
  ["M9", 296.080, 126.080], ["M9", 296.080, 134.080], ["M9", 276.080, 158.080], ["M9", 276.080, 166.080],
  ["M9", 276.080, 174.080], ["M9", 296.080, 158.080], ["M9", 296.080, 166.080], ["M9", 296.080, 174.080],
  ["M9", 316.080, 38.080], ["M9", 316.080, 46.080], ["M9", 316.080, 54.080], ["M9", 336.080, 38.080],
  ["M9", 336.080, 46.080], ["M9", 336.080, 54.080], ["M9", 316.080, 78.080], ["M9", 316.080, 86.080],
  ["M9", 316.080, 94.080], ["M9", 336.080, 78.080], ["M9", 336.080, 86.080], ["M9", 336.080, 94.080],
  ["M9", 316.080, 118.080], ["M9", 316.080, 126.080], ["M9", 316.080, 134.080], ["M9", 336.080, 118.080],
  ["M9", 336.080, 126.080], ["M9", 336.080, 134.080], ["M9", 316.080, 158.080], ["M9", 316.080, 166.080],
  ["M9", 316.080, 174.080], ["M9", 336.080, 158.080], ["M9", 336.080, 166.080], ["M9", 336.080, 174.080],
  ["M9", 356.080, 38.080], ["M9", 356.080, 46.080], ["M9", 356.080, 54.080], ["M9", 376.080, 38.080],
  ["M9", 376.080, 46.080], ["M9", 376.080, 54.080], ["M9", 356.080, 78.080], ["M9", 356.080, 86.080],
  ["M9", 356.080, 94.080], ["M9", 376.080, 78.080], ["M9", 376.080, 86.080], ["M9", 376.080, 94.080],
  ["M9", 356.080, 118.080], ["M9", 356.080, 126.080], ["M9", 356.080, 134.080], ["M9", 376.080, 118.080],
  ["M9", 376.080, 126.080], ["M9", 376.080, 134.080], ["M9", 356.080, 158.080], ["M9", 356.080, 166.080],
  ["M9", 356.080, 174.080], ["M9", 376.080, 158.080], ["M9", 376.080, 166.080], ["M9", 376.080, 174.080],
  ["M9", 396.080, 38.080], ["M9", 396.080, 46.080], ["M9", 396.080, 54.080], ["M9", 416.080, 38.080],
  ["M9", 416.080, 46.080], ["M9", 416.080, 54.080], ["M9", 396.080, 78.080], ["M9", 396.080, 86.080],
  ["M9", 396.080, 94.080], ["M9", 416.080, 78.080], ["M9", 416.080, 86.080], ["M9", 416.080, 94.080],
  ["M9", 396.080, 118.080], ["M9", 396.080, 126.080], ["M9", 396.080, 134.080], ["M9", 416.080, 118.080],
  ["M9", 416.080, 126.080], ["M9", 416.080, 134.080], ["M9", 396.080, 158.080], ["M9", 396.080, 166.080],
  ["M9", 396.080, 174.080], ["M9", 416.080, 158.080], ["M9", 416.080, 166.080], ["M9", 416.080, 174.080],
  ["M9", 436.080, 38.080], ["M9", 436.080, 46.080], ["M9", 436.080, 54.080], ["M9", 456.080, 38.080],
  ["M9", 456.080, 46.080], ["M9", 456.080, 54.080], ["M9", 436.080, 78.080], ["M9", 436.080, 86.080],
  ["M9", 436.080, 94.080], ["M9", 456.080, 78.080], ["M9", 456.080, 86.080], ["M9", 456.080, 94.080],
  ["M9", 436.080, 118.080], ["M9", 436.080, 126.080], ["M9", 436.080, 134.080], ["M9", 456.080, 118.080],
  ["M9", 456.080, 126.080], ["M9", 456.080, 134.080], ["M9", 436.080, 158.080], ["M9", 436.080, 166.080],
  ["M9", 436.080, 174.080], ["M9", 456.080, 158.080], ["M9", 456.080, 166.080], ["M9", 456.080, 174.080],
  ["M9", 476.080, 38.080], ["M9", 476.080, 46.080], ["M9", 476.080, 54.080], ["M9", 496.080, 38.080],
  ["M9", 496.080, 46.080], ["M9", 496.080, 54.080], ["M9", 476.080, 78.080], ["M9", 476.080, 86.080],
  ["M9", 476.080, 94.080], ["M9", 496.080, 78.080], ["M9", 496.080, 86.080], ["M9", 496.080, 94.080],
  ["M9", 476.080, 118.080], ["M9", 476.080, 126.080], ["M9", 476.080, 134.080], ["M9", 496.080, 118.080],
  ["M9", 496.080, 126.080], ["M9", 496.080, 134.080], ["M9", 476.080, 158.080], ["M9", 476.080, 166.080],
  ["M9", 476.080, 174.080], ["M9", 496.080, 158.080], ["M9", 496.080, 166.080], ["M9", 496.080, 174.080],
  ["M9", 516.080, 38.080], ["M9", 516.080, 46.080], ["M9", 516.080, 54.080], ["M9", 536.080, 38.080],
  ["M9", 536.080, 46.080], ["M9", 536.080, 54.080], ["M9", 516.080, 78.080], ["M9", 516.080, 86.080],
  ["M9", 516.080, 94.080], ["M9", 536.080, 78.080], ["M9", 536.080, 86.080], ["M9", 536.080, 94.080],
  ["M9", 516.080, 118.080], ["M9", 516.080, 126.080], ["M9", 516.080, 134.080], ["M9", 536.080, 118.080],
  ["M9", 536.080, 126.080], ["M9", 536.080, 134.080], ["M9", 516.080, 158.080], ["M9", 516.080, 166.080],
  ["M9", 516.080, 174.080], ["M9", 536.080, 158.080], ["M9", 536.080, 166.080], ["M9", 536.080, 174.080],
  ["M9", 556.080, 38.080], ["M9", 556.080, 46.080], ["M9", 556.080, 54.080], ["M9", 576.080, 38.080],
  ["M9", 576.080, 46.080], ["M9", 576.080, 54.080], ["M9", 556.080, 78.080], ["M9", 556.080, 86.080],
  ["M9", 556.080, 94.080], ["M9", 576.080, 78.080], ["M9", 576.080, 86.080], ["M9", 576.080, 94.080],
  ["M9", 556.080, 118.080], ["M9", 556.080, 126.080], ["M9", 556.080, 134.080], ["M9", 576.080, 118.080],
  ["M9", 576.080, 126.080], ["M9", 576.080, 134.080], ["M9", 556.080, 158.080], ["M9", 556.080, 166.080],
  ["M9", 556.080, 174.080], ["M9", 576.080, 158.080], ["M9", 576.080, 166.080], ["M9", 576.080, 174.080],
  ["M9", 596.080, 38.080], ["M9", 596.080, 46.080], ["M9", 596.080, 54.080], ["M9", 596.080, 78.080],
  ["M9", 596.080, 86.080], ["M9", 596.080, 94.080], ["M9", 596.080, 118.080], ["M9", 596.080, 126.080],
  ["M9", 596.080, 134.080], ["M9", 596.080, 158.080], ["M9", 596.080, 166.080], ["M9", 596.080, 174.080]
]

# ----------------------------------------------------------------------------
# Crossings between mclk and fclk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["mrst_n", "frst_n"]
reason = "asynchronous reset of each clock domain, asserted at once and released by a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "reset"
from   = ["u_fclk_reset_sync.sync_second"]
reason = "the fclk side's synchronized reset, which the mclk side takes as an asynchronous reset of its own two-flop synchronizer, so that the fabric port sees frst_n on mclk"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
reason = "scan inputs move only while shifting; in functional mode scan_en is low and every flip-flop behind them in the slices takes its functional input"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fabric_port.u_out_fifo.write_gray*", "u_fabric_port.u_out_fifo.free_gray*",
          "u_fabric_port.u_in_fifo.write_gray*", "u_fabric_port.u_in_fifo.free_gray*"]
reason = "Gray-coded pointers of the packet FIFOs, of which one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fabric_port.clear_ack", "u_fabric_port.fclk_request",
          "u_fabric_port.clear_request", "u_fabric_port.link_open"]
reason = "levels of the FIFO clearing handshake, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_fabric_port.u_out_fifo.storage*", "u_fabric_port.u_in_fifo.storage*"]
reason = "FIFO words, loaded on the other clock only under the synchronized write pointer"

# ----------------------------------------------------------------------------
# Logic that the RTL lacks
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after global placement"

# ----------------------------------------------------------------------------
# Throughput from unaligned sequential streams (the testbench's unaligned run)
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_unaligned_stall_cycles"
max = 0

[[goal]]
figure = "bench_unaligned_cycles_per_32"
max = 34
