source [file join [file dirname [info script]] setup.tcl]

open_level synth slow $func_sdc

# CORE SIZE
# The core holds the routed cells and the macros at 54% utilization, in the
# level's proportions (setup.tcl): those of the first estimate (126 x 68 um)
# for the released partition. Taps, port buffers, the
# clock tree and timing repair added 9% to the synthesized cells at scan size
# by the routed layout (57.9% routed from a core sized at 54% for the
# synthesized cells, runs/checks-targets.rst), so the core is sized for them.
set utilization 0.54
set layout_growth 1.09
set aspect $core_aspect
set memories [instances_of_master fakeregfile_64x64]
set cells {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}
set cell_area [cell_area $cells]
set scan_growth [expr {[llength [instances_of_master DFFHQNx*]] * (0.3645 - 0.2916)}]  ;# SDFHx1 over DFFHQNx1, um2
set macro_area [cell_area $memories]
set core_area [expr {(($cell_area + $scan_growth) * $layout_growth + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set core_height [expr {$core_area / $core_width}]
puts [format "floorplan: cells %.0f um2 (+%.0f for scan), macros %.0f um2, core %.1f x %.1f um" \
  $cell_area $scan_growth $macro_area $core_width $core_height]

make_die $core_width $core_height 1.0
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set middle_x [expr {($core_x0 + $core_x1) / 2}]

# LANE FENCE
# The lane FIFO, its pointer synchronizers and the reset synchronizers share
# a fence at the middle of the south edge, right above the lane pins, to keep
# the eight Gray bus bits short and alike.
set fence_cells [concat [instances_named u_fifo.*] [instances_named *.stage1_q*] [instances_named *.stage2_q*]]
set fence_cells [lsort -unique $fence_cells]
set fence_density 0.55
set fence_width 36.0
set fence_height [expr {[cell_area $fence_cells] / $fence_density / $fence_width}]
set fence_height [expr {0.270 * ceil(max($fence_height, 6.0) / 0.270)}]
set fence_x0 [expr {0.054 * round(($middle_x - $fence_width / 2) / 0.054)}]
set fence_x1 [expr {$fence_x0 + $fence_width}]
set fence_y1 [expr {$core_y0 + $fence_height}]
make_fence lane_fifo $fence_cells $fence_x0 $core_y0 $fence_x1 $fence_y1
puts [format "floorplan: lane fence of %d cells, %.1f x %.1f um" [llength $fence_cells] $fence_width $fence_height]

# MACROS
# The memory without an engine index in its name is the sample buffer, and
# the others are the context memories, one for each engine column.
set memory_width [to_micron [[[lindex $memories 0] getMaster] getWidth]]
set memory_height [to_micron [[[lindex $memories 0] getMaster] getHeight]]
set sample_buffer {}
set contexts {}
foreach inst $memories {
  if {[regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> engine]} {
    dict set contexts $engine $inst
  } else {
    lappend sample_buffer $inst
  }
}
set engines [dict size $contexts]
if {[llength $sample_buffer] != 1 || $engines < 3} {
  error "expected one sample buffer and 3 to 5 context memories, found [llength $sample_buffer] and $engines"
}

# The sample buffer stands in the middle, just above the fence.
set halo 2.0
set pin_keepout 10.0
set strap_origin [expr {$core_x0 + $strap_offset}]
set strap_pair [expr {$strap_width + $strap_spacing}]
proc memory_x {x} {
  global memory_width strap_origin strap_pitch strap_pair core_x0 core_x1
  return [clear_of_straps $x $memory_width $strap_origin $strap_pitch $strap_pair $core_x0 $core_x1]
}
place_macro_at [lindex $sample_buffer 0] [memory_x [expr {$middle_x - $memory_width / 2}]] [expr {$fence_y1 + $halo}] R0

# Each engine has a column, and its context memory stands at the column's outer
# side, mirrored in the west half so that the pins face the engine logic.
set column_width [expr {$core_width / $engines}]
set memory_y [expr {$core_y0 + ($core_height - $memory_height) / 2}]
foreach engine [lsort -integer [dict keys $contexts]] {
  set column_x0 [expr {$core_x0 + $engine * $column_width}]
  if {$engine < $engines / 2.0 - 0.5} {
    place_macro_at [dict get $contexts $engine] [memory_x $column_x0] $memory_y MY
  } else {
    place_macro_at [dict get $contexts $engine] [memory_x [expr {$column_x0 + $column_width - $memory_width}]] $memory_y R0
  }
}

foreach inst $memories {
  keep_pin_edge_free $inst $pin_keepout
}

# PINS
# The lane pins sit at the middle of the south edge in a fixed order, the
# PHY-side pin order of the hand-off. All ports to the top leave by the north
# edge, with core_clk in its middle.
set pin_pitch 0.96
set lane_pins [list lane_rst_n lane_epoch]
for {set bit 15} {$bit >= 8} {incr bit -1} { lappend lane_pins "lane_data\[$bit\]" }
lappend lane_pins lane_clk
for {set bit 7} {$bit >= 0} {incr bit -1} { lappend lane_pins "lane_data\[$bit\]" }
set die [[block] getDieArea]
set die_y1 [to_micron [$die yMax]]
set pin_x [expr {$middle_x - ([llength $lane_pins] - 1) * $pin_pitch / 2}]
foreach pin $lane_pins {
  place_pin -pin_name $pin -layer M5 -location [list $pin_x 0] -force_to_die_boundary
  set pin_x [expr {$pin_x + $pin_pitch}]
}
place_pin -pin_name core_clk -layer M5 -location [list $middle_x $die_y1] -force_to_die_boundary

set top_pins {}
foreach port [[block] getBTerms] {
  set name [$port getName]
  if {$name ni $lane_pins && $name ne "core_clk" && [$port getSigType] ni {POWER GROUND}} {
    lappend top_pins $name
  }
}
# The pin placer keeps its spacing only among its own pins: left free, it put
# dsk_take two tracks from core_clk, whose wide clock wire then broke spacing
# at the top.
set_io_pin_constraint -pin_names $top_pins -region top:*
set clock_keepout [format "top:%.3f-%.3f" [expr {$middle_x - 0.6}] [expr {$middle_x + 0.6}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks -exclude $clock_keepout

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# SCAN REGISTERS
set swapped [swap_scan_flops scan_en]
puts "floorplan: $swapped registers swapped to scan flip-flops"

run_hook floorplan
save_stage $level floorplan
