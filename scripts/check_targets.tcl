source [file join [file dirname [info script]] check_layout.tcl]

# THRESHOLD FLAVOURS
# SLVT may make up at most 28% of the logic cells of each level.
attempt "SLVT share" {
  set flavours {}
  set cells [logic_cells]
  foreach inst $cells {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
      set flavour other
    }
    dict incr flavours $flavour
  }
  set total [llength $cells]
  set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
  set share [expr {$total ? 100.0 * $slvt / $total : 100.0}]
  judge "SLVT share" [format "%.1f%% (%d of %d cells)" $share $slvt $total] "at most 28%" \
    [expr {$total > 0 && $share <= 28.0}]
  note "flavours" [join [lmap flavour [lsort [dict keys $flavours]] {
    format "%sVT %.1f%%" $flavour [expr {100.0 * [dict get $flavours $flavour] / $total}]
  }] ", "]
}

# ROUTING LAYERS
if {$module eq "trk_lane"} {
  check_wire_layers M5 M5 {}
} else {
  check_wire_layers M7 M9 {M8 M9}
}

# UTILIZATION AND CHANNELS
# The same targets as after placement, on the routed level.
if {$module eq "trk_lane"} {
  check_utilization 54 3
} else {
  note "utilization" [format "%.1f%% of the core (no target at the top)" [utilization]]
  attempt "channels" {
    check_channels 12.0
  }
}

finish "targets of $level after $stage"
