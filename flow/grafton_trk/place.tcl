source [file join [file dirname [info script]] setup.tcl]

open_level pdn slow $func_sdc

# GLOBAL PLACEMENT
# The top routes signals on M2 to M7, over the partitions too. M8 and M9
# carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
run_hook place
global_placement -timing_driven -density 0.45

# SCAN CHAINS
# Chains 0 to 15 run through the partitions. The top's own core registers
# form chains 16 (west) and 17 (east), and its hclk registers chain 18.
set scan_chains {core_clk 2 hclk 1}
set scan_first_port 16
source $project_dir/flow/scan.tcl

# REPAIR AND LEGALIZATION
# The test controls are constants under the functional case analysis, which
# keeps port buffering and repair off their nets, and their fanout to every
# partition and scan multiplexer then broke the slew limits. They are repaired
# with the case analysis lifted, and it is set again before timing repair.
# Later stages leave these nets alone, and routed wires came out slower than
# the placement estimate (the partitions' scan_mode pins at 297 ps against
# 279 after routing), so this repair keeps a 20% margin on slew and load.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_mode scan_en}]
buffer_ports
# Timing repair may take a port buffer out again, as it did on core_rst_n
# (its synchronizer then sat on the pin), so the port nets are kept as built.
set port_nets {}
foreach port [[block] getBTerms] {
  set net [$port getNet]
  if {[$port getSigType] eq "SIGNAL" && [$port getIoType] eq "INPUT" && [llength [$net getITerms]] == 1
      && ![string match {*clk*} [$port getName]]} {
    $net setDoNotTouch 1
    lappend port_nets [$net getName]
  }
}
puts "place: [llength $port_nets] input port nets kept"
repair_design {*}[tool_options repair_design] -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_mode scan_en}]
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
