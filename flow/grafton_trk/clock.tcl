source [file join [file dirname [info script]] setup.tcl]

open_level place {slow fast} $func_sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# CLOCK TREES
# The core_clk tree reaches the partitions' pins and the top's own registers.
# The partitions' views carry their inner latency, so the top's registers are
# balanced against the registers inside the partitions. The plan gives the
# trunk to the partition pins 300 ps of the 595 ps budget.
run_hook clock
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L {*}[tool_options clock_tree_synthesis]
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers, which the
# constraints can only find once the tree stands.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Hold is repaired at the fast corner with a little margin.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_summary [report_path $level clock summary.rpt]
report_clock_skew > [report_path $level clock skew.rpt]
report_paths $level clock

save_stage $level clock
