# PATHS AND SETTINGS
source [file join [file dirname [info script]] levels.tcl]
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set_thread_count $::env(THREADS)

set vt_flavours {R L SL}
set corner_tags {slow SS fast FF typical TT}

# LIBRARIES
# Standard cells in the three threshold flavours, then the macros. With more
# than one corner each library is read once a corner. The releases are named,
# since the platform ships a second release of one fast library.
proc read_cell_libraries {corners macros {extra_views {}}} {
  global platform_dir vt_flavours corner_tags
  set lib_dir $platform_dir/lib/NLDM
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach vt $vt_flavours {
      foreach {group release} {INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
      }
    }
    # The register files and memories ship one view, used at every corner.
    foreach macro $macros {
      lappend files $lib_dir/$macro.lib
    }
    if {[dict exists $extra_views $corner]} {
      lappend files {*}[dict get $extra_views $corner]
    }
    dict set ::corner_library_files $corner $files
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc read_technology {macros {extra_lefs {}}} {
  global platform_dir vt_flavours
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The platform prices clock wires at 51 ohm/um, nearly three times what M5
  # has, and the trees run on M4 and M5.
  set_wire_rc -clock -layer M5
}

# STAGES
proc stage_path {level stage suffix} {
  global build_dir
  return $build_dir/$level/$stage/$level.$suffix
}

proc load_stage {level stage} {
  read_db [stage_path $level $stage odb]
}

# Opens a level after a stage, or its synthesized netlist, with the Liberty
# of the given corners and the functional constraints.
proc open_design {level stage corners macros sdc {extra_lefs {}} {extra_views {}}} {
  global build_dir
  read_cell_libraries $corners $macros $extra_views
  if {$stage eq "synth"} {
    read_technology $macros $extra_lefs
    set module [level_module $level]
    read_verilog $build_dir/$level/synth/$module.v
    link_design $module
  } else {
    load_stage $level $stage
  }
  watch_queries
  read_sdc $sdc
  unwatch_queries
  set_wire_values

  # Small-drive cells crowd the pins, as in the platform, and flip-flops other
  # than the scan twins stay out of repairs.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN*}
  run_hook open
}

# Notes every query of the constraints that finds nothing, so that a name
# that the RTL lost or changed fails the stage rather than a warning.
set query_commands {get_cells get_pins get_ports get_nets get_clocks get_lib_cells}
proc watch_queries {} {
  global query_commands
  set ::unmatched_queries {}
  foreach command $query_commands {
    rename ::$command ::watched_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set result [uplevel 1 [list ::watched_COMMAND {*}$args]]
      if {[llength $result] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_queries "COMMAND $args"
      }
      return $result
    }]
  }
}

proc unwatch_queries {} {
  global query_commands
  foreach command $query_commands {
    rename ::$command {}
    rename ::watched_$command ::$command
  }
}

# Every stage leaves a database for the next one and a DEF and netlist for
# sign-off and the open tools, which can't read the database.
proc save_stage {level stage} {
  file mkdir [file dirname [stage_path $level $stage odb]]
  write_db [stage_path $level $stage odb]
  write_def [stage_path $level $stage def]
  write_verilog [stage_path $level $stage v]
}

proc report_path {level stage name} {
  global build_dir
  file mkdir $build_dir/$level/$stage/reports
  return $build_dir/$level/$stage/reports/$name
}

# Tool-specific settings live beside the make include: a hook file a step,
# and options.tcl, which adds the tool's own options to some commands.
proc run_hook {name} {
  if {[info exists ::env(PNR_HOOKS)]} {
    set hook [file join $::env(PNR_HOOKS) $name.tcl]
    if {[file exists $hook]} {
      uplevel #0 [list source $hook]
    }
  }
}

proc tool_options {command} {
  if {[info exists ::tool_options($command)]} {
    return $::tool_options($command)
  }
  return {}
}

run_hook options

# Fill and decap cells of every threshold flavour, each with its own implant.
proc filler_cells {} {
  global vt_flavours
  set fillers {}
  foreach vt $vt_flavours {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  return $fillers
}

# QUERIES
proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc micron {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc to_micron {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc instances_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc instances_named {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [to_micron [$master getWidth]] * [to_micron [$master getHeight]]}]
  }
  return $area
}

proc core_box {} {
  set box [[block] getCoreArea]
  return [list [to_micron [$box xMin]] [to_micron [$box yMin]] [to_micron [$box xMax]] [to_micron [$box yMax]]]
}

# FLOORPLAN
# A die at the origin with a core of whole sites and rows, so that the
# platform's tracks line up with the rows.
proc make_die {core_width core_height margin {lift 0.0}} {
  set site_width 0.054
  set row_height 0.270
  set width [expr {ceil($core_width / $site_width) * $site_width}]
  set height [expr {ceil($core_height / $row_height) * $row_height}]
  set margin_x [expr {ceil($margin / $site_width) * $site_width}]
  set margin_y [expr {ceil($margin / $row_height) * $row_height}]
  set bottom [expr {$margin_y + $lift}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + $margin_y + $bottom}]] \
    -core_area [list $margin_x $bottom [expr {$margin_x + $width}] [expr {$bottom + $height}]]
  global platform_dir
  source $platform_dir/openRoad/make_tracks.tcl
}

