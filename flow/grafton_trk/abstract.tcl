source [file join [file dirname [info script]] setup.tcl]

# One corner a session, as for the partition, with the partitions' own view
# of the same corner.
set corner $::env(CORNER)
set tag [dict get $corner_tags $corner]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_cell_libraries $corner $macros [dict create $corner [dict get $partition_views $corner]]
load_stage $level $::env(STAGE)

# CONSTRAINTS
# The model is written without the input driving cells, whose delay would
# otherwise stand in every arc.
set in [open $func_sdc]
set text [read $in]
close $in
set views_sdc $out_dir/$level.views.sdc
set out [open $views_sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $out $line
  }
}
close $out
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
set_wire_values

# PARASITICS
# The handed-off extraction, so that the model times as the handed-off
# netlist does. The router's own extraction gave the 128-channel top's
# core_clk trunk 16 ps less delay, and the model then missed its read-back
# by up to 13 ps at the link ports.
read_spef $::env(SPEF)

# VIEWS
write_timing_model -library_name ${level}_$tag -cell_name [level_module $level] $out_dir/${level}_$tag.lib
report_clock_latency > $out_dir/latency_$tag.rpt
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
