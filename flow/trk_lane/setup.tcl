source [file join [file dirname [info script]] .. common.tcl]

# LEVELS
# trk_lane is the released partition at three engines, trk_lane_32 the
# derivative's at four (LEVEL in the environment, trk_lane by default). Only
# the core's proportions differ: the derivative's partition is made taller,
# about 140 x 91 um, so that the top's row of four comes to about 3.2 to 1.
set level trk_lane
if {[info exists ::env(LEVEL)]} {
  set level $::env(LEVEL)
}
set settings [dict get {
  trk_lane    {aspect {68.0 / 126.0}}
  trk_lane_32 {aspect {91.0 / 140.0}}
} $level]
set core_aspect [expr [dict get $settings aspect]]
set macros {fakeregfile_64x64}
set func_sdc $project_dir/constraints/trk_lane.func.sdc
set shift_sdc $project_dir/constraints/trk_lane.shift.sdc

# M5 supply straps, shared by the floorplan and the grid. Fed only where the
# top's M8 straps cross them, one pair every 5.4 um left a memory (several mW
# each) on one strap of each net: 13.6 mV of drop there against the 4.7 mV
# share, while no other cell passed 4.4 mV. A pair every 1.8 um puts four or
# five of each net across every memory.
set strap_pitch 1.8
set strap_offset 0.3
set strap_width 0.12
set strap_spacing 0.072

proc open_level {stage corners sdc} {
  global level macros
  open_design $level $stage $corners $macros $sdc
}
