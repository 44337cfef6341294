source [file join [file dirname [info script]] open.tcl]

set misses 0

# REGISTER LATENCIES
# The arrival of the rising edge at the clock pin of every flip-flop, by the
# clock that reaches it after case analysis. Memories are left out. The
# arrival counts from the ideal edge at the top's pin, so the modelled driver
# of the pin is included. Insertion and skew are judged on the late arrivals.
# The spread from the earliest early arrival to the latest late one, which
# adds the derates, is printed beside them.
set spare_flops 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_property $cell liberty_cell] is_memory]} {
    continue
  }
  set clocks [get_property $pin clocks]
  # An ECO's spare flip-flops have their clocks tied low on purpose.
  if {[llength $clocks] == 0 && [regexp {^spare_\d+_dffhqn_\d+/CLK$} [get_full_name $pin]]} {
    incr spare_flops
    continue
  }
  if {[llength $clocks] != 1} {
    puts "clock: [get_full_name $pin] has [llength $clocks] clocks"
    incr misses
    continue
  }
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_lane\d)/} $name -> lane] ? $lane : "top"}]
  lappend latency([get_name $clocks],$level) [get_property $pin arrival_max_rise]
  lappend early([get_name $clocks],$level) [get_property $pin arrival_min_rise]
}
if {$spare_flops} {
  puts "clock: $spare_flops spare flip-flops with their clocks tied low, left out"
}

# The late arrival at the output that drives a partition's pin from the top.
proc pin_arrival {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach pin [get_pins -of_objects $net] {
    if {![$pin is_hierarchical] && [get_property $pin direction] eq "output"} {
      return [get_property $pin arrival_max_rise]
    }
  }
  error "no driver found for $pin_name"
}

proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc judge {label value limit} {
  upvar misses misses
  if {$value > $limit} {
    incr misses
    return [format "%s %.1f ps (limit %.0f) MISS" $label $value $limit]
  }
  return [format "%s %.1f ps (limit %.0f) pass" $label $value $limit]
}

# CORE CLOCK
# From the top's pin to every flip-flop of the top and of all partitions.
set all {}
set all_early {}
foreach level {top u_lane0 u_lane1 u_lane2 u_lane3} {
  set values $latency(core_clk,$level)
  lappend all_early {*}$early(core_clk,$level)
  lassign [spread $values] low high
  set trunk [expr {$level eq "top" ? "" : [format ", partition pin %.1f ps" [pin_arrival $level/core_clk]]}]
  puts [format "clock: %s core_clk %-7s %6d flops, latency %.1f to %.1f ps%s" $corner $level [llength $values] $low $high $trunk]
  lappend all {*}$values
}
lassign [spread $all] low high
set derated [expr {$high - [tcl::mathfunc::min {*}$all_early]}]
puts [format "clock: %s core_clk %d flops, %s, %s, with derates %.1f ps" $corner [llength $all] \
  [judge insertion $high 595] [judge skew [expr {$high - $low}] 100] $derated]

# LANE CLOCKS
# From each partition's lane_clk pin to that partition's flip-flops. The
# pin's arrival is taken at the top's driver, so the top's short wire to the
# pin counts against the partition.
foreach lane {0 1 2 3} {
  set values $latency(lane_clk$lane,u_lane$lane)
  if {[llength [array names latency lane_clk$lane,*]] != 1} {
    puts "clock: lane_clk$lane reaches flops outside u_lane$lane"
    incr misses
  }
  set origin [pin_arrival u_lane$lane/lane_clk]
  lassign [spread $values] low high
  set derated [expr {$high - [tcl::mathfunc::min {*}$early(lane_clk$lane,u_lane$lane)]}]
  puts [format "clock: %s lane_clk%d %d flops, top pin to flops %.1f ps, %s, %s, with derates %.1f ps" \
    $corner $lane [llength $values] $high [judge "partition pin to flops" [expr {$high - $origin}] 350] \
    [judge skew [expr {$high - $low}] 80] $derated]
}

if {$misses} {
  puts "clock: $misses misses at $corner"
  exit 1
}
