# Settings come from the Makefile through the environment:
# DESIGN, SOURCES, RTL_DIR, SDC_FILE, OUT_DIR, MACROS, BLACKBOXES, EXTRA_LIBS,
# KEEP_MODULES, PLATFORM_DIR, THREADS and, if set, DEFINES and SYNTH_GOAL.
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

# LIBRARIES
# All three threshold flavours at the slow corner, then the macros' views.
foreach vt {RVT LVT SLVT} {
  foreach {group release} {INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# CELL CHOICE
# The small-drive cells crowd the pins, as in the platform. Flip-flops map to
# DFFHQN only, since the scan swap after the floorplan needs a twin for every
# register, and DFFHQx4 has none. Clock gates come from the RTL as ICGx1.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}
set_thread_count $::env(THREADS)

# REGISTERS
# Every register of the RTL keeps its name and its own flip-flop, so that
# sign-off's register checks can follow the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set blackboxes {}
foreach box $::env(BLACKBOXES) {
  lappend blackboxes -blackbox $box
}
set defines {}
if {[info exists ::env(DEFINES)]} {
  foreach define $::env(DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $design -library_dir $::env(RTL_DIR) {*}$blackboxes {*}$defines {*}$::env(SOURCES)

# Modules that the floorplan finds by name keep their border, so that their
# gates carry the instance path too. The netlist is still written flat.
if {[llength $::env(KEEP_MODULES)]} {
  set_keep_hierarchy {*}$::env(KEEP_MODULES)
}
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Synthesis passes every clock through the test clock muxes whatever the case
# analysis on scan_mode says, and would time each functional clock against
# core_clk there. The muxes pass one of them at a time.
foreach clock [get_clocks *] {
  if {[get_name $clock] ne "core_clk"} {
    set_clock_groups -logically_exclusive -group [get_clocks core_clk] -group $clock
  }
}

# SYNTHESIS
# A block that is not timed in its own place, such as an ECO's patch logic,
# can ask for the least area (SYNTH_GOAL).
set goal {}
if {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne ""} {
  set goal [list -goal $::env(SYNTH_GOAL)]
}
synthesize -stages $out_dir/stages {*}$goal

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/$design.v
