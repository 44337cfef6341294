# The released ECO stage on the patched top. The patch stage saved every
# released cell locked and under dont_touch, and the nets that join released
# cells alone under dont_touch, so that the stage's repairs and legalization
# move, size and buffer only the ECO's cells and nets.
source [file join [file dirname [info script]] .. grafton_trk eco.tcl]

# RELEASE OF THE LOCKS
# The released cells go back to their own placement status, the nets that
# the patch stage held are let go, and the spare cells keep dont_touch.
set in [open [report_path $level route held_nets.txt]]
foreach name [split [string trim [read $in]] \n] {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "held net $name is not in the database"
  }
  $net setDoNotTouch 0
}
close $in
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {![string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
save_stage $level eco
