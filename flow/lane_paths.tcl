# Worst paths between the top's registers and each partition, and the deskew status path
# from the partitions' dsk_ready through the top to their dsk_pop pins, with
# the distance between the path's ends. Read at the slow corner after a stage.
set level $::env(LEVEL)
set stage $::env(STAGE)
source [file join [file dirname [info script]] levels.tcl]
source [level_setup $level]

open_level $stage slow $func_sdc
if {$stage ne "place"} {
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

proc pin_location {pin} {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
  } else {
    set box [[[block] findBTerm [get_full_name $pin]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [to_micron $x] [to_micron $y]]
}

proc path_line {label paths} {
  if {![llength $paths]} {
    return [format "%-26s  no path" $label]
  }
  set path [lindex $paths 0]
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  lassign [pin_location [$path startpoint]] x0 y0
  lassign [pin_location [$path endpoint]] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  return [format "%-26s  %8s ps  %6.1f um  %s -> %s" $label [sta::format_time [$path slack] 1] $distance $start $end]
}

set out [open [report_path $level $stage lane_paths.rpt] w]
set registers {}
foreach cell [all_registers -clock [get_clocks core_clk] -edge_triggered -cells] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend registers $cell
  }
}
foreach lane [lsort [lmap inst [instances_of_master $partition] { $inst getName }]] {
  set pins [get_pins $lane/*]
  puts $out [path_line "top registers to $lane" [find_timing_paths -from $registers -to $pins -path_delay max -group_path_count 1]]
  puts $out [path_line "$lane to top registers" [find_timing_paths -from $pins -to $registers -path_delay max -group_path_count 1]]
  regexp {(\d+)$} $lane -> index
  set stages [lsearch -all -inline -glob [lmap cell $registers { get_full_name $cell }] "gen_stage\\\[$index\\\].*"]
  set stages [get_cells $stages]
  puts $out [path_line "into stages of $lane" [find_timing_paths -to $stages -path_delay max -group_path_count 1]]
  puts $out [path_line "out of stages of $lane" [find_timing_paths -from $stages -path_delay max -group_path_count 1]]
}
foreach lane [lsort [lmap inst [instances_of_master $partition] { $inst getName }]] {
  puts $out [path_line "deskew status to $lane" \
    [find_timing_paths -from [get_pins u_lane*/dsk_ready] -to [get_pins $lane/dsk_pop] -path_delay max -group_path_count 1]]
}
close $out
puts [exec cat [report_path $level $stage lane_paths.rpt]]
