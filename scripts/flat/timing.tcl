source [file join [file dirname [info script]] open.tcl]

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set run "$mode $corner"
set misses 0

# PATHS
foreach {side label} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $report_dir/$label.$mode.$corner.rpt
}

# DESKEW HANDSHAKE
# The deskew status leaves one partition and reaches every partition's pop
# register in the same cycle, so only the flat run times it whole.
if {$mode eq "func"} {
  set deskew [find_timing_paths -through [get_pins u_lane*/dsk_ready] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  puts [format "flat: %s deskew status to pop, worst setup slack %+.1f ps" $run [sta::time_sta_ui [[lindex $deskew 0] slack]]]
  report_checks -through [get_pins u_lane*/dsk_ready] -path_delay max -group_path_count 4 -endpoint_path_count 1 \
    -format full_clock_expanded > $report_dir/deskew.$mode.$corner.rpt
}

# SLACK
# Every endpoint must meet setup and hold, with the same derates and
# uncertainties as sign-off.
foreach {side label} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  set verdict [expr {$worst < 0 ? "MISS" : "pass"}]
  puts [format "flat: %s %-5s WNS %+8.1f ps  TNS %9.1f ps  failing %5d  (target WNS >= 0)  %s" \
    $run $label $worst $total [llength $failing] $verdict]

  # The failing endpoints in groups by start and end, bit indices folded

  set groups {}
  foreach path $failing {
    set start [get_full_name [[[$path path] start_path] pin]]
    set end [get_full_name [$path pin]]
    set key [regsub -all {\[\d+\]} "$start to $end" {[*]}]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack]
    }
    lassign [dict get $groups $key] count lowest
    dict set groups $key [list [incr count] [expr {min($lowest, $slack)}]]
  }
  set ranked [lsort -real -index 2 [lmap {key count_worst} $groups { list $key {*}$count_worst }]]
  foreach group [lrange $ranked 0 9] {
    puts [format "flat:   %4d endpoints, worst %+7.1f ps, %s" [lindex $group 1] [lindex $group 2] [lindex $group 0]]
  }
  if {$verdict eq "MISS"} {
    incr misses
  }
}

# CROSSINGS
# Every path between two clocks must end at a max delay bound, with no hold
# check. In the functional mode the bounds on the lane FIFO's crossings come
# from the flat exceptions, so a partition register that they fail to name
# shows here.
set clocks [all_clocks]
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} {
      continue
    }
    set pair "[get_name $launch] to [get_name $capture]"
    # The timer frees the paths of one search at the next, so only names are
    # kept.
    set setup_ends [find_timing_paths -from $launch -to $capture -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    set setup_count [llength $setup_ends]
    set unbounded [lmap path $setup_ends { if {[$path is_path_delay]} continue; get_full_name [$path pin] }]
    set hold_ends [find_timing_paths -from $launch -to $capture -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
    set held [lmap path $hold_ends { get_full_name [$path pin] }]
    if {!$setup_count && ![llength $held]} {
      continue
    }
    set verdict [expr {[llength $unbounded] || [llength $held] ? "MISS" : "pass"}]
    puts [format "flat: %s crossing %-22s %5d endpoints, %d without a max delay, %d with a hold check  %s" \
      $run $pair $setup_count [llength $unbounded] [llength $held] $verdict]
    foreach name [lrange [lsort -unique [concat $unbounded $held]] 0 4] {
      puts "flat:   $name"
    }
    if {$verdict eq "MISS"} {
      incr misses
    }
  }
}

# COVERAGE
# The spare flip-flops of an ECO have their clocks tied low on purpose, so
# they are left out of the unclocked registers and counted apart. Every other
# unclocked register or unconstrained endpoint is a miss.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set report [string trim [sta::redirect_string_end]]
set gaps {}
set spares 0
set heading {}
set items {}
set removed 0
foreach line [concat [split $report "\n"] {{}}] {
  if {[regexp {^\s+spare_\d+_dffhqn_\d+/CLK$} $line]} {
    incr spares
    incr removed
    continue
  }
  if {[string match " *" $line]} {
    lappend items $line
    continue
  }
  if {$heading ne "" && ([llength $items] || !$removed)} {
    lappend gaps $heading {*}$items
  }
  set heading $line
  set items {}
  set removed 0
}
set gaps [join $gaps "\n"]
if {$spares} {
  puts "flat: $run spare flip-flops with their clocks tied low, left out of the unclocked registers: $spares"
}
set verdict [expr {$gaps eq "" ? "pass" : "MISS"}]
puts "flat: $run unconstrained endpoints and unclocked registers: [expr {$gaps eq "" ? "none" : "see below"}]  $verdict"
if {$gaps ne ""} {
  puts $gaps
  incr misses
}

if {$misses} {
  puts "flat: $run has $misses misses"
  exit 1
}
