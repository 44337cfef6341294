# STRUCTURAL NETLIST
# Reads a flat netlist of cell instances with named pin connections, as
# synthesis writes it: no assign statements and no expressions on pins. Any
# other line stops the session, so that nothing of the patch is dropped.
proc netlist_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    return [string range $text 1 end]
  }
  return $text
}

proc read_netlist {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set db [ord::get_db]
  set cells {}
  set drivers {}
  set inputs {}
  set cell ""
  set in_header 0
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string match "/\\**" $line] || [string match "//*" $line]} {
      continue
    }
    if {[string match "module *" $line]} {
      set in_header 1
    }
    if {$in_header} {
      if {[string match "*);" $line]} {
        set in_header 0
      }
      continue
    }
    if {$cell ne ""} {
      if {$line eq ");"} {
        set cell ""
        continue
      }
      if {![regexp {^\.([A-Za-z0-9_]+)\((.*)\),?$} $line -> pin net]} {
        error "netlist line $number not understood: $line"
      }
      # A bus pin of a memory or partition takes a concatenation, most
      # significant bit first.
      set connections {}
      if {[regexp {^\{(.*)\}$} [string trim $net] -> elements]} {
        set elements [split $elements ,]
        set bit [llength $elements]
        foreach element $elements {
          incr bit -1
          lappend connections "$pin\[$bit\]" [netlist_name $element]
        }
      } else {
        lappend connections $pin [netlist_name $net]
      }
      foreach {pin net} $connections {
        if {$net eq ""} {
          continue
        }
        if {[regexp {^\d+'[bhd]} $net]} {
          error "netlist line $number: constant $net on $cell/$pin"
        }
        dict set cells $cell pins $pin $net
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} {
          error "netlist line $number: [$master getName] has no pin $pin"
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          dict set drivers $net [list cell $cell $pin]
        }
      }
      continue
    }
    if {[regexp {^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);$} $line -> kind range high low names]} {
      if {$kind ne "input"} {
        continue
      }
      foreach name [split $names ,] {
        set name [netlist_name $name]
        if {$range eq ""} {
          dict set drivers $name [list port $name]
        } else {
          for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            dict set drivers "$name\[$bit\]" [list port "$name\[$bit\]"]
          }
        }
      }
      continue
    }
    if {$line eq "endmodule"} {
      continue
    }
    if {[regexp {^([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master_name name]} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "netlist line $number: no cell or block $master_name in the database"
      }
      set cell [netlist_name $name]
      dict set cells $cell master $master_name
      dict set cells $cell pins {}
      continue
    }
    error "netlist line $number not understood: $line"
  }
  return [dict create cells $cells drivers $drivers]
}

# A register's name without the cell suffix that synthesis adds for its kind.
proc register_name {name} {
  regsub {\$_[A-Za-z0-9_]*_$} $name {} name
  return $name
}

# Registers, clock gates, memories and partitions end a cone.
proc ends_cone {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[string match DFF* $master_name] || [string match SDF* $master_name] || [string match ICG* $master_name]}]
}

proc input_pins {master_name} {
  set pins {}
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# COPY INTO THE DATABASE
# The database escapes the brackets of bus bits in instance names.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# The routed register of a name, matched without the cell suffix.
proc routed_instance {name} {
  set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst ne "NULL"} {
    return $inst
  }
  if {![info exists ::routed_registers]} {
    set ::routed_registers {}
    foreach candidate [[block] getInsts] {
      if {[ends_cone [[$candidate getMaster] getName]]} {
        dict set ::routed_registers [register_name [plain_name [$candidate getName]]] $candidate
      }
    }
  }
  set key [register_name $name]
  if {![dict exists $::routed_registers $key]} {
    error "no instance in the routed database for $name of the patched netlist"
  }
  return [dict get $::routed_registers $key]
}

proc new_net {prefix} {
  set name [format "%snet_%d" $prefix [incr ::eco_net_count]]
  return [odb::dbNet_create [block] $name]
}

