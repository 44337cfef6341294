source [file join [file dirname [info script]] setup.tcl]

# Shift is read first and the functional mode second, since only the first
# mode that is named takes over the session's corners.
set ::clock_tree_built 1
open_level route {slow fast} $shift_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# BEFORE
read_extraction $level before
report_stage_mode $level before.shift

# REPAIR
# Hold in shift, then setup, slew and hold in the functional mode, all on the
# extracted wires. Extraction here read hold up to 3.2 ps better than
# sign-off's (lane_data0[8] into u_lane0 at FF), and the margin covers that.
set before [instance_states]
remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
repair_timing -hold -hold_margin 5
time_mode func $func_sdc
report_stage_mode $level before.func
repair_design {*}[tool_options repair_design]

# HOLD PADS ON TIGHT INPUT PATHS
# The hold stage pads the link inputs with its 20 ps margin, and at the slow
# corner three such pads left the paths into the skid buffers under the setup
# margin. On each path from an input port that is under it, the hold buffers
# come out, with the wires of their nets, and the hold repair below pads them
# again to its own 5 ps margin.
set pads {}
foreach end [find_timing_paths -path_delay max -group_path_count 500 -slack_max 15] {
  set pins [[$end path] pins]
  if {![llength [get_ports -quiet [get_full_name [lindex $pins end]]]]} {
    continue
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[string match hold*/* $name]} {
      lappend pads [lindex [split $name /] 0]
    }
  }
}
set pads [lsort -unique $pads]
puts [format "eco: %d hold buffers taken off input paths under the setup margin" [llength $pads]]
if {[llength $pads]} {
  foreach name $pads {
    foreach iterm [[[block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  remove_buffers {*}$pads
}

repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
puts [format "eco: %d cells added, moved or resized" [unroute_changed $before]]

# ROUTE
global_route -end_incremental
detailed_route -output_drc [report_path $level eco drc.rpt] -bottom_routing_layer M2 -top_routing_layer M7
filler_placement [filler_cells]
global_connect
check_placement

save_stage $level eco

# AFTER
read_extraction $level after
report_stage_mode $level after.func
set extraction [second_eco_round $level M7]
report_summary [report_path $level eco summary.rpt]
report_paths $level eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path $level eco electrical.rpt]
time_mode shift $shift_sdc $extraction
report_stage_mode $level after.shift shift
