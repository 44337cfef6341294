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

# FAN-IN CONES
# The gates between the D inputs of the named registers and the registers,
# memories, partitions and ports that feed them. Names are matched with * as
# the only wildcard.
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      return 1
    }
  }
  return 0
}

proc fan_in_cones {netlist patterns} {
  set cells [dict get $netlist cells]
  set drivers [dict get $netlist drivers]
  set registers {}
  dict for {name cell} $cells {
    if {[ends_cone [dict get $cell master]] && [matches_any [register_name $name] $patterns]} {
      lappend registers $name
    }
  }
  foreach pattern $patterns {
    set found 0
    foreach name $registers {
      if {[matches_any [register_name $name] [list $pattern]]} {
        set found 1
      }
    }
    if {!$found} {
      error "no register of the patched netlist matches $pattern"
    }
  }
  set cone {}
  set boundary {}
  set seen {}
  set queue {}
  foreach name $registers {
    lappend queue [dict get $cells $name pins D]
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {![dict exists $drivers $net]} {
      error "net $net of the patched netlist has no driver"
    }
    set driver [dict get $drivers $net]
    if {[lindex $driver 0] eq "port" || [ends_cone [dict get $cells [lindex $driver 1] master]]} {
      dict set boundary $net $driver
      continue
    }
    set name [lindex $driver 1]
    dict set cone $name 1
    foreach pin [input_pins [dict get $cells $name master]] {
      if {![dict exists $cells $name pins $pin]} {
        error "input $pin of $name is not connected in the patched netlist"
      }
      lappend queue [dict get $cells $name pins $pin]
    }
  }
  return [dict create registers $registers cells [lsort [dict keys $cone]] boundary $boundary]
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

# The net that a signal starts on, before the buffers that repair added.
proc root_net {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [cell_function [[$driver getMaster] getName]] ni {BUF HB1 HB2 HB3 HB4}} {
      return $net
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
  return $net
}

# Released gates by function and inputs, so that a cone gate that the
# routed database already holds is used rather than copied.
proc gate_key {function pins} {
  set key [list $function]
  foreach pin [lsort [dict keys $pins]] {
    lappend key $pin [dict get $pins $pin]
  }
  return $key
}

proc released_gates {} {
  set gates {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [ends_cone $name] || [$master getType] ne "CORE" || [string match TIE* $name]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          set pins {}
          break
        }
        dict set pins [[$iterm getMTerm] getName] [[root_net $net] getName]
      }
    }
    if {[dict size $pins]} {
      dict set gates [gate_key [cell_function $name] $pins] $inst
    }
  }
  return $gates
}

# SIGNAL IDENTITIES
# Every net of a netlist gets a number that stands for the logic behind it:
# ports and register, memory and partition outputs by name, and a gate's
# output by its function, pin and the numbers of its inputs. Both netlists
# share one table, so a net of the patched netlist and a net of the released
# synthesis with one number carry the same logic. The routed database keeps
# the released synthesis's net names where repair left them.
proc signal_identities {netlist} {
  set cells [dict get $netlist cells]
  set drivers [dict get $netlist drivers]
  set identity {}
  foreach net [dict keys $drivers] {
    if {[dict exists $identity $net]} {
      continue
    }
    set stack [list $net]
    while {[llength $stack]} {
      set current [lindex $stack end]
      if {[dict exists $identity $current]} {
        set stack [lrange $stack 0 end-1]
        continue
      }
      if {![dict exists $drivers $current]} {
        dict set identity $current [intern_signal "undriven $current"]
        set stack [lrange $stack 0 end-1]
        continue
      }
      set driver [dict get $drivers $current]
      if {[lindex $driver 0] eq "port"} {
        dict set identity $current [intern_signal "port [lindex $driver 1]"]
        set stack [lrange $stack 0 end-1]
        continue
      }
      lassign $driver kind name pin
      set master [dict get $cells $name master]
      if {[ends_cone $master]} {
        dict set identity $current [intern_signal "register [register_name $name] $pin"]
        set stack [lrange $stack 0 end-1]
        continue
      }
      set key [list [cell_function $master] $pin]
      set waiting 0
      foreach input [lsort [input_pins $master]] {
        set input_net [dict get $cells $name pins $input]
        if {![dict exists $identity $input_net]} {
          lappend stack $input_net
          set waiting 1
        } else {
          lappend key $input [dict get $identity $input_net]
        }
      }
      if {!$waiting} {
        dict set identity $current [intern_signal $key]
        set stack [lrange $stack 0 end-1]
      }
    }
  }
  return $identity
}

proc intern_signal {key} {
  if {![dict exists $::signal_numbers $key]} {
    dict set ::signal_numbers $key [dict size $::signal_numbers]
  }
  return [dict get $::signal_numbers $key]
}
set ::signal_numbers {}

# Net names of the released synthesis by identity.
proc released_signals {netlist} {
  set by_identity {}
  dict for {net number} [signal_identities $netlist] {
    dict set by_identity $number $net
  }
  return $by_identity
}

