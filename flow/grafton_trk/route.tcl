source [file join [file dirname [info script]] setup.tcl]

open_level hold {slow fast} $func_sdc
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals and clocks stay under the supply mesh on M8 and M9.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
run_hook route
global_route -congestion_report_file [report_path $level route congestion.rpt]
estimate_parasitics -global_routing
# The test controls reach every partition and the top's test multiplexers,
# and the placement's repair of their nets, made with the case analysis
# lifted, did not hold to extraction (sign-off read 454 ps at SS into
# u_lane0/scan_mode against 281, and 573 ps behind an inverter of it against
# 320). Their nets alone are repaired again on the routed estimate.
repair_test_controls {scan_mode scan_en} 20
repair_timing -setup -setup_margin 5
# Hold at the partitions' lane pins reads up to 19 ps worse once extracted,
# which the ECO stage repairs on the extracted wires.
repair_timing -hold -hold_margin 10
detailed_placement

# The nets of the cells that the repair added or moved are routed again.
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc [report_path $level route drc.rpt] -bottom_routing_layer M2 -top_routing_layer M7

# FILL
filler_placement [filler_cells]
global_connect
check_placement

save_stage $level route

# REPORTS
extract_parasitics {*}[tool_options extract_parasitics] -ext_model_file $platform_dir/rcx_patterns.rules
report_summary [report_path $level route summary.rpt]
report_clock_skew > [report_path $level route skew.rpt]
report_paths $level route
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path $level route electrical.rpt]