# The port nets are held by dont_touch and feed the port buffers, so a new
# load of an input port is taken from its buffer's output.
proc buffered_net {net} {
  if {![$net isDoNotTouch]} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [cell_function [[$inst getMaster] getName]] eq "BUF"} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && ![[$other getNet] isDoNotTouch]} {
          return [$other getNet]
        }
      }
    }
  }
  error "net [$net getName] is held by dont_touch and feeds no buffer"
}

# A cell's function: its name without drive strength and threshold flavour.
proc cell_function {master_name} {
  regsub {x(p?[0-9]+)(p[0-9]+)?f?_ASAP7_75t_[A-Z]+$} $master_name {} function
  return $function
}

# A port that the released buffers carry across the die is taken from the
# branch of its buffer tree whose buffer stands nearest to a given cell.
proc nearest_branch {net target} {
  lassign [$target getLocation] x y
  set best [buffered_net $net]
  set best_distance 1e18
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [cell_function [[$inst getMaster] getName]] ne "BUF"} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set branch [$other getNet]
          lappend queue $branch
          lassign [$inst getLocation] bx by
          set distance [expr {abs($bx - $x) + abs($by - $y)}]
          if {![$branch isDoNotTouch] && $distance < $best_distance} {
            set best $branch
            set best_distance $distance
          }
        }
      }
    }
  }
  return $best
}

# PATCH LOGIC
# The patch logic's ports name the routed nets that they join: a register's
# output pin, the net on a register's D input as the released layout has it,
# or a top port. A port, or a register named in ::register_taps, is taken from
# the branch of its buffer tree nearest to a named cell. Each output takes
# over the D input of its register.
proc patch_connections {table} {
  set inputs {}
  set outputs {}
  foreach {bus kind target pin width} $table {
    set names {}
    if {$width == 0} {
      lappend names $bus $target
    }
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "$bus\[$bit\]" "$target\[$bit\]"
    }
    foreach {net name} $names {
      switch $kind {
        register {
          set iterm [[routed_instance $name] findITerm $pin]
          if {$iterm eq "NULL"} {
            error "$name has no pin $pin"
          }
          if {[$iterm getNet] eq "NULL"} {
            $iterm connect [new_net eco1_]
          }
          if {[info exists ::register_taps($target)]} {
            dict set inputs $net [nearest_branch [$iterm getNet] [routed_instance $::register_taps($target)]]
          } else {
            dict set inputs $net [$iterm getNet]
          }
        }
        data {
          set routed [[[routed_instance $name] findITerm D] getNet]
          if {$routed eq "NULL"} {
            error "the D input of $name has no net"
          }
          dict set inputs $net $routed
        }
        port {
          set bterm [[block] findBTerm $name]
          if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "port $name has no net in the routed database"
          }
          if {$pin eq "-"} {
            dict set inputs $net [buffered_net [$bterm getNet]]
          } else {
            dict set inputs $net [nearest_branch [$bterm getNet] [routed_instance $pin]]
          }
        }
        next {
          dict set outputs $net [routed_instance $name]
        }
        default {
          error "unknown kind $kind of patch port $bus"
        }
      }
    }
  }
  return [list $inputs $outputs]
}

