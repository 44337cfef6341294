source [file join [file dirname [info script]] setup.tcl]

# A timing round on the routed top, with the parasitics that sign-off
# extracted for the slow and the fast corner.
open_level route {slow fast} $func_sdc
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

set spef_dir $build_dir/signoff/$level/parasitics
timing_eco_round $level $spef_dir [filler_cells]
check_placement

save_stage $level eco
report_summary [report_path $level eco summary.rpt]
