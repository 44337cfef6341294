source [file join [file dirname [info script]] setup.tcl]

# SHIFT-MODE HOLD
# In shift every register takes core_clk through the test clock muxes and the
# data ports arrive against it with no minimum delay, so hold paths differ from
# the functional ones that the clock stage repaired. The shift constraints are
# read in a session of their own and only hold is repaired here.
open_level clock {slow fast} $shift_sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Shift-mode hold is repaired on placement estimates only, which the routed
# paths missed by up to 13 ps (ahb_hwdata into the AHB write register, -4.9 ps
# at FF in sign-off with a margin of 8), so the margin is 20 ps.
repair_timing -hold -hold_margin 20
detailed_placement
check_placement

estimate_parasitics -placement
report_summary [report_path $level hold summary.rpt]
report_paths $level hold

save_stage $level hold
