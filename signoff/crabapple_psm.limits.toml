kind = "block"
kit = "asap7"
cells = 51000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_64x256 = 3.0
fakeram7_64x28 = 0.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0

[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 5.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["m_axis_*"]
load_ff = 8.0

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_cycles_per_tile"
max = 192

[[goal]]
figure = "die_area_um2"
min = 32120.0
max = 32126.0
