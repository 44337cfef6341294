source [file join [file dirname [info script]] open.tcl]
suppress_msg 1010

# HANDED-OFF CONSTRAINTS
# Read as integration will, on the handed-off netlist and parasitics. An
# error ends the session, which fails the check.
read_sdc $::env(SDC)

# FIGURES
# Worst slack at each port on each side, and over the whole level.
proc worst {paths} {
  if {![llength $paths]} {
    return none
  }
  return [format %.2f [sta::time_sta_ui [lindex [lsort -real [lmap path $paths { $path slack }]] 0]]]
}

proc by_name {a b} {
  string compare [get_full_name $a] [get_full_name $b]
}

# Clock ports and ports held by case analysis are left out, as in the source
# figures.
set skipped_ports $::env(CLOCK_PORTS)
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped_ports [get_full_name $source]
  }
}
set in [open $::env(SDC)]
foreach line [split [read $in] \n] {
  if {[regexp {^set_case_analysis\s+\S+\s+(\[.*\])$} [string trim $line] -> query]} {
    foreach object [subst $query] {
      lappend skipped_ports [get_full_name $object]
    }
  }
}
close $in
set out [open $::env(FIGURES).partial w]
foreach {direction ports option} [list input [all_inputs] -from output [all_outputs] -to] {
  foreach port [lsort -command by_name $ports] {
    if {[get_full_name $port] in $skipped_ports} {
      continue
    }
    foreach side {max min} {
      set paths [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      puts $out "$direction\t[get_full_name $port]\t$side\t[worst $paths]"
    }
  }
}
puts $out "wns\tmax\t[format %.2f [worst_slack -max]]"
puts $out "wns\tmin\t[format %.2f [worst_slack -min]]"
close $out
file rename -force $::env(FIGURES).partial $::env(FIGURES)
puts "read-back: $::env(SDC) read on $::env(NETLIST)"
