# LEVELS
# Each level is a module at one engine count. The released levels are the
# modules at three engines; the 128-channel derivative lays out the same
# modules at four engines as levels of their own, with the same scripts. A
# module's folder under flow/ holds its scripts, and its setup.tcl sets what
# differs between its levels.
set level_modules {
  trk_lane trk_lane
  grafton_trk grafton_trk
  trk_lane_32 trk_lane
  grafton_trk_128 grafton_trk
}

proc level_module {level} {
  global level_modules
  if {![dict exists $level_modules $level]} {
    error "unknown level $level; the levels are [join [dict keys $level_modules] {, }]"
  }
  return [dict get $level_modules $level]
}

# The setup script of a level's module, for scripts that serve every level.
set flow_dir [file dirname [file normalize [info script]]]
proc level_setup {level} {
  global flow_dir
  return [file join $flow_dir [level_module $level] setup.tcl]
}
