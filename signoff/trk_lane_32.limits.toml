kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 0.4

[timing]
max_delay_ns = 0.85

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "lane_clk"
modes = ["func"]
period_ns = 12.218
uncertainty_ns = [0.008, 0.367]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[goal]]
figure = "bench_block_cycles"
max = 544

[[goal]]
figure = "die_area_um2"
max = 13600
