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
