source [file join [file dirname [info script]] .. common.tcl]

set level grafton_trk
set macros {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64}
set func_sdc $project_dir/constraints/grafton_trk.func.sdc
set shift_sdc $project_dir/constraints/grafton_trk.shift.sdc

# The partition's abstract: its LEF and a timing view for each corner.
set partition trk_lane
set partition_dir $build_dir/$partition/abstract
set partition_lefs [list $partition_dir/$partition.lef]
set partition_views [dict create \
  slow [list $partition_dir/${partition}_SS.lib] \
  typical [list $partition_dir/${partition}_TT.lib] \
  fast [list $partition_dir/${partition}_FF.lib]]

proc open_level {stage corners sdc} {
  global level macros partition_lefs partition_views
  open_design $level $stage $corners $macros $sdc $partition_lefs $partition_views
}

# M8 and M9 mesh, shared by the floorplan and the grid
set mesh_pitch 10.8
