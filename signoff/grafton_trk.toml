include = ["signoff/grafton_trk.limits.toml", "signoff/grafton_trk.sources.toml", "signoff/grafton_trk.common.toml"]
design = "designs/grafton_trk.json"
patience = 3

[files]
synth = "build/grafton_trk/synth/grafton_trk.v"
def = "build/grafton_trk/eco/grafton_trk.def"
gds = "build/grafton_trk/gds/grafton_trk.gds"

[[macro]]
name = "trk_lane"
lef = "build/trk_lane/abstract/trk_lane.lef"
gds = "build/trk_lane/gds/trk_lane.gds"
lib = { slow = "build/trk_lane/abstract/trk_lane_SS.lib", typical = "build/trk_lane/abstract/trk_lane_TT.lib", fast = "build/trk_lane/abstract/trk_lane_FF.lib" }
