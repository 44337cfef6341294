# Functional ECO 1 on the released top: the event counters' write rule and the
# new ID, placed on the signed-off routed database of grafton_trk. Its RTL is
# the patched copy, its start the released top's final layout, and its
# partition the released trk_lane with its own sign-off run.
include = ["signoff/grafton_trk_eco1.limits.toml", "signoff/grafton_trk.sources.toml",
  "signoff/grafton_trk.common.toml", "signoff/grafton_trk_eco1.frozen.toml"]
design = "designs/grafton_trk_eco1.json"
patience = 3

[files]
synth = "build/eco1/grafton_trk/synth/grafton_trk.v"
def = "build/eco1/grafton_trk/eco/grafton_trk.def"
gds = "build/eco1/grafton_trk/gds/grafton_trk.gds"

[[macro]]
name = "trk_lane"
lef = "build/trk_lane/abstract/trk_lane.lef"
gds = "build/trk_lane/gds/trk_lane.gds"
lib = { slow = "build/trk_lane/abstract/trk_lane_SS.lib", typical = "build/trk_lane/abstract/trk_lane_TT.lib", fast = "build/trk_lane/abstract/trk_lane_FF.lib" }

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
