source [file join [file dirname [info script]] check_layout.tcl]

set die [[block] getDieArea]
set core [[block] getCoreArea]

# UTILIZATION
# The core is sized for 54% from the synthesized cells at their scan size.
# Placement adds the port buffers, the scan_en tree and timing repair, and
# routing adds the clock trees and hold buffers. Beyond 3 points either way
# the core should be sized again.
if {$module eq "trk_lane"} {
  check_utilization 54 3
} else {
  note "utilization" [format "%.1f%% of the core (no target at the top)" [utilization]]
}

# MACRO ORIENTATION
foreach inst [macros_placed] {
  judge "orientation [plain_name $inst]" [$inst getOrient] "R0 or MY" [expr {[$inst getOrient] in {R0 MY}}]
}

# KEEP-OUTS
# The pin edge of a memory is found from its pins, not from its orientation.
# A placement blockage must cover the rows along that edge, about 10 um deep
# or to the core's edge.
proc pin_edge {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {![llength $pins]} {
      set pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $pins x0 y0 x1 y1
    set pins [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  lassign $pins x0 y0 x1 y1
  set box [$inst getBBox]
  set reach [micron 2.0]
  set edges {}
  if {$x1 - [$box xMin] <= $reach} { lappend edges west }
  if {[$box xMax] - $x0 <= $reach} { lappend edges east }
  if {$y1 - [$box yMin] <= $reach} { lappend edges south }
  if {[$box yMax] - $y0 <= $reach} { lappend edges north }
  return $edges
}

# The strip of rows outside the pin edge, as far as the core allows.
proc keepout_strip {inst edge depth} {
  set box [$inst getBBox]
  set core [[block] getCoreArea]
  set depth [micron $depth]
  switch $edge {
    west  { set strip [list [expr {max([$core xMin], [$box xMin] - $depth)}] [$box yMin] [$box xMin] [$box yMax]] }
    east  { set strip [list [$box xMax] [$box yMin] [expr {min([$core xMax], [$box xMax] + $depth)}] [$box yMax]] }
    south { set strip [list [$box xMin] [expr {max([$core yMin], [$box yMin] - $depth)}] [$box xMax] [$box yMin]] }
    north { set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {min([$core yMax], [$box yMax] + $depth)}]] }
  }
  return $strip
}

# Share of a rectangle that placement blockages cover, from a grid of sample
# points a quarter micron apart.
proc blocked_share {x0 y0 x1 y1} {
  set boxes {}
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set step [micron 0.25]
  set total 0
  set covered 0
  for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
    for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
      incr total
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
          incr covered
          break
        }
      }
    }
  }
  return [expr {$total ? double($covered) / $total : 0.0}]
}

# Share of a rectangle under logic cells.
proc cell_share {x0 y0 x1 y1 cells} {
  set area 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return [expr {$area / (double($x1 - $x0) * ($y1 - $y0))}]
}

set keepout_depth 10.0
set cells [logic_cells]
set memories {}
foreach inst [macros_placed] {
  if {![info exists partition] || [[$inst getMaster] getName] ne $partition} {
    lappend memories $inst
  }
}
foreach inst $memories {
  set name "keep-out [plain_name $inst]"
  attempt $name {
    set edges [pin_edge $inst]
    if {[llength $edges] != 1} {
      error "pins on [llength $edges] edges"
    }
    set edge [lindex $edges 0]
    lassign [keepout_strip $inst $edge $keepout_depth] x0 y0 x1 y1
    set depth [expr {$edge in {west east} ? $x1 - $x0 : $y1 - $y0}]
    set blocked [blocked_share $x0 $y0 $x1 $y1]
    set filled [cell_share $x0 $y0 $x1 $y1 $cells]
    judge $name [format "%s, %s um, %.0f%% blocked, %.0f%% cells" $edge [um $depth] [expr {100 * $blocked}] [expr {100 * $filled}]] \
      "$keepout_depth um at the pin edge" [expr {$blocked >= 0.99}]
  }
}