# Copies every cell of the patch logic under a new name, ties its inputs to
# the routed nets and moves each register's D input to its output. Returns
# the new cells, the routed nets that gained or lost a pin, and the D nets
# that the registers left.
proc copy_patch {netlist inputs outputs prefix} {
  set db [ord::get_db]
  set drivers [dict get $netlist drivers]
  set net_map $inputs
  set touched {}
  dict for {net routed} $inputs {
    dict set touched [$routed getName] $routed
  }
  dict for {net driver} $drivers {
    if {[lindex $driver 0] eq "port" && ![dict exists $inputs $net]} {
      error "input $net of the patch logic joins no routed net"
    }
  }
  set made {}
  dict for {name cell} [dict get $netlist cells] {
    set master [$db findMaster [dict get $cell master]]
    set inst [odb::dbInst_create [block] $master [format "%s%d" $prefix [incr ::eco_cell_count]]]
    lappend made $inst
    dict for {pin net} [dict get $cell pins] {
      if {![dict exists $net_map $net]} {
        dict set net_map $net [new_net $prefix]
      }
      [$inst findITerm $pin] connect [dict get $net_map $net]
    }
  }
  set left {}
  dict for {net register} $outputs {
    if {![dict exists $drivers $net] || [lindex [dict get $drivers $net] 0] ne "cell"} {
      error "output $net of the patch logic is driven by no cell"
    }
    set data [$register findITerm D]
    set old [$data getNet]
    dict set left [$old getName] $old
    dict set touched [$old getName] $old
    $data disconnect
    $data connect [dict get $net_map $net]
  }
  return [dict create cells $made nets [dict values $touched] released [dict values $left]]
}

# DEAD GATES
# Gates whose outputs drive nothing once the registers have left their old
# cones are removed, and so on backwards. Registers, memories and partitions
# stay. Returns each removed cell's name and master, and adds the names of
# the nets that lost a pin to ::eco_unrouted.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

proc sweep_dead_gates {nets} {
  set removed {}
  set queue [lmap net $nets { $net getName }]
  while {[llength $queue]} {
    set net [[block] findNet [lindex $queue end]]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set master [$driver getMaster]
    if {[ends_cone [$master getName]] || ![drives_nothing $driver]} {
      continue
    }
    set outputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $other
      } elseif {[$iterm isInputSignal]} {
        lappend queue [$other getName]
        lappend ::eco_unrouted [$other getName]
      }
    }
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    foreach other $outputs {
      if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
        odb::dbNet_destroy $other
      }
    }
  }
  return $removed
}

# PLACES
# Each new cell starts at the mean place of the placed cells and ports that
# it connects to. Cells inside a cone are reached in later passes.
proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc seed_locations {insts} {
  set pending $insts
  for {set pass 0} {$pass < 100 && [llength $pending]} {incr pass} {
    set next {}
    set placed {}
    foreach inst $pending {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        # An input looks to its driver, an output to its loads.
        set input [$iterm isInputSignal]
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst || ($input && ![$other isOutputSignal]) || (!$input && ![$other isInputSignal])} {
            continue
          }
          set place [pin_place $other]
          if {[llength $place]} {
            lappend xs [lindex $place 0]
            lappend ys [lindex $place 1]
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {[llength $xs]} {
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        lappend placed [list $inst $x $y]
      } else {
        lappend next $inst
      }
    }
    if {[llength $placed] == 0} {
      error "[llength $pending] new cells connect to nothing placed"
    }
    foreach entry $placed {
      lassign $entry inst x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    set pending $next
  }
}

# The seeds then settle: each new cell moves, in turns, to the mean of one
# point a net, the driver of each input and the mean of the loads of each
# output, so that the cones' gates gather between their ends rather than
# spreading along the wires to far registers.
proc relax_locations {insts turns} {
  for {set turn 0} {$turn < $turns} {incr turn} {
    set moves {}
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set input [$iterm isInputSignal]
        set net_xs {}
        set net_ys {}
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst || ($input && ![$other isOutputSignal]) || (!$input && ![$other isInputSignal])} {
            continue
          }
          set place [pin_place $other]
          if {[llength $place]} {
            lappend net_xs [lindex $place 0]
            lappend net_ys [lindex $place 1]
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend net_xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend net_ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $net_xs]} {
          lappend xs [expr {[tcl::mathop::+ {*}$net_xs] / double([llength $net_xs])}]
          lappend ys [expr {[tcl::mathop::+ {*}$net_ys] / double([llength $net_ys])}]
        }
      }
      if {[llength $xs]} {
        lappend moves $inst [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      }
    }
    foreach {inst x y} $moves {
      $inst setLocation $x $y
    }
  }
}

