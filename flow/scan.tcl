# REGISTERS BY DOMAIN
# scan_chains pairs each clock of the level with its number of chains, in the
# order of the scan ports from scan_in[scan_first_port] on. The timer's
# register query follows a clock through the test clock mux whatever the case
# analysis says, so it returns every lane or hclk register under core_clk as
# well. core_clk therefore keeps only the registers that no other clock of the
# list reaches.
proc scan_registers_of {clock} {
  set found {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set domains {}
set claimed {}
set findings {}
foreach {clock count} $scan_chains {
  if {$clock ne "core_clk"} {
    set registers [scan_registers_of $clock]
    dict set domains $clock $registers
    foreach inst $registers {
      if {[dict exists $claimed [$inst getName]]} {
        lappend findings "[$inst getName] is under both [dict get $claimed [$inst getName]] and $clock"
      }
      dict set claimed [$inst getName] $clock
    }
  }
}
set core_registers {}
foreach inst [scan_registers_of core_clk] {
  if {![dict exists $claimed [$inst getName]]} {
    lappend core_registers $inst
  }
}
dict set domains core_clk $core_registers

# SYNCHRONIZERS
# A first stage is linked straight to its own second stage, so that in either
# mode it feeds no register but that one and no chain can end on it. The pair
# stays together through the ordering below.
proc scan_units {insts} {
  set members {}
  foreach inst $insts {
    dict set members [$inst getName] $inst
  }
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if {[string match *stage2_q* $name] && [dict exists $members [string map {stage2_q stage1_q} $name]]} {
      continue
    }
    if {[string match *stage1_q* $name]} {
      set partner [string map {stage1_q stage2_q} $name]
      if {![dict exists $members $partner]} {
        error "synchronizer stage $name has no second stage in its clock domain"
      }
      lappend units [list $inst [dict get $members $partner]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# ORDER
# A domain is split into chains of nearly equal length by x, and each chain
# runs through bands of the given height alternately east and west, so that
# every link is short.
proc order_by_place {units band} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr {int([to_micron $y] / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[lindex $entry 2]
  }
  return $ordered
}

proc plan_chains {units count band} {
  set keyed [lmap unit $units { list [lindex [[lindex $unit 0] getLocation] 0] $unit }]
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set parts [lrepeat $count {}]
  set taken 0
  foreach entry [lsort -integer -index 0 $keyed] {
    set index [expr {min($count - 1, $taken * $count / $total)}]
    set unit [lindex $entry 1]
    lset parts $index [concat [lindex $parts $index] [list $unit]]
    incr taken [llength $unit]
  }
  return [lmap part $parts { order_by_place $part $band }]
}

set band 2.16  ;# eight rows
set chains {}
set chain_domains {}
foreach {clock count} $scan_chains {
  foreach chain [plan_chains [scan_units [dict get $domains $clock]] $count $band] {
    lappend chains $chain
    lappend chain_domains $clock
  }
}

# STITCHING
# Whatever drove a scan output before is removed: the RTL ties each one low
# through a buffer.
proc remove_dead_logic {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    set outputs 0
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs [$term getNet]
      } elseif {[$term isOutputSignal]} {
        incr outputs
      }
    }
    # Only buffers, inverters and ties go, never logic with other uses.
    if {[llength $inputs] > 1 || $outputs > 1 || [[$inst getMaster] isBlock]} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_logic $input
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc port_net {name} {
  set port [[block] findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $port connect $net
  }
  return $net
}

set port $scan_first_port
foreach chain $chains {
  set previous [port_net "scan_in\[$port\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  set scan_out [[block] findBTerm "scan_out\[$port\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_dead_logic $old_net
  incr port
}

# CLOCK GATES
# Registers behind the engines' clock gate share core_clk and its tree, and
# the gate's test enable (scan_mode) holds it open for the whole of shift. The
# tree builder balances gated and free sinks as one tree, so a link between
# them is an ordinary short path of that tree, timed and repaired for hold like
# any other, and needs no lockup latch. The report counts such links.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [$cell getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# CHECKS
# Every scan flip-flop is in exactly one chain, and no chain ends on a
# synchronizer's first stage.
set chained {}
foreach chain $chains clock $chain_domains {
  foreach inst $chain {
    dict incr chained [$inst getName]
  }
  if {[string match *stage1_q* [[lindex $chain end] getName]]} {
    lappend findings "a $clock chain ends on [[lindex $chain end] getName]"
  }
}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set count [expr {[dict exists $chained $name] ? [dict get $chained $name] : 0}]
    if {$count != 1} {
      lappend findings "scan flip-flop $name is in $count chains"
    }
  }
}
if {[llength $findings]} {
  finish_checks $findings "scan chains of $level"
}

# REPORT
# One row a chain. Each flip-flop stores its scan input and drives the
# complement, so a chain hands out the complement of what it took in when its
# length is odd. Chains through a partition come from the partition's own
# report, with its clock pins named by the top's clocks.
set rows {}
set port $scan_first_port
foreach chain $chains clock $chain_domains {
  set gated 0
  set links 0
  set gate_before ""
  foreach inst $chain {
    set gate [clock_gate_of $inst]
    if {$gate ne ""} {
      incr gated
    }
    if {$inst ne [lindex $chain 0] && $gate ne $gate_before} {
      incr links
    }
    set gate_before $gate
  }
  set length [llength $chain]
  lappend rows [list $port $clock $length [expr {$length % 2 ? "yes" : "no"}] $gated $links \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts "place: scan chain $port, $clock, $length registers, $gated behind a clock gate"
  incr port
}

# The placer's timing repair may already have buffered the nets between the
# top's ports and a partition's pins.
proc port_behind {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master findMTerm "scan_in\[0\]"] eq "NULL"} {
    continue
  }
  # The partition's own chains, from its place stage.
  set channel [open $build_dir/$partition_level/place/reports/scan_chains.rpt]
  foreach line [split [read $channel] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {![string is integer -strict [lindex $fields 0]]} {
      continue
    }
    lassign $fields chain clock length inverted gated links first last
    set port [port_behind [[$inst findITerm "scan_in\[$chain\]"] getNet]]
    set clock_port [port_behind [[$inst findITerm $clock] getNet]]
    if {![regexp {^scan_in\[(\d+)\]$} $port -> top_chain] || $clock_port eq ""} {
      error "[$inst getName] scan_in\[$chain\] or $clock does not come from a port of the top"
    }
    lappend rows [list $top_chain $clock_port $length $inverted $gated $links \
      [$inst getName]/$first [$inst getName]/$last]
  }
  close $channel
}

set channel [open [report_path $level place scan_chains.rpt] w]
puts $channel [format "%-5s  %-9s  %6s  %-8s  %5s  %5s  %s  %s" chain domain length inverted gated links first last]
foreach row [lsort -integer -index 0 $rows] {
  lassign $row chain clock length inverted gated links first last
  puts $channel [format "%-5d  %-9s  %6d  %-8s  %5d  %5d  %s  %s" $chain $clock $length $inverted $gated $links $first $last]
}
close $channel

# SCAN ENABLE
# Once the repairs have buffered scan_en, every scan flip-flop must see it
# through buffers and pairs of inverters alone. The tree's size goes into the
# chain report.
proc check_scan_enable {report} {
  set pending [list [list [[[block] findBTerm scan_en] getNet] 0 0]]
  set drivers 0
  set deepest 0
  set widest 0
  set reached {}
  set findings {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth inverted
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        incr drivers
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend pending [list [$term getNet] [expr {$depth + 1}] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
          }
        }
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
        if {$inverted} {
          lappend findings "scan enable of [$inst getName] is inverted"
        }
        dict set reached [$inst getName] 1
      }
    }
    set deepest [expr {max($deepest, $depth)}]
    set widest [expr {max($widest, $fanout)}]
  }
  foreach inst [instances_of_master SDFH*] {
    if {![dict exists $reached [$inst getName]]} {
      lappend findings "scan_en does not reach [$inst getName]"
    }
  }
  set channel [open $report a]
  puts $channel [format "\nscan_en reaches %d scan flip-flops through %d buffers and inverters, %d deep, with a fanout of at most %d" \
    [dict size $reached] $drivers $deepest $widest]
  close $channel
  return $findings
}
