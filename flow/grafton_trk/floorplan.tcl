source [file join [file dirname [info script]] setup.tcl]

open_level synth slow $func_sdc

# OUTLINE
# Four partitions in a row along the south edge with plain channels between
# them, and the top's strip of about 100 um above them, which the 84 um tall
# memories need in R0 or MY with room for their hold buffers.
set lanes [lsort -command compare_names [instances_of_master $partition]]
if {[llength $lanes] != 4} {
  error "expected four partitions, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [to_micron [$lane_master getWidth]]
set lane_height [to_micron [$lane_master getHeight]]
set channel 10.0
set side 12.0
set strip 100.0
set margin 1.08

set core_width [expr {4 * $lane_width + 3 * $channel + 2 * $side}]
set core_height [expr {$lane_height + $strip}]

# The partitions' north-edge pins are reached on the M4 tracks (0.012 um
# offset, 0.048 um pitch). With that edge 42 nm above a track the router left
# 24 shorts against the partition's obstruction, and at 6 and 24 nm none, so
# the core starts whole rows higher until the edge is at most 30 nm above one.
set lift 0.0
while {(round(1000 * ($margin + $lift + $lane_height)) - 12) % 48 > 30} {
  set lift [expr {$lift + 0.270}]
}
make_die $core_width $core_height $margin $lift
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set middle_x [expr {($core_x0 + $core_x1) / 2}]
set die [[block] getDieArea]
set die_x1 [to_micron [$die xMax]]
set die_y1 [to_micron [$die yMax]]
puts [format "floorplan: die %.1f x %.1f um, partitions %.1f x %.1f um" $die_x1 $die_y1 $lane_width $lane_height]

# PARTITIONS
# u_lane0 at the west end, all in R0, flush with the core's south edge so that
# their lane pins face the die's edge.
set lane_x0 [expr {$core_x0 + $side}]
set index 0
foreach inst $lanes {
  set x [expr {$lane_x0 + $index * ($lane_width + $channel)}]
  place_macro_at $inst $x $core_y0 R0
  incr index
}
set strip_y0 [expr {$core_y0 + $lane_height}]

# MEMORIES
# One row across the middle of the strip. The Galileo data memory (MY) and
# the pilot memory (R0) face each other across the code fetch logic. The GPS
# memory and the loop-state memory follow to the east, and the loop engine
# sits at the loop-state memory's pin edge, above the middle partitions. The
# queue ends the row by the link pins at the middle of the north edge.
proc one_instance {pattern master} {
  set found {}
  foreach inst [instances_of_master $master] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master named $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
set data_codes [one_instance *data_codes* fakeram7_256x256]
set pilot_codes [one_instance *pilot_codes* fakeram7_256x256]
set gps_codes [one_instance *gps_codes* fakeram_256x128]
set loop_state [one_instance u_loop.* fakeram_256x128]
set queue [one_instance u_host.* fakeregfile_128x64]

set halo 2.0
set pin_keepout 10.0
set row_y [expr {$strip_y0 + ($strip - 84.0) / 2}]
set wide [to_micron [[$data_codes getMaster] getWidth]]
set narrow [to_micron [[$gps_codes getMaster] getWidth]]
set queue_width [to_micron [[$queue getMaster] getWidth]]
set queue_height [to_micron [[$queue getMaster] getHeight]]

# Each x is moved by whole sites until no M5 strap runs along the memory's
# edges, where a strap's via on its supply pins would crowd its signal pins.
set strap_origin [expr {$core_x0 + $strap_offset}]
set strap_pair [expr {$strap_width + $strap_spacing}]
proc memory_x {x width} {
  global strap_origin strap_pitch strap_pair core_x0 core_x1
  return [clear_of_straps $x $width $strap_origin $strap_pitch $strap_pair $core_x0 $core_x1]
}
set queue_x [memory_x [expr {$middle_x - $queue_width - $pin_keepout}] $queue_width]

# The queue's pins lie on its east edge in MY. Where the nearest M5 track
# outside that edge was 40 nm from it, the router reached rdata_out[0] from a
# track 8 nm inside the edge, and the via's M4 broke end-of-line spacing to
# the memory's VSS pin. The queue moves east by whole sites until a track lies
# at most 24 nm outside its pin edge.
proc outside_track {edge} {
  return [expr {(48 - (round(1000 * $edge) - 12) % 48) % 48}]
}
set start $queue_x
for {set step 0} {$step < 40} {incr step} {
  set candidate [expr {$start + 0.054 * $step}]
  if {abs([memory_x $candidate $queue_width] - $candidate) < 1e-6 &&
      [outside_track [expr {$candidate + $queue_width}]] <= 24} {
    set queue_x $candidate
    break
  }
}
set loop_state_x [memory_x [expr {$middle_x - 90.0}] $narrow]
set gps_x [memory_x [expr {$loop_state_x - $pin_keepout - $narrow - 2.0}] $narrow]
set pilot_x [memory_x [expr {$gps_x - $pin_keepout - $wide - 2.0}] $wide]
set data_x [memory_x [expr {$pilot_x - 2 * $pin_keepout - 20.0 - $wide}] $wide]

place_macro_at $queue $queue_x [expr {$core_y1 - $queue_height - 4.0}] MY
place_macro_at $loop_state $loop_state_x $row_y MY
place_macro_at $gps_codes $gps_x $row_y R0
place_macro_at $pilot_codes $pilot_x $row_y R0
place_macro_at $data_codes $data_x $row_y MY

foreach inst [list $data_codes $pilot_codes $gps_codes $loop_state $queue] {
  keep_pin_edge_free $inst $pin_keepout
}

# PINS
# Each lane's pins stand on the south edge right under the same pins of its
# partition, so that the lane wires are straight and alike.
set index 0
foreach inst $lanes {
  lassign [$inst getLocation] lane_x lane_y
  foreach mterm [$lane_master getMTerms] {
    set name [string map {\\ {}} [$mterm getName]]
    if {![regexp {^lane_(data|epoch|clk|rst_n)(\[\d+\])?$} $name -> kind bit]} {
      continue
    }
    set box [$mterm getBBox]
    set x [to_micron [expr {$lane_x + ([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name "lane_$kind$index$bit" -layer M5 -location [list $x 0] -force_to_die_boundary
  }
  incr index
}
place_pin -pin_name core_clk -layer M5 -location [list $middle_x $die_y1] -force_to_die_boundary

set west {}
set north {}
set east {}
foreach port [[block] getBTerms] {
  set name [$port getName]
  if {[string match lane_* $name] || $name eq "core_clk" || [$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match ahb_* $name] || $name in {hclk hresetn}} {
    lappend west $name
  } elseif {[string match scan_* $name]} {
    lappend east $name
  } else {
    lappend north $name
  }
}
set link_x0 [expr {$middle_x - 70.0}]
set link_x1 [expr {$middle_x + 70.0}]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $north -region top:$link_x0-$link_x1
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# SCAN REGISTERS
set swapped [swap_scan_flops scan_en]
puts "floorplan: $swapped registers swapped to scan flip-flops"

run_hook floorplan
save_stage $level floorplan
