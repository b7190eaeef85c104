# ======================================================================
# ssm_engine.toml
# Sign-off configuration of the engine top level
# ======================================================================

include = "signoff/ssm_engine.limits.toml"
design  = "designs/ssm_engine.json"

# The constraint audit searches from each of the top's 1,325 port bits in
# each mode, and its two sessions ran past the command's one-hour bound
# (run top-signoff-1 stopped them after 65 minutes, about a fifth through
# their second pass). Every time-out of this level is five times the
# command's own.
patience = 5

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
reason = "rst_n is asserted asynchronously and released through the two-stage synchronizer u_reset_sync, and for each strip of handshake pins through a three-stage one (u_port_reset_*), all behind ssm_reset_sync"

# The chains' inputs are cut from timing in mode func, so the command
# takes them for asynchronous there
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["g_tile[*].u_tile.scan_in"]
modes  = ["func"]
reason = "mode func holds scan_en at 0, so scan_in reaches no register's data; the chains move only in mode shift, on shift_clk"

# ----------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
          "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]",
          "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
          "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]",
          "m_axi_arsize", "m_axi_awsize", "m_axi_arburst", "m_axi_awburst",
          "m_axi_arid[3]", "m_axi_awid[1]", "m_axi_awid[2]", "m_axi_awid[3]"]
reason = "every burst is INCR of 64-byte beats on 64-byte addresses, at most 16 beats long; reads use IDs 0 to 4 and writes IDs 0 and 1 (interface specification, sections 3.1 and 3.2)"

[[allow]]
what   = "constant_output"
names  = ["m_axis_cpl_tdata[0]", "m_axis_cpl_tdata[5]", "m_axis_cpl_tdata[6]", "m_axis_cpl_tdata[7]", "m_axis_cpl_tdata[8]",
          "m_axis_cpl_tdata[9]", "m_axis_cpl_tdata[10]", "m_axis_cpl_tdata[11]", "m_axis_cpl_tdata[12]",
          "m_axis_cpl_tdata[13]", "m_axis_cpl_tdata[14]", "m_axis_cpl_tdata[15]", "m_axis_cpl_tlast"]
reason = "a completion record is one word with its done bit set and bits 15:5 reserved as 0 (interface specification, section 5)"

[[allow]]
what   = "unread_input"
names  = ["m_axi_bid[1]", "m_axi_bid[2]", "m_axi_bid[3]", "m_axi_rid[3]"]
reason = "the engine issues read IDs 0 to 4 and write IDs 0 and 1, so these ID bits return as 0 (interface specification, sections 3.1 and 3.2)"

# ----------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------

[[rebuilt]]
committed = "views/ssm_engine.lef"
built     = "build/flow/ssm_engine/final/ssm_engine.lef"

[[rebuilt]]
committed = "views/ssm_engine_*.lib"
built     = "build/flow/ssm_engine/final/ssm_engine_*.lib"