# PINS
proc pin_sides {port} {
  set die [[block] getDieArea]
  set sides {}
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
  }
  return [lsort -unique $sides]
}

proc pin_x {port} {
  set box [$port getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc in_middle_third {port} {
  set die [[block] getDieArea]
  set x [pin_x $port]
  return [expr {3 * ($x - [$die xMin]) >= [$die dx] && 3 * ($x - [$die xMin]) <= 2 * [$die dx]}]
}

# Ports whose name matches the pattern must all stand on the given side, and
# in its middle third where asked. Names already judged are left out.
proc check_pin_group {label pattern side {middle 0}} {
  global judged_ports
  set count 0
  set wrong {}
  foreach port [[block] getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND} || [dict exists $judged_ports $name] || ![regexp $pattern $name]} {
      continue
    }
    dict set judged_ports $name 1
    incr count
    if {[pin_sides $port] ne $side || ($middle && ![in_middle_third $port])} {
      lappend wrong $name
    }
  }
  set target [expr {$middle ? "$side, middle third" : $side}]
  set figure "[expr {$count - [llength $wrong]}] of $count"
  if {[llength $wrong]} {
    append figure ", not [join [lrange $wrong 0 2] {, }]"
  }
  judge "pins $label" $figure $target [expr {$count > 0 && [llength $wrong] == 0}]
}

set judged_ports {}
if {$module eq "trk_lane"} {
  check_pin_group "lane_*" {^lane_} south 1
  check_pin_group "core_clk" {^core_clk$} north 1
  check_pin_group "to the top" {.} north
} else {
  check_pin_group "ahb_*, hclk, hresetn" {^(ahb_|hclk$|hresetn$)} west
  check_pin_group "scan_*" {^scan_} east
  check_pin_group "nav_*, core_clk" {^(nav_|core_clk$)} north 1
  check_pin_group "lane_*" {^lane_} south
  check_pin_group "other ports" {.} north

  # Lane pins of lane k stand under partition u_lane<k>.
  attempt "lane pins beside their partition" {
    set wrong {}
    set count 0
    foreach port [[block] getBTerms] {
      if {![regexp {^lane_[a-z_]+?(\d+)(\[\d+\])?$} [$port getName] -> index]} {
        continue
      }
      incr count
      set inst [[block] findInst u_lane$index]
      set x [pin_x $port]
      if {$inst eq "NULL" || $x < [[$inst getBBox] xMin] || $x > [[$inst getBBox] xMax]} {
        lappend wrong [$port getName]
      }
    }
    set figure "[expr {$count - [llength $wrong]}] of $count"
    if {[llength $wrong]} {
      append figure ", not [join [lrange $wrong 0 2] {, }]"
    }
    judge "lane pins beside their partition" $figure "within u_lane<k>" [expr {$count > 0 && ![llength $wrong]}]
  }
}

