source [file join [file dirname [info script]] open.tcl]

set mode $::env(MODE)
suppress_msg 1010
set source_sdc [file normalize $::env(SDC)]
set out_sdc $::env(OUT)

# RECORDING
# The source constraints run with every constraint command and every query
# wrapped. Each constraint is kept with the query text of its objects, so
# that the copy names ports, cells and clocks as the source does. A port delay
# against a reference register gets that register's clock arrival added
# (inputs) or subtracted (outputs), and loses the reference.
set constraint_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
  set_propagated_clock set_case_analysis set_timing_derate set_driving_cell set_load
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_max_transition set_max_capacitance set_max_fanout
}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers}
set queries [dict create]
set recorded {}

proc quote {word} {
  if {[regexp {^[A-Za-z0-9_.+-]+$} $word]} {
    return $word
  }
  return "{$word}"
}

proc as_text {word} {
  if {[dict exists $::queries $word]} {
    return [dict get $::queries $word]
  }
  if {[regexp {_p_[A-Za-z]+$} $word]} {
    error "an object list that no single query returned: $word"
  }
  return [quote $word]
}

# The line of the source file that made the call, or 0 for a call from
# elsewhere, such as sign-off's SDC procedures.
proc from_source {} {
  set frame [info frame -2]
  if {[dict get $frame type] eq "source" && [dict exists $frame file] && [file normalize [dict get $frame file]] eq $::source_sdc} {
    return [dict get $frame line]
  }
  return 0
}

foreach command $query_commands {
  rename ::$command ::real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [uplevel 1 [linsert $args 0 ::real_COMMAND]]
    if {[from_source]} {
      if {[llength $result] == 0} {
        error "COMMAND $args matches nothing"
      }
      set words [lmap word $args { as_text $word }]
      dict set ::queries $result "\[[join [list COMMAND {*}$words]]\]"
    }
    return $result
  }]
}

foreach command $constraint_commands {
  rename ::$command ::real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set line [from_source]
    if {$line} {
      lappend ::recorded [list $line COMMAND $args]
    }
    uplevel 1 [linsert $args 0 ::real_COMMAND]
  }]
}

# SOURCE CONSTRAINTS
set ::clock_tree_built 1
if {[catch {source $source_sdc} message]} {
  puts $::errorInfo
  exit 1
}
foreach clock [real_all_clocks] {
  real_set_propagated_clock $clock
}

# SECTIONS
# The capitalised comment headings of the source file, by line.
set in [open $source_sdc]
set source_lines [split [read $in] \n]
close $in
set headings {}
set number 0
foreach text $source_lines {
  incr number
  if {[regexp {^# ([A-Z][A-Z0-9 -]+)$} $text -> heading]} {
    lappend headings $number $heading
  }
}

proc heading_of {line} {
  set found ""
  foreach {number heading} $::headings {
    if {$number <= $line} {
      set found $heading
    }
  }
  return $found
}

# PORT DELAYS
# The arrival at the reference register's clock pin is taken on the same side
# as the delay, late for -max and early for -min, as the timer does.
proc port_delay_lines {command words} {
  set reference ""
  set kept {}
  set positional {}
  set sides {}
  set edge rise
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -reference_pin {
        set reference [lindex $words [incr index]]
      }
      -clock {
        set clock [lindex $words [incr index]]
        lappend kept -clock [as_text $clock]
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      -clock_fall {
        set edge fall
        lappend kept $word
      }
      default {
        if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
          lappend kept $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  lassign $positional delay objects
  if {$reference eq ""} {
    return [list [join [list $command {*}$kept {*}[lmap side $sides { string cat - $side }] $delay [as_text $objects]]]]
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set lines {}
  foreach side $sides {
    set arrival [get_property $reference arrival_${side}_$edge]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set value [format %.2f [expr {$delay + $sign * $arrival}]]
    lappend lines [join [list $command {*}$kept -$side $value [as_text $objects]]]
    lappend ::references [list $clock [get_full_name $reference] $side [format %.2f $arrival]]
  }
  return $lines
}

# WRITING
set references {}
set body {}
set last_heading ""
foreach call $recorded {
  lassign $call line command words
  set heading [heading_of $line]
  if {$heading ne $last_heading} {
    lappend body "" "# $heading"
    set last_heading $heading
  }
  if {$command in {set_input_delay set_output_delay}} {
    lappend body {*}[port_delay_lines $command $words]
  } else {
    lappend body [join [list $command {*}[lmap word $words { as_text $word }]]]
  }
}

set out [open $out_sdc.partial w]
puts $out "# Written by scripts/handoff/constraints.tcl from [file tail $source_sdc] and the routed layout, corner $corner."
puts $out "# Port delays include the routed clock arrival at the register that the source counts from."
puts $out [join $body \n]
puts $out ""
puts $out "# CLOCK TREES"
puts $out "# The clocks are propagated through the routed trees."
puts $out "set_propagated_clock \[all_clocks\]"
close $out

# REFERENCES AND PORT SLACK
# The arrivals that went into the port delays, and the worst slack at each
# port under the source constraints, for the read-back check.
set out [open $::env(PORTS).partial w]
foreach reference [lsort -unique $references] {
  puts $out "reference\t[join $reference \t]"
}
# Clock ports and ports held by case analysis carry no data path, and the
# search from one can walk the whole clock network without end. In the
# four-engine partition's shift mode at FF, the searches from core_clk,
# lane_clk and scan_mode each ran for over ten minutes. These ports are left
# out here and in the read-back: the sources of this mode's clocks, the clock
# ports of the level's design file (CLOCK_PORTS), which reach the clock
# network in every mode, and the ports that set_case_analysis holds.
set skipped_ports $::env(CLOCK_PORTS)
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped_ports [get_full_name $source]
  }
}
foreach call $recorded {
  lassign $call line command words
  if {$command eq "set_case_analysis"} {
    foreach object [lindex $words end] {
      lappend skipped_ports [get_full_name $object]
    }
  }
}
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [real_all_inputs]] {
  if {[get_full_name $port] in $skipped_ports} {
    continue
  }
  foreach side {max min} {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set slack [expr {[llength $paths] ? [format %.2f [sta::time_sta_ui [lindex [lsort -real [lmap path $paths { $path slack }]] 0]]] : "none"}]
    puts $out "input\t[get_full_name $port]\t$side\t$slack"
  }
}
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [real_all_outputs]] {
  foreach side {max min} {
    set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set slack [expr {[llength $paths] ? [format %.2f [sta::time_sta_ui [lindex [lsort -real [lmap path $paths { $path slack }]] 0]]] : "none"}]
    puts $out "output\t[get_full_name $port]\t$side\t$slack"
  }
}
puts $out "wns\tmax\t[format %.2f [worst_slack -max]]"
puts $out "wns\tmin\t[format %.2f [worst_slack -min]]"
close $out
# The constraints are renamed last, so that a session that fails leaves no
# file that make would take as built.
file rename -force $::env(PORTS).partial $::env(PORTS)
file rename -force $out_sdc.partial $out_sdc
puts "constraints: $level $mode $corner written, [llength $recorded] commands, [llength [lsort -unique $references]] reference arrivals"
