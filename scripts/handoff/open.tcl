set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)

# LIBRARIES
# The flip-flop libraries are the flat timing's run-time copies, whose clock
# gates pass an edge with the enable or test enable held at 1. With the kit's
# own, the registers behind a gate go untimed in shift, which sign-off times.
# The partition's view of the same corner is read at the top.
set lib_dir $platform_dir/lib/NLDM
foreach vt {R L SL} {
  foreach {group release} {INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
  }
  read_liberty $::env(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
foreach view $::env(EXTRA_LIBS) {
  read_liberty $view
}

# LAYOUT
# From the DEF, so that the partitions are blocks and no sinks of the clock
# trees, as in sign-off, or else from the handed-off netlist.
if {[info exists ::env(NETLIST)]} {
  source [file join [file dirname [info script]] .. .. flow levels.tcl]
  read_verilog $::env(NETLIST)
  link_design [level_module $level]
  read_spef $::env(SPEF)
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  return
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
