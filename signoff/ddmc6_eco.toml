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
except = ["gen_lane[1].u_lane.u_accumulate._0733_", "gen_lane[2].u_lane.u_peak._1164_",
          "gen_lane[3].u_lane.u_config._0643_", "gen_lane[4].u_lane._0886_",
          "gen_lane[4].u_lane.u_accumulate._0567_", "gen_lane[4].u_lane.u_compress._0770_",
          "gen_lane[4].u_lane.u_compress._1213_", "gen_lane[5].u_lane.u_compress._1201_",
          "rebuffer148", "rebuffer179", "rebuffer280", "rebuffer447", "rebuffer546", "rebuffer680",
          "rebuffer684", "rebuffer1464", "rebuffer2311", "rebuffer4390", "rebuffer4437",
          "rebuffer4486", "rebuffer5970", "rebuffer5972", "rebuffer6195",
          "gen_lane[5].u_lane.u_half0.u_macro_10408", "output13674", "load_slew13918",
          "load_slew13947", "load_slew13950", "load_slew13953", "load_slew13954", "load_slew13982",
          "load_slew13983", "load_slew14328", "load_slew14429", "load_slew14433", "rebuffer15446",
          "rebuffer15467", "rebuffer15584", "rebuffer15837", "rebuffer15874", "rebuffer15908",
          "remap16272", "remap16342", "remap16348", "load_slew17230", "load_slew17233",
          "load_slew17234", "load_slew17235", "load_slew17242", "load_slew17243", "load_slew17249",
          "hold17676"]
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
