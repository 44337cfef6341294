# The released ECO stage on the patched top. The patch stage saved every
# released cell locked and under dont_touch, so that the stage's repairs and
# legalization move and size only the ECO's cells and its own buffers.
source [file join [file dirname [info script]] .. grafton_trk eco.tcl]

# RELEASE OF THE LOCKS
# The released cells go back to their own placement status, and the spare
# cells keep dont_touch.
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {![string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
save_stage $level eco
