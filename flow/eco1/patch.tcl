source [file join [file dirname [info script]] .. grafton_trk setup.tcl]
source [file join [file dirname [info script]] netlist.tcl]

# The released top's final database, with its cells and wires as signed off.
# Every cell in it is locked and held by dont_touch from here to the end of
# the ECO stage, so that no repair or legalization moves or resizes it.
set ::clock_tree_built 1
open_level start {slow fast} $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

set released {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  lappend released $inst
}
set released_places [placement_of $released]
puts [format "patch: %d released cells" [llength $released]]

# FREE SITES OF THE HOST REGION
# The counters' new logic is placed among the core-side registers by the AHB
# pins. Their region is the box of the register block's own cells, and its
# fill and decap cells are the free sites that the new cells can take.
proc box_of {insts} {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc free_area_in {box} {
  lassign $box x0 y0 x1 y1
  set free 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set free [expr {$free + [to_micron [$master getWidth]] * [to_micron [$master getHeight]]}]
    }
  }
  return $free
}

set host_box [box_of [instances_named u_host.u_registers.*]]
set host_free [free_area_in $host_box]

# INCREMENTAL SESSION
remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
foreach inst $released {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# SPARE CELLS
# About one cell in a hundred of the top, in clusters over its logic. Inputs
# are tied low by the cluster's own tie cell and outputs are left open. The
# kit has no two-input multiplexer, so AO22 stands in for it. The spare
# flip-flop's clock is tied too, so it stays off the clock tree and the chains.
set spare_kinds {
  INVx2_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AOI22x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  DFFHQNx1_ASAP7_75t_R 1
}
set spares [add_spare_clusters $spare_kinds 16 8 $released spare_]
puts [format "patch: %d spare cells in %d clusters" [llength $spares] [llength [dict get $::spare_clusters centers]]]
set spare_area [cell_area $spares]

# PATCH LOGIC
# The new write rule is placed in front of the changed registers' D inputs.
# Under a write of BLOCK_CYCLES the released next value is the longest run of
# the pair, and a read of ID differs in its two low bits. The patch logic takes
# those released D nets, the registers' outputs and the AHB ports, and its
# gates are copied under new names with the ECO's prefix. Sign-off proves the
# result equal to the patched synthesis.
set patch_ports {
  lost_records_qn      register u_host.u_registers.lost_records_q      QN 32
  discarded_dumps_qn   register u_host.u_registers.discarded_dumps_q   QN 32
  block_cycles_qn      register u_host.u_registers.block_cycles_max_q  QN 10
  block_pair_qn        register u_host.u_registers.block_pair_q        QN 20
  write_data_qn        register u_host.u_bridge.access_write_data_q    QN 32
  valid_qn             register u_host.u_bridge.access_valid_q         QN 0
  write_qn             register u_host.u_bridge.access_write_q         QN 0
  address_qn           register u_host.u_bridge.access_address_q       QN 14
  core_reset_qn        register top_rst_n_q                            QN 0
  lost_event_qn        register u_host.u_queue.record_lost_q           QN 0
  discarded_event_qn   register u_loop.u_engine.discarded              QN 0
  lost_records_d       data     u_host.u_registers.lost_records_q      D  32
  discarded_dumps_d    data     u_host.u_registers.discarded_dumps_q   D  32
  block_cycles_d       data     u_host.u_registers.block_cycles_max_q  D  10
  lost_records_next    next     u_host.u_registers.lost_records_q      D  32
  discarded_dumps_next next     u_host.u_registers.discarded_dumps_q   D  32
  block_cycles_next    next     u_host.u_registers.block_cycles_max_q  D  10
  ahb_hsel             port     ahb_hsel                               -  0
  ahb_hready           port     ahb_hready                             -  0
  ahb_htrans           port     ahb_htrans                             -  2
  ahb_hwrite           port     ahb_hwrite                             -  0
  ahb_hsize            port     ahb_hsize                              -  3
  ahb_haddr            port     ahb_haddr                              -  16
  state_qn             register u_host.u_ahb.state_q                   QN 3
  hreadyout_qn         register u_host.u_ahb.hreadyout_q               QN 0
  ahb_reset_qn         register u_host.u_hreset_sync.stage2_q          QN 0
  hrdata_d             data     u_host.u_ahb.hrdata_q                  D  2
  hrdata_next          next     u_host.u_ahb.hrdata_q                  D  2
  scan_mode            port     scan_mode   u_host.u_hreset_sync.stage2_q  0
}
# The bridge's write data and the block pair reach far across the host
# region through released buffers, so the patch takes them from the branch
# nearest to the counters and to the kept run.
set ::register_taps(u_host.u_bridge.access_write_data_q) {u_host.u_registers.lost_records_q[16]}
set ::register_taps(u_host.u_registers.block_pair_q) {u_host.u_registers.block_cycles_max_q[5]}
set patch [read_netlist $build_dir/$level/rectify/eco1_rectify.v]
lassign [patch_connections $patch_ports] patch_inputs patch_outputs
set touched_nets [copy_patch $patch $patch_inputs $patch_outputs eco1_]
set new_cells [dict get $touched_nets cells]
set ::eco_unrouted [lmap net [dict get $touched_nets nets] { $net getName }]
set removed [sweep_dead_gates [dict get $touched_nets released]]
puts [format "patch: %d registers changed, %d cells of patch logic added, %d dead cells removed" \
  [dict size $patch_outputs] [llength $new_cells] [llength $removed]]

# The released cells that stay are held by dont_touch from here on.
foreach name [dict keys $released_places] {
  set inst [[block] findInst $name]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
  }
}