# LANE FENCE
# Every cell of the lane FIFO, with its pointers and their synchronizers,
# lies in one fenced region at the south edge of the core, across the lane
# pins.
if {$module eq "trk_lane"} {
  attempt "lane fence" {
    set fifo_cells [instances_named u_fifo.*]
    set regions {}
    set outside 0
    foreach inst $fifo_cells {
      set group [$inst getGroup]
      set region [expr {$group eq "NULL" ? "NULL" : [$group getRegion]}]
      if {$region eq "NULL"} {
        incr outside
        continue
      }
      dict set regions [$region getName] $region
    }
    if {[dict size $regions] != 1} {
      error "FIFO cells in [dict size $regions] regions, $outside in none"
    }
    set region [lindex [dict values $regions] 0]
    set boxes [$region getBoundaries]
    set fence_x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set fence_x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set fence_y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set fence_y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set strays 0
    foreach inst $fifo_cells {
      set box [$inst getBBox]
      set inside 0
      foreach boundary $boxes {
        if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
            [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr strays
      }
    }
    set lane_x {}
    foreach port [[block] getBTerms] {
      if {[string match lane_* [$port getName]]} {
        lappend lane_x [pin_x $port]
      }
    }
    set covers [expr {[llength $lane_x] && [tcl::mathfunc::min {*}$lane_x] >= $fence_x0 && [tcl::mathfunc::max {*}$lane_x] <= $fence_x1}]
    set at_edge [expr {$fence_y0 <= [$core yMin]}]
    set ok [expr {[$region getRegionType] eq "EXCLUSIVE" && $outside == 0 && $strays == 0 && $covers && $at_edge}]
    set figure [format "%s %s x %s um from y %s, %d cells, %d out" [$region getRegionType] \
      [um [expr {$fence_x1 - $fence_x0}]] [um [expr {$fence_y1 - $fence_y0}]] [um $fence_y0] \
      [llength $fifo_cells] [expr {$outside + $strays}]]
    judge "lane fence" $figure "fence at the south edge over the lane pins" $ok
  }
}

# PARTITIONS AND OUTLINE
# Four partitions in R0 in a row along the south edge, u_lane0 west.
if {$module eq "grafton_trk"} {
  attempt "partition row" {
    set row [partition_row]
    set names [lmap inst $row { plain_name $inst }]
    set wrong {}
    foreach inst $row {
      if {[$inst getOrient] ne "R0" || [[$inst getBBox] yMin] != [$core yMin]} {
        lappend wrong [plain_name $inst]
      }
    }
    judge "partition row" "[join $names { }] west to east" "u_lane0 to u_lane3 in R0 at the south edge" \
      [expr {$names eq {u_lane0 u_lane1 u_lane2 u_lane3} && ![llength $wrong]}]
  }
  attempt "channels" {
    check_channels 12.0
  }

  # The specification gives the outline as about three times as wide as it
  # is tall, so a ratio that rounds to 3 passes.
  set aspect [expr {double([$die dx]) / [$die dy]}]
  judge "outline aspect" [format "%.2f (%s x %s um)" $aspect [um [$die dx]] [um [$die dy]]] "2.5 to 3.5" \
    [expr {$aspect >= 2.5 && $aspect < 3.5}]
}

# SCAN
# The flow swaps every flip-flop for its scan twin and stitches the chains
# after global placement. Latches are left alone, because a chain may need
# them as lockup latches.
attempt "scan flip-flops" {
  set plain {}
  set scan 0
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr scan
    } elseif {[string match DFF* $master]} {
      lappend plain [plain_name $inst]
    }
  }
  set figure "$scan scan, [llength $plain] other"
  if {[llength $plain]} {
    append figure ", [lindex $plain 0]"
  }
  judge "scan flip-flops" $figure "every flip-flop" [expr {$scan > 0 && ![llength $plain]}]
}

# The driver of a net, seen through buffers and inverters: a port, or an
# instance and one of its pins.
proc source_of {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return {none}
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port [$port getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {none}
    }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} {
      return [list pin $inst [[$driver getMTerm] getName]]
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {none}
}

# Follows chain N back from scan_out[N] to scan_in[N], through the scan
# flip-flops, any lockup latch and the chains of any partition on the way.
proc trace_chain {index} {
  global on_chain
  set port [[block] findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  set flops 0
  set hops {}
  while 1 {
    set source [source_of $net]
    lassign $source kind inst pin
    if {$kind eq "port"} {
      set end [expr {$inst eq "scan_in\[$index\]" ? "" : "reaches $inst"}]
      return [list $flops $hops $end]
    }
    if {$kind ne "pin"} {
      return [list $flops $hops "ends on an undriven net"]
    }
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]] && $pin eq "QN"} {
      dict incr on_chain [$inst getName]
      if {[dict get $on_chain [$inst getName]] > 1} {
        return [list $flops $hops "loops at [plain_name $inst]"]
      }
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(DLL|DHL)} [$master getName]] && $pin eq "Q"} {
      set net [[$inst findITerm D] getNet]
    } elseif {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
      lappend hops "[plain_name $inst] chain $inner"
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
    } else {
      return [list $flops $hops "stops at [plain_name $inst]/$pin"]
    }
  }
}

