# INPUTS
# The good layout is the flow's DEF of LEVEL after STAGE. The damaged copy
# goes to CASE_DIR/layout.def, and damaged settings to CASE_DIR/settings.
set level $::env(LEVEL)
set stage $::env(STAGE)
set damage $::env(DAMAGE)
set case_dir $::env(CASE_DIR)
set project [file normalize [file join [file dirname [info script]] .. .. ..]]
source $project/flow/levels.tcl
source [level_setup $level]
set module [level_module $level]

set good_def [stage_path $level $stage def]
set out_def $case_dir/layout.def

# SETTINGS AND MISSING LAYOUT
proc damage_settings {file from to} {
  global project module case_dir
  file mkdir $case_dir/settings
  foreach source [glob -directory $project/flow/$module *.tcl] {
    file copy -force $source $case_dir/settings
  }
  set channel [open $case_dir/settings/$file]
  set text [read $channel]
  close $channel
  if {[regsub -all -- $from $text $to text] == 0} {
    error "$from not found in $file"
  }
  set channel [open $case_dir/settings/$file w]
  puts -nonewline $channel $text
  close $channel
}

switch $damage {
  signal_layer_setting {
    damage_settings route.tcl {-signal M2-M5} {-signal M2-M6}
    file copy -force $good_def $out_def
    exit
  }
  layer_setting_missing {
    damage_settings clock.tcl {\nset_routing_layers [^\n]*} {}
    file copy -force $good_def $out_def
    exit
  }
  supply_grid_setting {
    damage_settings pdn.tcl {-layer M9} {-layer M7}
    file copy -force $good_def $out_def
    exit
  }
  missing_layout {
    file delete -force $out_def
    exit
  }
}

# LAYOUT
if {[info exists partition_lefs]} {
  read_technology $macros $partition_lefs
} else {
  read_technology $macros
}
read_def $good_def

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc first_scan_flop {pattern} {
  foreach inst [lsort -command compare_names [instances_named $pattern]] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no scan flip-flop named $pattern"
}

# Fixed macros are released for the move and fixed again.
proc move_macro {inst x y} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# A net of its own with one short wire on the given layer in the middle of
# the core.
proc add_wire {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set net [odb::dbNet_create [block] damage_wire]
  set wire [odb::dbWire_create $net]
  set core [[block] getCoreArea]
  set x [expr {([$core xMin] + [$core xMax]) / 2}]
  set y [expr {([$core yMin] + [$core yMax]) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $y
  $encoder addPoint $x [expr {$y + [micron 5.0]}]
  $encoder end
}

set die [[block] getDieArea]
set die_x1 [to_micron [$die xMax]]
set die_y1 [to_micron [$die yMax]]

# DAMAGE
switch $damage {
  core_rows_removed {
    # The top tenth of the rows goes, so the same cells fill a smaller core.
    set rows [lsort -integer -index 0 [lmap row [[block] getRows] { list [lindex [$row getOrigin] 1] $row }]]
    set cut [expr {[llength $rows] / 10}]
    foreach entry [lrange $rows end-[expr {$cut - 1}] end] {
      odb::dbRow_destroy [lindex $entry 1]
    }
  }
  keepout_removed {
    set box [[find_inst u_sample_buffer.u_macro] getBBox]
    foreach blockage [[block] getBlockages] {
      if {[[$blockage getBBox] xMax] == [$box xMin]} {
        odb::dbBlockage_destroy $blockage
      }
    }
  }
  memory_turned {
    set inst [find_inst {g_engine\[1\].u_context.u_memory.u_macro}]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
  }
  partition_pins_moved {
    place_pin -pin_name lane_clk -layer M5 -location [list [expr {$die_x1 / 2}] $die_y1] -force_to_die_boundary
    place_pin -pin_name core_clk -layer M5 -location [list 5.0 $die_y1] -force_to_die_boundary
    place_pin -pin_name dsk_pop -layer M5 -location [list 5.0 0] -force_to_die_boundary
  }
  pin_above_top_layer {
    place_pin -pin_name dsk_pop -layer M6 -location [list [expr {$die_x1 / 2}] $die_y1] -force_to_die_boundary
  }
  fifo_cell_outside {
    set core [[block] getCoreArea]
    [first_scan_flop u_fifo.write_gray_q*] setLocation [$core xMin] [expr {[$core yMax] - [micron 2.16]}]
  }
  plain_flop {
    # The flip-flop becomes the plain DFFHQN of the same name, without its
    # scan pins.
    set inst [first_scan_flop u_fifo.write_gray_q*]
    set name [$inst getName]
    set location [$inst getLocation]
    set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create [block] [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] $name]
    foreach pin {D CLK QN} net $nets {
      [$plain findITerm $pin] connect $net
    }
    $plain setLocation {*}$location
    $plain setPlacementStatus PLACED
  }
  chain_cut {
    [[first_scan_flop u_fifo.write_gray_q*] findITerm SI] disconnect
  }
  channel_widened {
    set inst [find_inst u_lane3]
    lassign [$inst getLocation] x y
    move_macro $inst [expr {$x + [micron 6.0]}] $y
  }
  partitions_swapped {
    set west [find_inst u_lane0]
    set east [find_inst u_lane1]
    set west_location [$west getLocation]
    move_macro $west {*}[$east getLocation]
    move_macro $east {*}$west_location
  }
  outline_tall {
    [block] setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [$die dy] / 2}]]
  }
  top_pins_moved {
    # One pin of each group leaves its side, and lane_clk0 moves under u_lane1.
    set middle_y [expr {$die_y1 / 2}]
    place_pin -pin_name ahb_hsel -layer M4 -location [list $die_x1 $middle_y] -force_to_die_boundary
    place_pin -pin_name scan_en -layer M5 -location [list 20.0 $die_y1] -force_to_die_boundary
    place_pin -pin_name nav_in_valid -layer M5 -location [list 20.0 $die_y1] -force_to_die_boundary
    place_pin -pin_name core_rst_n -layer M5 -location [list 10.0 0] -force_to_die_boundary
    place_pin -pin_name lane_epoch3 -layer M4 -location [list $die_x1 20.0] -force_to_die_boundary
    set lane1 [[find_inst u_lane1] getBBox]
    place_pin -pin_name lane_clk0 -layer M5 -location [list [expr {[to_micron [$lane1 xMin]] + 5.0}] 0] -force_to_die_boundary
  }
  partition_chain_cut {
    [[find_inst u_lane2] findITerm "scan_in\[1\]"] disconnect
  }
  mesh_layer_removed {
    foreach net {VDD VSS} {
      foreach swire [[[block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
            odb::dbSBox_destroy $box
          }
        }
      }
    }
  }
  slvt_cells {
    # Every third logic cell of the other flavours turns SLVT.
    set index 0
    foreach inst [[block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        continue
      }
      if {[incr index] % 3 == 0} {
        $inst swapMaster [[ord::get_db] findMaster ${base}SL]
      }
    }
  }
  wire_above_partition {
    add_wire M6
  }
  wire_above_top {
    add_wire M8
  }
  default {
    error "unknown damage $damage"
  }
}

write_def $out_def
