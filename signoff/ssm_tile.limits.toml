# ----------------------------------------------------------------------
# ssm_tile.limits.toml
# Specification limits of the hardened tile
# ----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 52000                       # twice the planned 26,000 cells of a tile; 40,565 at RTL freeze

[limits]
ir_drop_pct = 0.5                   # the tile's share of the 2% per rail; the top holds 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze: 111.51 um square
min = 12434
max = 12435
