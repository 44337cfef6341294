# The powered netlist of a routed level, as layout versus schematic compares
# it. Fill, decap and tap cells have no signal pin and are left out.
set level $::env(LEVEL)
source [file join [file dirname [info script]] levels.tcl]
source [level_setup $level]

load_stage $level $::env(STAGE)

set physical {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set signals [lmap term [$master getMTerms] { expr {[$term getSigType] ni {POWER GROUND}} }]
  if {1 ni $signals} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]

write_verilog -include_pwr_gnd -remove_cells $physical $::env(NETLIST)
puts "netlist: $level from $::env(STAGE), [llength $physical] physical masters left out"