attempt "scan chains" {
  set on_chain {}
  set chains {}
  foreach port [[block] getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$port getName] -> index]} {
      lappend chains $index
    }
  }
  set own 0
  foreach index [lsort -integer $chains] {
    lassign [trace_chain $index] flops hops end
    set figure "$flops registers"
    if {[llength $hops]} {
      set figure "through [join $hops {, }], $figure"
    }
    if {$end ne ""} {
      append figure ", $end"
    }
    if {[llength $hops]} {
      # Chain 4k+j of the top is chain j of u_lane<k>, with no register of
      # the top on it.
      set expected "u_lane[expr {$index / 4}] chain [expr {$index % 4}]"
      judge "scan chain $index" $figure "through $expected alone" [expr {$end eq "" && $hops eq [list $expected] && $flops == 0}]
    } else {
      if {$end eq ""} {
        incr own
      }
      judge "scan chain $index" $figure "scan_in\[$index\] to scan_out\[$index\]" [expr {$end eq "" && $flops > 0}]
    }
  }
  set expected_own [expr {$module eq "trk_lane" ? 4 : 3}]
  judge "own scan chains, complete" $own $expected_own [expr {$own == $expected_own}]

  set scan_flops 0
  foreach inst [[block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set stitched [dict size $on_chain]
  judge "scan flip-flops on a chain" "$stitched of $scan_flops" "every one, once" [expr {$stitched == $scan_flops}]
}

# ROUTING LAYERS
# The flow's settings first: every stage that places, builds a tree or routes
# sets its layers, and none reaches above the level's top layer. The supply
# grid keeps to its layers.
proc settings_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {\\\n} $text " " text
  return [lmap line [split $text \n] { expr {[string match #* [string trim $line]] ? "" : $line} }]
}

set top_layer [expr {$module eq "trk_lane" ? "M5" : "M7"}]
set supply_top [expr {$module eq "trk_lane" ? "M5" : "M9"}]
set supply_layers [expr {$module eq "trk_lane" ? {} : {M8 M9}}]

attempt "layer settings" {
  set signal_layers {}
  set grid_layers {}
  set unset {}
  foreach file [lsort [glob -directory $settings_dir *.tcl]] {
    set lines [settings_text $file]
    set routes 0
    set sets 0
    foreach line $lines {
      if {[regexp {^\s*(global_placement|clock_tree_synthesis|global_route|detailed_route)\M} $line]} {
        set routes 1
      }
      if {[regexp {^\s*set_routing_layers\M} $line]} {
        set sets 1
        foreach {-> first last} [regexp -all -inline -- {-(?:signal|clock)\s+(M\d)-(M\d)} $line] {
          lappend signal_layers $last
        }
      }
      foreach {-> layer} [regexp -all -inline -- {-(?:top_routing_layer|layer|hor_layers|ver_layers)\s+(M\d)} $line] {
        if {[regexp {^\s*add_pdn_stripe\M} $line]} {
          lappend grid_layers $layer
        } else {
          lappend signal_layers $layer
        }
      }
    }
    if {$routes && !$sets} {
      lappend unset [file tail $file]
    }
  }
  set highest [highest_layer $signal_layers]
  set figure "signals up to $highest"
  if {[llength $unset]} {
    append figure ", unset in [join $unset {, }]"
  }
  judge "signal layer settings" $figure "at most $top_layer" \
    [expr {$highest ne "" && [routing_level $highest] <= [routing_level $top_layer] && ![llength $unset]}]

  set grid [lsort -unique $grid_layers]
  set complete 1
  foreach layer $supply_layers {
    if {$layer ni $grid} {
      set complete 0
    }
  }
  set target "at most $supply_top"
  if {[llength $supply_layers]} {
    set target "on [join $supply_layers { and }], $target"
  }
  judge "supply grid settings" "stripes on [join $grid { }]" $target \
    [expr {$complete && [llength $grid] && [routing_level [highest_layer $grid]] <= [routing_level $supply_top]}]
}

check_wire_layers $top_layer $supply_top $supply_layers

finish "floorplan of $level after $stage"
