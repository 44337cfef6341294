# The 128-channel derivative's top: the module grafton_trk at four engines
# over four copies of trk_lane_32, laid out as a level of its own. Apart from
# its files, its partition and its feed points it is judged as the released
# top is.
include = ["signoff/grafton_trk_128.limits.toml", "signoff/grafton_trk_128.sources.toml", "signoff/grafton_trk.common.toml"]
design = "designs/grafton_trk_128.json"
patience = 3

[files]
synth = "build/engines4/grafton_trk_128/synth/grafton_trk.v"
def = "build/engines4/grafton_trk_128/eco/grafton_trk_128.def"
gds = "build/engines4/grafton_trk_128/gds/grafton_trk_128.gds"

# The partition is the derivative's, with its own views and sign-off run.
[[macro]]
name = "trk_lane"
lef = "build/engines4/trk_lane_32/abstract/trk_lane_32.lef"
gds = "build/engines4/trk_lane_32/gds/trk_lane_32.gds"
lib = { slow = "build/engines4/trk_lane_32/abstract/trk_lane_32_SS.lib", typical = "build/engines4/trk_lane_32/abstract/trk_lane_32_TT.lib", fast = "build/engines4/trk_lane_32/abstract/trk_lane_32_FF.lib" }
report = "build/engines4/signoff/trk_lane_32/report.json"