# Places a macro near the given lower left corner. place_macro moves it onto
# the routing tracks of its pins, and the macro stays fixed there.
proc place_macro_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Moves a macro's x by whole sites until no supply strap of the given pitch
# crosses an edge of its M4 supply pins, where pdngen can't fit a via. The
# macro stays between low and high.
proc clear_of_straps {x width origin pitch pair low high} {
  for {set step 0} {$step < 60} {incr step} {
    foreach candidate [list [expr {$x + 0.054 * $step}] [expr {$x - 0.054 * $step}]] {
      if {$candidate < $low - 1e-6 || $candidate + $width > $high + 1e-6} {
        continue
      }
      set clear 1
      foreach edge [list [expr {$candidate + 0.1}] [expr {$candidate + $width - 0.1}]] {
        foreach strap [list $origin [expr {$origin + $pair}]] {
          set distance [expr {fmod($edge - $strap + 100 * $pitch, $pitch)}]
          set distance [expr {min($distance, $pitch - $distance)}]
          if {$distance < 0.25} {
            set clear 0
          }
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return $x
}

# The pin edge of a fakeram or fakeregfile is its west side in R0 and its
# east side in MY. A soft blockage there keeps the placer away and leaves the
# rows for the hold buffers of the macro's inputs.
proc keep_pin_edge_free {inst depth} {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + [micron $depth]}]
  } else {
    set x0 [expr {[$box xMin] - [micron $depth]}]
    set x1 [$box xMin]
  }
  set core [[block] getCoreArea]
  set x0 [expr {max($x0, [$core xMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set blockage [odb::dbBlockage_create [block] $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}

# An exclusive region that holds exactly the given cells.
proc make_fence {name insts x0 y0 x1 y1} {
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [micron $x0] [micron $y0] [micron $x1] [micron $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

# SCAN
# Every DFFHQN becomes the SDFH of the same strength and flavour, under its
# own name. Both have only an inverted output, so the function is unchanged.
# The scan enable is wired now, the scan inputs once the chains are ordered by
# place. The two masters differ in their pins, so each register is made anew
# rather than swapped.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [block]
  set enable_net [$block findNet $scan_enable]
  set count 0
  foreach inst [instances_of_master DFFHQNx*] {
    regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "no scan twin $scan_name for [$inst getName]"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    incr count
  }
  return $count
}

# CHECKS
# What continuous integration holds every placed level to. Each check gives
# a list of findings, and finish_checks prints them and fails the session if
# there is any.
# The nets that a test control port drives through buffers and inverters
# alone: they carry a constant under the functional case analysis, so no
# repair sees their slew while it is set.
proc test_control_nets {ports} {
  set found {}
  set queue {}
  foreach port $ports {
    lappend queue [[[block] findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set inputs 0
      set output NULL
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          incr inputs
        } elseif {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      if {$inputs == 1 && $output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return [dict values $found]
}

# Repairs slew and load on the test controls' nets alone, with their case
# analysis lifted and every other net held by dont_touch, then sets the case
# analysis again. A margin covers the step from the estimate to extraction.
proc repair_test_controls {ports margin} {
  set keep {}
  foreach net [test_control_nets $ports] {
    dict set keep [$net getName] 1
  }
  set others {}
  foreach net [[block] getNets] {
    if {![dict exists $keep [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
      lappend others [sta::db_net_to_sta $net]
    }
  }
  set_dont_touch $others
  unset_case_analysis [get_ports $ports]
  repair_design {*}[tool_options repair_design] -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 [get_ports $ports]
  unset_dont_touch $others
  puts [format "repair: %d test control nets repaired alone" [dict size $keep]]
}

proc check_constraints {level stage mode} {
  set findings {}
  foreach query $::unmatched_queries {
    lappend findings "$mode constraint matches nothing: $query"
  }
  set file [report_path $level $stage constraints.$mode.rpt]
  check_setup -verbose > $file
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    lappend findings "$mode constraints leave gaps (unconstrained endpoints, missing port delays, unclocked or doubly clocked registers), see $file"
  }
  return $findings
}

proc check_macros {} {
  set findings {}
  set core [[block] getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
      lappend findings "macro $name is [$inst getOrient], not R0 or MY"
    }
    if {![$inst isFixed]} {
      lappend findings "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend findings "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend findings "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend findings "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  return $findings
}

proc check_supplies {level stage} {
  set findings {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file [report_path $level $stage $net.grid.rpt]} message]} {
      lappend findings "supply $net is not joined up: $message"
    }
  }
  return $findings
}

proc finish_checks {findings what} {
  foreach finding $findings {
    puts "check: $finding"
  }
  if {[llength $findings]} {
    error "[llength $findings] findings in the checks of $what"
  }
  puts "check: $what is clean"
}

# ECO ON EXTRACTED WIRES
# The stages before routing repair on estimated wires, which read the long
# wires into the partitions' pins slower than extraction does (slew 86 ps
# against 29 ps into u_lane0/lane_data[8]), so hold there came out up to 14 ps
# worse once extracted. The ECO stage repairs on the level's own extraction,
# read for the slow and the fast corner.
proc read_extraction {level name} {
  global platform_dir
  set spef [report_path $level eco $name.spef]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_spef -name $name $spef
}

# The first mode that is named takes over the session's corners. A mode named
# later gets its own scenes, one a corner, with the same libraries and the
# named extraction.
proc time_mode {mode sdc {extraction {}}} {
  set ::clock_tree_built 1
  read_sdc -mode $mode $sdc
  if {$extraction ne ""} {
    dict for {corner files} $::corner_library_files {
      define_scene ${mode}_$corner -mode $mode -liberty $files -spef $extraction
    }
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}

proc report_stage_mode {level name {mode {}}} {
  set file [report_path $level eco $name.rpt]
  set scenes {}
  if {$mode ne ""} {
    set scenes [get_scenes -modes $mode]
  }
  report_summary $file $scenes
  puts "$name:"
  set channel [open $file]
  puts -nonewline [read $channel]
  close $channel
}

# Cells that a repair added, moved or resized lose the wires of all their
# nets, which the router then lays again.
proc instance_states {} {
  set states {}
  foreach inst [[block] getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

proc unroute_changed {before} {
  set count 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr count
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $count
}

# SECOND ECO ROUND
# Buffers that the ECO's repair puts on long wires can come out slower once
# they are routed. Where the extracted functional mode still misses setup or
# hold, the repair runs once more on those wires and the changed nets are
# routed again. Returns the name of the extraction that stands.
proc worst_slack_of {side} {
  set worst 0.0
  set groups [lmap clock [all_clocks] { get_name $clock }]
  foreach group [concat $groups {{path delay}}] {
    foreach path [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1] {
      set worst [expr {min($worst, [$path slack])}]
    }
  }
  return $worst
}

proc second_eco_round {level top_layer} {
  if {[worst_slack_of max] >= 0.0 && [worst_slack_of min] >= 0.0} {
    return after
  }
  set before [instance_states]
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 10
  repair_timing -hold -hold_margin 5
  detailed_placement
  check_placement
  puts [format "eco: second round, %d cells added, moved or resized" [unroute_changed $before]]
  global_route -end_incremental
  detailed_route -output_drc [report_path $level eco drc.rpt] -bottom_routing_layer M2 -top_routing_layer $top_layer
  filler_placement [filler_cells]
  global_connect
  check_placement
  save_stage $level eco
  read_extraction $level second
  report_stage_mode $level second.func
  return second
}

# TIMING REPORTS
# The worst setup and hold paths of each clock and of the bounded crossings.
proc report_paths {level stage} {
  set groups [lmap clock [all_clocks] { get_name $clock }]
  foreach group [concat $groups {{path delay}}] {
    set name [string map {{ } _} $group]
    foreach {side label} {max setup min hold} {
      report_checks -path_group [list $group] -path_delay $side -group_path_count 10 \
        -format full_clock_expanded -fields {slew capacitance fanout} > [report_path $level $stage $label.$name.rpt]
    }
  }
}

# Setup and hold slack by path group, which is the capturing clock, and
# utilization, as one table for the run records.
proc report_summary {file {scenes {}}} {
  set where {}
  if {[llength $scenes]} {
    set where [list -scenes $scenes]
  }
  set out [open $file w]
  set groups [lmap clock [all_clocks] { get_name $clock }]
  foreach group [concat $groups {{path delay}}] {
    foreach {side label} {max setup min hold} {
      set paths [find_timing_paths {*}$where -path_group [list $group] -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [$path slack]}]
      }
      set worst [find_timing_paths {*}$where -path_group [list $group] -path_delay $side -group_path_count 1]
      set wns [expr {[llength $worst] ? [sta::format_time [[lindex $worst 0] slack] 1] : "-"}]
      puts $out [format "%-12s %-5s WNS %8s ps  TNS %10s ps  failing %d" $group $label $wns \
        [sta::format_time $total 1] [llength $paths]]
    }
  }
  # Fill, decap and tap cells are left out of the counts. Taps count in the
  # utilization, as in sign-off's placement figures.
  set cells 0
  set used 0.0
  set flavours {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set used [expr {$used + [to_micron [$master getWidth]] * [to_micron [$master getHeight]]}]
    if {[$master isBlock] || [string match TAPCELL* $name]} {
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set core [[block] getCoreArea]
  set core_area [expr {[to_micron [$core dx]] * [to_micron [$core dy]]}]
  puts $out [format "cells %d, core %.1f x %.1f um, area %.0f um2, utilization %.1f%% (cells, taps and macros)" \
    $cells [to_micron [$core dx]] [to_micron [$core dy]] $used [expr {100.0 * $used / $core_area}]]
  set counted [tcl::mathop::+ {*}[dict values $flavours]]
  puts $out [join [lmap {flavour count} $flavours { format "%sVT %.1f%%" $flavour [expr {100.0 * $count / $counted}] }] ", "]
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}
