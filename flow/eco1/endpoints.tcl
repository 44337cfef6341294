# Worst setup and hold slack of every timed endpoint within reach of a miss,
# at SS and FF in the functional mode, from a level's final database and its
# extraction. Written for the released top and for the ECO top, so that the
# endpoints that the ECO's reroute moved can be listed.
source [file join [file dirname [info script]] .. grafton_trk setup.tcl]

set ::clock_tree_built 1
open_level $::env(STAGE) {slow fast} $func_sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

set out [open $::env(OUT) w]
puts $out "check\tendpoint\tslack_ps"
foreach {side check reach} {max setup 150 min hold 60} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $reach] {
    puts $out [format "%s\t%s\t%s" $check [get_full_name [$path pin]] [sta::format_time [$path slack] 2]]
  }
}
close $out
