# ----------------------------------------------------------------
# ddmc.toml  Sign-off configuration, base revision
# ----------------------------------------------------------------
include = ["signoff/ddmc.limits.toml", "signoff/ddmc_base.limits.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/ddmc/synth/ddmc.v"
def   = "build/ddmc/final.def"
gds   = "build/ddmc/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ddmc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ddmc_shift.sdc"]

# ----------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_dl_n"]
modes  = ["func"]
reason = "port resets, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_stream_fifo.wr_gray", "u_stream_fifo.rd_gray", "u_stream_fifo.wr_flush",
          "u_stream_fifo.rd_hold", "u_stream_fifo.rd_wait"]
reason = "the FIFO's Gray pointers and the levels of its flush handshake, each through a two-stage synchronizer on the far side"

[[crossing]]
scheme = "qualified"
from   = ["u_stream_fifo.storage"]
to     = ["u_downlink.dl_data", "u_downlink.dl_first", "u_downlink.dl_last"]
reason = "FIFO words, read only once the synchronized write pointer shows them written, and held until the read pointer passes them"

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis; the RTL ties the scan outputs low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where scan chain 7 passes from clk_core to clk_dl, with its reset tied high"

# ----------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------
# Merged status records with bit 29 set in only one of the two, in both
# orders, on the first and the last lane
[[extra_bench]]
top       = "ddmc_merge_tb"
files     = ["tb/ddmc_merge_tb.sv"]
plusargs  = ["+channel=0", "+channel=4"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------
# The merge bench catches a status merge that ANDs bit 29. It runs in the
# coverage and mutant checks, which report a failing bench as an error and
# not as a failed item, so its own simulation target stands as the test.
[[fault]]
name    = "cancel_merge_and"
patch   = "tests/faults/cancel_merge_and.patch"
command = "make sim-merge"
says    = "BENCH FAIL"
