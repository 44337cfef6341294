include = "signoff/grafton_trk.limits.toml"
design = "designs/grafton_trk.json"
patience = 3

[files]
synth = "build/grafton_trk/synth/grafton_trk.v"
def = "build/grafton_trk/route/grafton_trk.def"
gds = "build/grafton_trk/gds/grafton_trk.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "trk_lane"
lef = "build/trk_lane/abstract/trk_lane.lef"
gds = "build/trk_lane/gds/trk_lane.gds"
lib = { slow = "build/trk_lane/abstract/trk_lane_SS.lib", typical = "build/trk_lane/abstract/trk_lane_TT.lib", fast = "build/trk_lane/abstract/trk_lane_FF.lib" }

# CLOCKS
# The partitions' timing views cannot show their internal test clock mux, so
# in shift each lane_clk port carries a copy of the 10 ns test clock.
[[timing.clock]]
name = "lane_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORT BUDGETS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[mode]]
name = "func"
sdc = ["constraints/grafton_trk.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grafton_trk.shift.sdc"]
