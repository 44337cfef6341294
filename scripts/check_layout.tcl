# LAYOUT
# The DEF of a level after a stage, read with the same LEFs as the flow.
# DEF_FILE and SETTINGS_DIR point the checks at other inputs, such as the
# damaged layouts and settings under tests/cases/checks. The targets follow
# the level's module, which both configurations share.
set level $::env(LEVEL)
set stage $::env(STAGE)
source [file join [file dirname [info script]] .. flow levels.tcl]
source [level_setup $level]
set module [level_module $level]

set def_file [stage_path $level $stage def]
if {[info exists ::env(DEF_FILE)]} {
  set def_file $::env(DEF_FILE)
}
set settings_dir $project_dir/flow/$module
if {[info exists ::env(SETTINGS_DIR)]} {
  set settings_dir $::env(SETTINGS_DIR)
}
if {![file exists $def_file]} {
  error "no layout at $def_file"
}

if {[info exists partition_lefs]} {
  read_technology $macros $partition_lefs
} else {
  read_technology $macros
}
read_def $def_file

# VERDICTS
# Every check prints one line with its figure and target. A check that stops
# on an error counts as a miss.
set check_count 0
set miss_count 0

proc judge {name figure target ok} {
  global check_count miss_count
  incr check_count
  set verdict pass
  if {!$ok} {
    set verdict MISS
    incr miss_count
  }
  puts [format "check: %-4s  %-46s %-40s %s" $verdict $name $figure $target]
}

proc note {name figure} {
  puts [format "check: info  %-46s %s" $name $figure]
}

proc attempt {name body} {
  if {[catch {uplevel 1 $body} message]} {
    judge $name "could not run: $message" "" 0
  }
}

proc finish {what} {
  global check_count miss_count
  puts "check: $what: $check_count checks, $miss_count missed"
  if {$miss_count} {
    exit 1
  }
}

# QUERIES
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc um {value} {
  return [format %.1f [to_micron $value]]
}

proc is_filler {master} {
  set name [$master getName]
  return [expr {[string match FILLER* $name] || [string match DECAP* $name]}]
}

proc is_tap {master} {
  return [string match TAPCELL* [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc macros_placed {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

# Logic cells: no fill, decap, tap or macro.
proc logic_cells {} {
  set found {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_filler $master] && ![is_tap $master]} {
      lappend found $inst
    }
  }
  return $found
}

# Cells, taps and macros over the core, without fill and decap, in percent.
proc utilization {} {
  set used 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![is_filler $master]} {
      set used [expr {$used + [to_micron [$master getWidth]] * [to_micron [$master getHeight]]}]
    }
  }
  set core [[block] getCoreArea]
  return [expr {100.0 * $used / ([to_micron [$core dx]] * [to_micron [$core dy]])}]
}

proc routing_level {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "no layer $layer_name"
  }
  return [$layer getRoutingLevel]
}

proc highest_layer {layers} {
  set best ""
  foreach layer $layers {
    if {$best eq "" || [routing_level $layer] > [routing_level $best]} {
      set best $layer
    }
  }
  return $best
}

# Layers of the signal and clock wires, with the number of wire segments and
# vias on each. A via counts on its upper layer.
proc signal_wire_layers {} {
  set layers {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch -- $opcode \
        $odb::dbWireDecoder_PATH - \
        $odb::dbWireDecoder_JUNCTION - \
        $odb::dbWireDecoder_SHORT - \
        $odb::dbWireDecoder_VWIRE - \
        $odb::dbWireDecoder_RECT {
          dict incr layers [[$decoder getLayer] getName]
        } \
        $odb::dbWireDecoder_TECH_VIA {
          dict incr layers [[[$decoder getTechVia] getTopLayer] getName]
        } \
        $odb::dbWireDecoder_VIA {
          dict incr layers [[[$decoder getVia] getTopLayer] getName]
        }
    }
  }
  return $layers
}

# Layers of the supply wires, vias left out.
proc supply_wire_layers {} {
  set layers {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict incr layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  return $layers
}

proc signal_pin_layers {} {
  set layers {}
  foreach port [[block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  return $layers
}

proc layer_list {layers} {
  set sorted [lsort -command {apply {{a b} { expr {[routing_level $a] - [routing_level $b]} }}} [dict keys $layers]]
  return [join $sorted " "]
}

# Signal wires and pins of a routed or placed level stay at or below the top
# layer. The supply wires stay at or below theirs, and use every layer that
# the level's supply must be on.
proc check_wire_layers {top_layer supply_top supply_layers} {
  attempt "signal pins at or below $top_layer" {
    set pins [signal_pin_layers]
    set highest [highest_layer [dict keys $pins]]
    judge "signal pins at or below $top_layer" "on [layer_list $pins]" "at most $top_layer" \
      [expr {$highest eq "" || [routing_level $highest] <= [routing_level $top_layer]}]
  }
  attempt "signal wires at or below $top_layer" {
    set wires [signal_wire_layers]
    set highest [highest_layer [dict keys $wires]]
    set above 0
    dict for {layer count} $wires {
      if {[routing_level $layer] > [routing_level $top_layer]} {
        incr above $count
      }
    }
    set figure [expr {$highest eq "" ? "no wires" : "on [layer_list $wires], $above above"}]
    judge "signal wires at or below $top_layer" $figure "at most $top_layer" [expr {$above == 0}]
  }
  attempt "supply wires" {
    set wires [supply_wire_layers]
    set highest [highest_layer [dict keys $wires]]
    set missing {}
    foreach layer $supply_layers {
      if {![dict exists $wires $layer]} {
        lappend missing $layer
      }
    }
    set ok [expr {$highest ne "" && [routing_level $highest] <= [routing_level $supply_top] && [llength $missing] == 0}]
    set target "at most $supply_top"
    if {[llength $supply_layers]} {
      set target "on [join $supply_layers " and "], $target"
    }
    judge "supply wires" "on [layer_list $wires]" $target $ok
  }
}

# Gaps between neighbouring partitions, west to east.
proc partition_row {} {
  global partition
  set row [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
    [instances_of_master $partition]]
  return $row
}

proc check_channels {limit} {
  set row [partition_row]
  if {[llength $row] < 2} {
    judge "channels between partitions" "[llength $row] partitions" "a row of partitions" 0
    return
  }
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    judge "channel [plain_name $west] to [plain_name $east]" "[um $gap] um" "0 to $limit um" \
      [expr {$gap >= 0 && [to_micron $gap] <= $limit + 1e-6}]
  }
}

proc check_utilization {target tolerance} {
  attempt "utilization" {
    set percent [utilization]
    judge "utilization" [format "%.1f%%" $percent] "$target% +/- $tolerance points" \
      [expr {abs($percent - $target) <= $tolerance}]
  }
}
