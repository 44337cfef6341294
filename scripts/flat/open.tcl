set platform_dir $::env(PLATFORM_DIR)
set flat_dir $::env(FLAT_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)

# LIBRARIES
# The flip-flop libraries are the run-time copies without the clock gate's
# condition on its falling arc. With that condition a gate whose enable or
# test enable is held at 1 passes no rising edge in the timer, and the
# registers behind it would go untimed in shift.
set lib_dir $platform_dir/lib/NLDM
foreach vt {R L SL} {
  foreach {group release} {INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
  }
  read_liberty $flat_dir/lib/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeram7_256x256 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# NETLISTS
# Fill, decap and tap cells have no timing view and stay black boxes. The
# files are named after the configuration's levels, the modules inside them
# after the RTL.
read_verilog $flat_dir/layout/$::env(LANE_LEVEL).v
read_verilog $flat_dir/layout/$::env(TOP_LEVEL).v
link_design grafton_trk

# PARASITICS
read_spef $flat_dir/$::env(TOP_LEVEL).spef
foreach lane {0 1 2 3} spef $::env(LANE_SPEFS) {
  read_spef -path u_lane$lane $spef
}

# CONSTRAINTS
# The top's constraints of the mode, and in the functional mode the flat
# exceptions after them. Reading them after the parasitics lets the port
# budgets find the mean clock arrival on the extracted wires.
set ::clock_tree_built 1
foreach sdc $::env(SDC_$mode) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
