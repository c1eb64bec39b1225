# ----------------------------------------------------------------
# ddmc6_eco.toml  Sign-off configuration of the six-channel derivative, late change revision
# ----------------------------------------------------------------
include = ["signoff/ddmc6.limits.toml", "signoff/ddmc_eco.limits.toml"]
design  = "design6.json"
patience = 3

[vars]
layout = "build/ddmc6-eco"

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
# Frozen base layout
# ----------------------------------------------------------------
[frozen]
start  = "build/ddmc6/final.def"
keep   = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# begin: moved cells, written by eco/frozen_except.py from the ECO change report
except = [
  "gen_lane[0].u_lane._0981_",
  "gen_lane[1].u_lane.u_accumulate._0697_",
  "gen_lane[1].u_lane.u_accumulate._0741_",
  "gen_lane[4].u_lane._0886_",
  "gen_lane[5].u_lane._1017_",
  "gen_lane[5].u_lane.u_accumulate._0524_",
  "gen_lane[5].u_lane.u_peak._1268_",
  "rebuffer276",
  "rebuffer280",
  "rebuffer444",
  "rebuffer447",
  "rebuffer449",
  "rebuffer2450",
  "rebuffer3206",
  "rebuffer3213",
  "rebuffer3356",
  "rebuffer3581",
  "rebuffer4462",
  "rebuffer4494",
  "rebuffer5996",
  "rebuffer6098",
  "rebuffer6538",
  "gen_lane[2].u_lane.u_half1.u_macro_9219",
  "gen_lane[2].u_lane.u_half1.u_macro_9287",
  "gen_lane[2].u_lane.u_half1.u_macro_9362",
  "gen_lane[5].u_lane.u_half0.u_macro_10444",
  "gen_lane[5].u_lane.u_half0.u_macro_10474",
  "gen_lane[5].u_lane.u_half0.u_macro_10478",
  "gen_lane[5].u_lane.u_half0.u_macro_10520",
  "load_slew14162",
  "load_slew14200",
  "load_slew14218",
  "load_slew14228",
  "rebuffer14966",
  "rebuffer14978",
  "rebuffer15121",
  "rebuffer15172",
  "rebuffer15303",
  "rebuffer15316",
  "remap15622",
  "remap15647",
  "remap15662",
  "remap15691",
  "remap15729",
  "remap15822",
  "remap15826",
  "load_slew16384",
  "load_slew16385",
  "load_slew16389",
  "load_slew16403",
  "load_slew16893",
  "load_slew17030",
  "load_slew17212",
  "hold17647",
  "hold17720",
]
# end: moved cells
reason = "cells moved by legalization alone, each less than 5 um, to make room for the ECO's resized drivers and hold buffers, as its change report lists"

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
