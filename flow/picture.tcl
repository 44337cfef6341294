# A picture of a level after a stage, from its DEF.
set level $::env(LEVEL)
set stage $::env(STAGE)
source [file join [file dirname [info script]] $level setup.tcl]

set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavours {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  lappend lefs $platform_dir/lef/$macro.lef
}
if {[info exists partition_lefs]} {
  lappend lefs {*}$partition_lefs
}
foreach lef $lefs {
  read_lef $lef
}
read_def [stage_path $level $stage def]
save_image -resolution $::env(RESOLUTION) $build_dir/$level/$stage/$level.png
