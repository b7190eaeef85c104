# ======================================================================
# ssm_engine.toml
# Sign-off configuration of the engine top level
# ======================================================================

include = "signoff/ssm_engine.limits.toml"
design  = "designs/ssm_engine.json"

[files]
synth = "build/flow/ssm_engine/synth/ssm_engine.v"
def   = "build/flow/ssm_engine/final/ssm_engine.def"
gds   = "build/flow/ssm_engine/final/ssm_engine.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ssm_engine.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/ssm_engine.sdc"]
vars = { MODE = "shift" }

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The kit's views with the project's models, which write whole words
[[macro]]
name  = "fakeram7_256x256"
model = ["sim/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

# The hardened tile, by its own run's views
[[macro]]
name = "ssm_tile"
lef  = "build/flow/ssm_tile/final/ssm_tile.lef"
gds  = "build/flow/ssm_tile/final/ssm_tile.gds"
lib  = { slow = "build/flow/ssm_tile/final/ssm_tile_slow.lib", typical = "build/flow/ssm_tile/final/ssm_tile_typical.lib", fast = "build/flow/ssm_tile/final/ssm_tile_fast.lib" }
report = "build/signoff_ssm_tile/report.json"

# ----------------------------------------------------------------------
# Scan and reset
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement; the RTL ties scan_out low"

# Shift mode moves every flop through its scan mux, the synchronizer's
# output included, so the reset scheme is not judged there.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "shift mode holds scan_en and test_mode high; reset is held released while the chains shift"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage synchronizer of ssm_reset_sync"
