kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_256x256 = 1.5
macro_mw.fakeram_256x128 = 1.0
macro_mw.fakeregfile_128x64 = 0.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 12.218
uncertainty_ns = [0.008, 0.367]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "lane_data*"
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "lane_epoch*"
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "nav_*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
against = "mean"

[[goal]]
figure = "bench_block_cycles"
max = 544

[[goal]]
figure = "die_area_um2"
max = 110000
