# ----------------------------------------------------------------------
# ssm_engine.limits.toml
# Specification limits of the engine top level
# ----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 156000                      # twice the 78,000 cells of the top's own logic at RTL freeze;
                                    # the first plan's 17,000 left out its stream buffers

[limits]
ir_drop_pct = 1.5                   # the top's share of the 2% per rail; the tile holds 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.5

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

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "s_axis_cmd_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "m_axis_cpl_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "chunk_lane_cycles"        # cycles per chunk times tile columns: 3,650 at four columns
value = "bench_chunk_cycles * bench_tile_columns"
max = 14600

[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze: 557.28 um square bounding box
min = 310560
max = 310562
