# ======================================================================
# ssm_tile.toml
# Sign-off configuration of the hardened tile
# ======================================================================

include = "signoff/ssm_tile.limits.toml"
design  = "designs/ssm_tile.json"

[files]
synth = "build/flow/ssm_tile/synth/ssm_tile.v"
def   = "build/flow/ssm_tile/final/ssm_tile.def"
gds   = "build/flow/ssm_tile/final/ssm_tile.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ssm_tile.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/ssm_tile.sdc"]
vars = { MODE = "shift" }

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Each port crosses to one register at the top: of the 970 ps after
# uncertainty the top takes 600 and the tile 370. Inputs hold for the top
# register's 20 ps clock to output. Shift splits its period in halves.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.02, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.02, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/ssm_tile.lef"
built     = "build/flow/ssm_tile/final/ssm_tile.lef"

[[rebuilt]]
committed = "views/ssm_tile_*.lib"
built     = "build/flow/ssm_tile/final/ssm_tile_*.lib"