# PLACEMENT OF THE NEW CELLS
# Each new gate starts at the mean place of what it connects to, found from
# the boundary inwards, and settles between its cone's ends. Detailed
# placement then takes the free sites nearest to it. Every released cell is
# locked.
seed_locations $new_cells
relax_locations $new_cells 40
foreach inst $spares {
  $inst setPlacementStatus LOCKED
}
global_placement -incremental -density 0.6
foreach inst $spares {
  $inst setPlacementStatus PLACED
}
set new_area [cell_area $new_cells]

puts [format "patch: host region %.1f x %.1f um at (%.1f, %.1f) holds %.1f um2 of free sites for %.1f um2 of new cells" \
  [to_micron [expr {[lindex $host_box 2] - [lindex $host_box 0]}]] \
  [to_micron [expr {[lindex $host_box 3] - [lindex $host_box 1]}]] \
  [to_micron [lindex $host_box 0]] [to_micron [lindex $host_box 1]] $host_free $new_area]

detailed_placement
check_placement

# REPAIR OF THE NEW CELLS
# The released cells are held by dont_touch, and so are the nets that join
# released cells alone, so the repairs size and buffer the new cells and
# their nets alone. The nets stay held through the released ECO stage, whose
# repairs would otherwise buffer released nets that the reroute left near a
# margin, and are let go at its end.
set new_names [lmap inst $new_cells { $inst getName }]
set held_nets [hold_released_nets eco1_]
set before [instance_states]
estimate_parasitics -placement
repair_design {*}[tool_options repair_design] -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
check_released_places $released_places

# ROUTE
# The nets of every new, sized or moved cell and every net that lost a pin
# are routed again.
set unrouted [unroute_changed $before]
foreach name [lsort -unique $::eco_unrouted] {
  set net [[block] findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc [report_path $level route drc.rpt] -bottom_routing_layer M2 -top_routing_layer M7
filler_placement [filler_cells]
global_connect
check_placement

save_stage $level route

# RECORDS
write_cell_list [report_path $level route added.txt] $new_names
write_cell_list [report_path $level route spares.txt] [lmap inst $spares { $inst getName }]
set out [open [report_path $level route held_nets.txt] w]
foreach net $held_nets {
  puts $out [$net getName]
}
close $out
set out [open [report_path $level route removed.txt] w]
foreach entry $removed {
  puts $out [join $entry "\t"]
}
close $out
extract_parasitics {*}[tool_options extract_parasitics] -ext_model_file $platform_dir/rcx_patterns.rules
report_summary [report_path $level route summary.rpt]
report_paths $level route
report_new_paths [report_path $level route new_cells.rpt] $new_names
