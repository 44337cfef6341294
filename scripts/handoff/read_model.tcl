set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set work_dir $::env(WORK_DIR)
suppress_msg 1010

# MODEL IN A WRAPPER
# The wrapper has the ports of the handed-off netlist, supplies aside, and
# holds the model as its only instance. The buffer library serves the
# driving cell of the constraints.
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $::env(MODEL)

set in [open $::env(NETLIST)]
set ports {}
set declarations {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    if {$name ni {VDD VSS}} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    }
  } elseif {[regexp {^\s*(wire|assign)\s} $line]} {
    break
  }
}
close $in
set wrapper $work_dir/model.$corner.v
set out [open $wrapper w]
puts $out "module grafton_trk_model ([join $ports {, }]);"
puts $out [join $declarations \n]
puts $out "  grafton_trk u_model ([join [lmap port $ports { string cat .$port ( $port ) }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design grafton_trk_model

# CONSTRAINTS
# The handed-off constraints without the lines that name the top's cells,
# which the model does not have.
set in [open $::env(SDC)]
set kept {}
foreach line [split [read $in] \n] {
  if {![regexp {get_(cells|pins|nets|lib_cells)} $line]} {
    lappend kept $line
  }
}
close $in
set model_sdc $work_dir/model.$corner.sdc
set out [open $model_sdc w]
puts $out [join $kept \n]
close $out
read_sdc $model_sdc

# FIGURES
proc worst {paths} {
  if {![llength $paths]} {
    return none
  }
  return [format %.2f [sta::time_sta_ui [lindex [lsort -real [lmap path $paths { $path slack }]] 0]]]
}

set out [open $::env(FIGURES).partial w]
foreach {direction option} {input -from output -to} {
  foreach port [lsort [lmap port [all_${direction}s] { get_full_name $port }]] {
    foreach side {max min} {
      set paths [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      puts $out "$direction\t$port\t$side\t[worst $paths]"
    }
  }
}
close $out
file rename -force $::env(FIGURES).partial $::env(FIGURES)
puts "model: [llength $ports] ports timed at $corner"