# Ties the cones into the routed database, gate by gate from the boundary
# inwards. A gate whose function and inputs a released gate already has is
# taken from the database; any other is made anew, with a new name. Each
# changed register's D input then moves to its new cone. Returns the new
# cells, the count of gates taken from the database, the released nets that
# gained or lost a pin, and the D nets that the registers left.
proc copy_cones {netlist cones prefix released} {
  set cells [dict get $netlist cells]
  set db [ord::get_db]
  set net_map {}
  set routed_nets {}
  set touched {}
  dict for {net driver} [dict get $cones boundary] {
    if {[lindex $driver 0] eq "port"} {
      set bterm [[block] findBTerm [lindex $driver 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "port [lindex $driver 1] of the patched netlist has no net in the routed database"
      }
      set routed [buffered_net [$bterm getNet]]
    } else {
      set inst [routed_instance [lindex $driver 1]]
      set iterm [$inst findITerm [lindex $driver 2]]
      if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin [lindex $driver 2]"
      }
      set routed [$iterm getNet]
      if {$routed eq "NULL"} {
        set routed [new_net $prefix]
        $iterm connect $routed
      }
    }
    dict set net_map $net $routed
    dict set routed_nets $net 1
    dict set touched [$routed getName] $routed
  }

  set gates [released_gates]
  set identity [signal_identities $netlist]
  set pending [dict get $cones cells]
  set made {}
  set reused 0
  while {[llength $pending]} {
    set next {}
    foreach name $pending {
      set master [$db findMaster [dict get $cells $name master]]
      set inputs {}
      set ready 1
      set existing 1
      foreach pin [input_pins [$master getName]] {
        set net [dict get $cells $name pins $pin]
        if {![dict exists $net_map $net]} {
          set ready 0
          break
        }
        if {![dict exists $routed_nets $net]} {
          set existing 0
        } else {
          dict set inputs $pin [[root_net [dict get $net_map $net]] getName]
        }
      }
      if {!$ready} {
        lappend next $name
        continue
      }
      # A gate whose every output the released synthesis has under a net name
      # that the routed database still drives is taken from there.
      set found {}
      foreach {pin net} [dict get $cells $name pins] {
        if {[[$master findMTerm $pin] getIoType] ne "OUTPUT"} {
          continue
        }
        set routed NULL
        set number [dict get $identity $net]
        if {[dict exists $released $number]} {
          set routed [[block] findNet [dict get $released $number]]
        }
        if {$routed eq "NULL" || [$routed isDoNotTouch] || [llength [$routed getITerms]] == 0} {
          set found {}
          break
        }
        lappend found $net $routed
      }
      if {[llength $found]} {
        foreach {net routed} $found {
          dict set net_map $net $routed
          dict set routed_nets $net 1
          dict set touched [$routed getName] $routed
        }
        incr reused
        continue
      }
      set key [gate_key [cell_function [$master getName]] $inputs]
      if {$existing && ![string match TIE* [$master getName]] && [dict exists $gates $key]} {
        set inst [dict get $gates $key]
        dict for {pin net} [dict get $cells $name pins] {
          if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
            set routed [[$inst findITerm $pin] getNet]
            if {$routed eq "NULL"} {
              set routed [new_net $prefix]
              [$inst findITerm $pin] connect $routed
            }
            dict set net_map $net $routed
            dict set routed_nets $net 1
            dict set touched [$routed getName] $routed
          }
        }
        incr reused
        continue
      }
      set inst [odb::dbInst_create [block] $master [format "%s%d" $prefix [incr ::eco_cell_count]]]
      lappend made $inst
      dict for {pin net} [dict get $cells $name pins] {
        if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
          dict set net_map $net [new_net $prefix]
        }
      }
      dict for {pin net} [dict get $cells $name pins] {
        if {[[$master findMTerm $pin] getIoType] ne "OUTPUT"} {
          [$inst findITerm $pin] connect [dict get $net_map $net]
        }
      }
      dict for {pin net} [dict get $cells $name pins] {
        if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
          [$inst findITerm $pin] connect [dict get $net_map $net]
        }
      }
    }
    if {[llength $next] == [llength $pending]} {
      error "[llength $pending] cone gates wait on each other: a loop in the patched netlist"
    }
    set pending $next
  }

  set left {}
  foreach name [dict get $cones registers] {
    set inst [routed_instance $name]
    set data [$inst findITerm D]
    set old [$data getNet]
    if {$old ne "NULL"} {
      dict set left [$old getName] $old
      dict set touched [$old getName] $old
    }
    $data disconnect
    $data connect [dict get $net_map [dict get $cells $name pins D]]
  }
  return [dict create cells $made reused $reused nets [dict values $touched] released [dict values $left]]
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
# centres. Each cluster has its own tie cell.
proc add_spare_clusters {kinds columns rows released prefix} {
  set logic {}
  foreach inst $released {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAP* [$master getName]]} {
      continue
    }
    lappend logic $inst
  }
  set per_cluster [tcl::mathop::+ {*}[dict values $kinds]]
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
