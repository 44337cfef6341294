source [file join [file dirname [info script]] open.tcl]

set delay_limit 850.0
set spread_limit 120.0
set misses 0
set rows {}

# POINTER BUSES
# Each bit is timed from its pointer register to its first synchronizer
# stage. With -ignore_clock_latency the path starts at the launching clock
# pin, so the data arrival is the delay that the bound counts. A bit whose
# path does not end at the max delay bound would carry the clock latency in
# its arrival, and counts as a miss.
puts [format "gray: %-7s %-5s %-6s %4s %10s %10s %10s  %s" corner lane bus bits "worst ps" "best ps" "spread ps" verdict]
foreach lane {0 1 2 3} {
  foreach {bus pointer sync} {write write_gray_q u_write_sync.stage1_q read read_gray_q u_read_sync.stage1_q} {
    set fifo u_lane$lane/u_fifo
    set launch [get_cells $fifo.$pointer\[*]
    set capture [get_cells $fifo.$sync\[*]
    set ends [find_timing_paths -from $launch -to $capture -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    set delays {}
    set faults {}
    foreach path $ends {
      set end [get_full_name [$path pin]]
      set start [get_full_name [[[$path path] start_path] pin]]
      regexp {\[(\d+)\]} [lindex [split $end /] end-1] -> end_bit
      regexp {\[(\d+)\]} [lindex [split $start /] end-1] -> start_bit
      if {![$path is_path_delay]} {
        lappend faults "$end is not bounded by a max delay"
      } elseif {$start_bit != $end_bit} {
        lappend faults "$end is reached from bit $start_bit"
      } else {
        lappend delays [sta::time_sta_ui [$path data_arrival_time]]
      }
    }
    if {[llength $ends] != [llength $launch] || [llength $launch] != [llength $capture]} {
      lappend faults "[llength $launch] pointer bits, [llength $capture] synchronizer bits, [llength $ends] timed paths"
    }
    if {[llength $delays]} {
      set worst [tcl::mathfunc::max {*}$delays]
      set best [tcl::mathfunc::min {*}$delays]
    } else {
      set worst 0.0
      set best 0.0
    }
    set spread [expr {$worst - $best}]
    if {$worst > $delay_limit} {
      lappend faults [format "worst bit %.1f ps over %.0f ps" $worst $delay_limit]
    }
    if {$spread > $spread_limit} {
      lappend faults [format "spread %.1f ps over %.0f ps" $spread $spread_limit]
    }
    set verdict [expr {[llength $faults] ? "MISS" : "pass"}]
    puts [format "gray: %-7s %-5s %-6s %4d %10.1f %10.1f %10.1f  %s" \
      $corner u_lane$lane $bus [llength $delays] $worst $best $spread $verdict]
    lappend rows [format "%s,%s,u_lane%d,%s,%d,%.1f,%.1f,%.1f,%.0f,%.0f,%s" \
      $mode $corner $lane $bus [llength $delays] $worst $best $spread $delay_limit $spread_limit $verdict]
    foreach fault $faults {
      puts "gray:   $fault"
    }
    if {[llength $faults]} {
      incr misses
    }
  }
}
puts [format "gray: limits %.0f ps worst bit, %.0f ps spread" $delay_limit $spread_limit]

# TABLE
# One CSV a corner, joined by the make target.
set table [open $::env(REPORT_DIR)/gray.$mode.$corner.csv w]
puts $table "mode,corner,lane,bus,bits,worst_ps,best_ps,spread_ps,worst_limit_ps,spread_limit_ps,verdict"
puts $table [join $rows \n]
close $table

if {$misses} {
  puts "gray: $misses of 8 buses miss at $corner"
  exit 1
}
