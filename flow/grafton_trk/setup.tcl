source [file join [file dirname [info script]] .. common.tcl]

# LEVELS
# grafton_trk is the released top over trk_lane at three engines,
# grafton_trk_128 the derivative's over trk_lane_32 at four (LEVEL in the
# environment, grafton_trk by default).
set level grafton_trk
if {[info exists ::env(LEVEL)]} {
  set level $::env(LEVEL)
}
set macros {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64}
set func_sdc $project_dir/constraints/grafton_trk.func.sdc
set shift_sdc $project_dir/constraints/grafton_trk.shift.sdc

# The partition's abstract: its LEF and a timing view for each corner.
# partition is the module, partition_level the level whose layout it takes.
set partition_level [dict get {grafton_trk trk_lane grafton_trk_128 trk_lane_32} $level]
set partition [level_module $partition_level]
set partition_dir $build_dir/$partition_level/abstract
set partition_lefs [list $partition_dir/$partition_level.lef]
set partition_views [dict create \
  slow [list $partition_dir/${partition_level}_SS.lib] \
  typical [list $partition_dir/${partition_level}_TT.lib] \
  fast [list $partition_dir/${partition_level}_FF.lib]]

proc open_level {stage corners sdc} {
  global level macros partition_lefs partition_views
  open_design $level $stage $corners $macros $sdc $partition_lefs $partition_views
}

# M5 supply straps of the top's own rows, shared by the floorplan and the grid
set strap_pitch 5.4
set strap_offset 0.3
set strap_width 0.12
set strap_spacing 0.072

# M8 and M9 mesh, shared by the floorplan and the grid. The M8 pitch is also
# the spacing of the partitions' feed points, whose M5 straps carry each
# memory's current to the nearest crossing: at 10.8 um the west context memory
# still read 0.80% against the partition's 0.75% share, so 7.2 um.
set mesh_pitch 7.2

# Fed at single points at the bump sites, 1.6 um straps on both layers read
# 2.84% on VDD and 4.50% on VSS with the partitions' own power, against 2.25%,
# in the thin top metals, so the straps are 2.0 um on M8 and 4.0 um on M9.
# The derivative's partitions draw 42.0 mW each against 33.3, and with those
# straps its VSS read 2.30%. M8 is at its widest and M9 straps over 4.0 um
# break M9.W.5, so the derivative's M9 straps of each net stand 10.4 um apart
# rather than 14.4. The M8 pitch, and with it the partitions' feed points,
# stays the same.
set mesh_m8_width 2.0
set mesh_m9_width 4.0
set mesh_m9_pitch [dict get {grafton_trk 14.4 grafton_trk_128 10.4} $level]
