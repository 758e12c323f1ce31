# ============================================================================
# swamphen_wbu.common.toml
# Sign-off settings that both revisions of the top share
# ============================================================================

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
# Macros, with own models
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

# ----------------------------------------------------------------------------
# Crossings between mclk and fclk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["mrst_n", "frst_n"]
reason = "asynchronous reset of each clock domain, asserted at once and released by a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fclk_reset_sync.sync_second"]
to     = ["u_sync_fclk_reset.sync_first"]
reason = "the fclk side's synchronized reset, inverted and taken as data by the two-flop synchronizer u_sync_fclk_reset, so that the fabric link sees the fclk reset as a level on mclk"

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
scheme = "synchroniser"
from   = ["u_fabric_port.flush_owed_fclk"]
reason = "level set when a flush write is taken and cleared when flush done leaves, read on mclk only after the reset walk"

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
