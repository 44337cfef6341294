# Functional ECO 1 on the released top: the event counters' write rule and the
# new ID, placed on the signed-off routed database of grafton_trk_128. Its RTL is
# the patched copy, its start the released top's final layout, and its
# partition the derivative's trk_lane_32 with its own sign-off run.
include = ["signoff/grafton_trk_128_eco1.limits.toml", "signoff/grafton_trk_128.sources.toml",
  "signoff/grafton_trk.common.toml", "signoff/grafton_trk_128_eco1.frozen.toml"]
design = "designs/grafton_trk_128_eco1.json"
patience = 3

[files]
synth = "build/eco1/engines4/grafton_trk_128/synth/grafton_trk.v"
def = "build/eco1/engines4/grafton_trk_128/eco/grafton_trk_128.def"
gds = "build/eco1/engines4/grafton_trk_128/gds/grafton_trk_128.gds"

[[macro]]
name = "trk_lane"
lef = "build/engines4/trk_lane_32/abstract/trk_lane_32.lef"
gds = "build/engines4/trk_lane_32/gds/trk_lane_32.gds"
lib = { slow = "build/engines4/trk_lane_32/abstract/trk_lane_32_SS.lib", typical = "build/engines4/trk_lane_32/abstract/trk_lane_32_TT.lib", fast = "build/engines4/trk_lane_32/abstract/trk_lane_32_FF.lib" }
report = "build/engines4/signoff/trk_lane_32/report.json"

# ECO TARGETS
# No released cell moves, and the cells added and removed stay within the
# plan's estimate of the ECO: 350 to 550 logic cells and about 370 spare
# cells, 900 cells at most, and no more removed than the new logic.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "cells_removed"
max = 550
