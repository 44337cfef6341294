# Streams a routed level with the layouts of its cells. At the top the
# partition's own stream stands in for it, and the memories have no layout.
set level $::env(LEVEL)
source [file join [file dirname [info script]] levels.tcl]
source [level_setup $level]

load_stage $level eco
set gds_file $build_dir/$level/gds/$level.gds
file mkdir [file dirname $gds_file]
file delete $gds_file

set technology_file $platform_dir/KLayout/asap7.lyt
set cell_layouts {}
foreach vt $vt_flavours {
  lappend cell_layouts {*}[glob $platform_dir/gds/asap7sc7p5t_28_${vt}_*.gds]
}
set block_names {}
if {[info exists partition]} {
  lappend cell_layouts $build_dir/$partition_level/gds/$partition_level.gds
  lappend block_names $partition
}
set empty_cells {fake.*}

run_hook gds
if {![file exists $gds_file]} {
  error "no stream was written for $level"
}
