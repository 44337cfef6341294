source [file join [file dirname [info script]] setup.tcl]

# SHIFT-MODE HOLD
# In shift every register takes core_clk through the test clock muxes and the
# data ports arrive against it with no minimum delay, so hold paths differ from
# the functional ones that the clock stage repaired. The shift constraints are
# read in a session of their own and only hold is repaired here.
open_level clock {slow fast} $shift_sdc
set_routing_layers -signal M2-M5 -clock M4-M5
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -hold -hold_margin 8
detailed_placement
check_placement

estimate_parasitics -placement
report_summary [report_path $level hold summary.rpt]
report_paths $level hold

save_stage $level hold