# SPARE CELLS
# The clusters go where the top's own cells are densest: the logic region is
# cut into a grid, and the cells of the fullest squares give the clusters'
# centres. Each cluster has its own tie cell, which counts toward the one
# cell in a hundred.
proc add_spare_clusters {kinds columns rows released prefix} {
  set logic {}
  foreach inst $released {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAP* [$master getName]]} {
      continue
    }
    lappend logic $inst
  }
  set per_cluster [expr {[tcl::mathop::+ {*}[dict values $kinds]] + 1}]
  set clusters [expr {int(ceil(0.01 * [llength $logic] / $per_cluster))}]
  lassign [box_of $logic] x0 y0 x1 y1
  set step_x [expr {($x1 - $x0) / double($columns)}]
  set step_y [expr {($y1 - $y0) / double($rows)}]
  set squares {}
  foreach inst $logic {
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, int(($x - $x0) / $step_x))}]
    set row [expr {min($rows - 1, int(($y - $y0) / $step_y))}]
    dict lappend squares "$column $row" $inst
  }
  set ranked [lsort -integer -decreasing -index 1 [lmap {key members} $squares { list $key [llength $members] }]]
  if {[llength $ranked] < $clusters} {
    error "only [llength $ranked] squares of the logic region hold cells, for $clusters spare clusters"
  }
  set db [ord::get_db]
  set spares {}
  set centers {}
  for {set index 0} {$index < $clusters} {incr index} {
    set members [dict get $squares [lindex $ranked $index 0]]
    set xs [lmap inst $members { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $members { lindex [$inst getLocation] 1 }]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lappend centers [list $x $y]
    set tie [odb::dbInst_create [block] [$db findMaster TIELOx1_ASAP7_75t_R] "${prefix}${index}_tie"]
    set low [odb::dbNet_create [block] "${prefix}${index}_low"]
    [$tie findITerm L] connect $low
    set group [list $tie]
    dict for {master_name count} $kinds {
      set master [$db findMaster $master_name]
      regexp {^([A-Z0-9]+?)x} $master_name -> kind
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create [block] $master [format "%s%d_%s_%d" $prefix $index [string tolower $kind] $copy]]
        foreach pin [input_pins $master_name] {
          [$inst findITerm $pin] connect $low
        }
        lappend group $inst
      }
    }
    foreach inst $group {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      lappend spares $inst
    }
  }
  set ::spare_clusters [dict create centers $centers]
  return $spares
}

# RECORDS
proc write_cell_list {file names} {
  set out [open $file w]
  foreach name [lsort $names] {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $out [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] [to_micron $x] [to_micron $y]]
  }
  close $out
}

# Puts dont_touch on every signal net that joins released cells alone, and
# returns the nets that it held.
proc hold_released_nets {prefix} {
  set held {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [string match ${prefix}* [$net getName]]} {
      continue
    }
    set released 1
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[string match ${prefix}* $name] || [string match spare_* $name]} {
        set released 0
        break
      }
    }
    if {$released} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

# Every released cell is where it was and of the same size, bar those the
# sweep removed.
proc placement_of {insts} {
  set places {}
  foreach inst $insts {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

proc check_released_places {before} {
  set moved 0
  set resized 0
  dict for {name place} $before {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $place location orient master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
      puts "patch: released cell $name moved"
    }
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
      puts "patch: released cell $name resized"
    }
  }
  puts [format "patch: %d released cells moved, %d resized" $moved $resized]
  if {$moved || $resized} {
    error "the patch moved or resized released cells"
  }
}

# The worst setup and hold paths through the new cells.
proc report_new_paths {file names} {
  set pins {}
  foreach name $names {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set out [open $file w]
  close $out
  foreach side {max min} {
    report_checks -through [get_pins $pins] -path_delay $side -group_path_count 5 \
      -format full_clock_expanded -fields {slew capacitance fanout} >> $file
  }
}
