source [file join [file dirname [info script]] .. common.tcl]

set level trk_lane
set macros {fakeregfile_64x64}
set func_sdc $project_dir/constraints/trk_lane.func.sdc
set shift_sdc $project_dir/constraints/trk_lane.shift.sdc

# M5 supply straps, shared by the floorplan and the grid
set strap_pitch 5.4
set strap_offset 0.3
set strap_width 0.12
set strap_spacing 0.072

proc open_level {stage corners sdc} {
  global level macros
  open_design $level $stage $corners $macros $sdc
}
