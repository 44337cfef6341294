source [file join [file dirname [info script]] setup.tcl]

open_level pdn slow $func_sdc

# GLOBAL PLACEMENT
set_routing_layers -signal M2-M5 -clock M4-M5
run_hook place
global_placement -timing_driven -density 0.62

# SCAN CHAINS
# Three core chains split the partition into west, middle and east, and the
# lane chain takes every register of the lane clock tree.
set scan_chains {core_clk 3 lane_clk 1}
set scan_first_port 0
source $project_dir/flow/scan.tcl

# REPAIR AND LEGALIZATION
# scan_en is constant under the functional case analysis, but it still needs
# a buffer tree for its thousands of loads.
estimate_parasitics -placement
buffer_ports
repair_design {*}[tool_options repair_design]
repair_timing -setup -setup_margin 10
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_summary [report_path $level place summary.rpt]
report_paths $level place
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path $level place electrical.rpt]

save_stage $level place
set findings [concat [check_constraints $level place func] [check_macros] [check_supplies $level place] \
  [check_scan_enable [report_path $level place scan_chains.rpt]]]
finish_checks $findings "$level after place"
