# A picture of a level after a stage, from its DEF. VIEW=cells leaves out
# the wires and the supply grid, so that the partitions, memories and cell
# density stand out, and lists the signal pins for the markers that
# scripts/draw_pins.py adds. VIEW=grid draws everything.
set level $::env(LEVEL)
set stage $::env(STAGE)
set view $::env(VIEW)
source [file join [file dirname [info script]] levels.tcl]
source [level_setup $level]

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

# DISPLAY
set options {}
if {$view eq "cells"} {
  set hidden {"Nets/Power" "Nets/Ground" "Instances/Physical/Fill cell" "Instances/Physical/Welltap"}
  foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden "Layers/$layer"
  }
  foreach control $hidden {
    lappend options -display_option [list $control false]
  }
}
save_image -resolution $::env(RESOLUTION) {*}$options $build_dir/$level/$stage/$level.$view.png

# SIGNAL PINS
set die [[block] getDieArea]
set out [open $build_dir/$level/$stage/$level.pins.txt w]
puts $out "die [to_micron [$die xMin]] [to_micron [$die yMin]] [to_micron [$die xMax]] [to_micron [$die yMax]]"
foreach bterm [[block] getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  set box [$bterm getBBox]
  puts $out "[$bterm getName] [to_micron [$box xMin]] [to_micron [$box yMin]] [to_micron [$box xMax]] [to_micron [$box yMax]]"
}
close $out
