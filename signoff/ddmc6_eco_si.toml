# ----------------------------------------------------------------
# ddmc6_eco_si.toml  Six-channel flight revision, metal-only noise cure
# ----------------------------------------------------------------
include = ["signoff/ddmc6.limits.toml", "signoff/ddmc_eco.limits.toml"]
design  = "design6.json"
patience = 3

[vars]
layout = "build/ddmc6-eco-si"

[files]
synth = "build/ddmc6/synth/ddmc.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ddmc_func.sdc"]
vars = { HOLD_UNCERTAINTY_NS = "0.06", MAX_TRANSITION_NS = "0.9" }

[[mode]]
name = "shift"
sdc  = ["constraints/ddmc_shift.sdc"]
vars = { HOLD_UNCERTAINTY_NS = "0.06", MAX_TRANSITION_NS = "0.9" }

# ----------------------------------------------------------------
# Frozen released layout
# ----------------------------------------------------------------
[frozen]
start  = "build/ddmc6-eco/final.def"
keep   = ["netlist", "ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "metal-only revision of the released flight layout of release 1.1: only the wiring of nets over the coupling noise limit, and of the neighbours that the router moved for them, may change"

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
defines   = ["DDMC_NUM_CHANNELS=6"]
plusargs  = ["+channel=0", "+channel=5"]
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
command = "make sim-merge BLOCK=ddmc6"
says    = "BENCH FAIL"
