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

[[mode]]
name = "func"
sdc = ["constraints/grafton_trk.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grafton_trk.shift.sdc"]
