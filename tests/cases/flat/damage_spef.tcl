lassign $argv source_file damage_file target_file

# DAMAGE LIST
# Each line names an instance pattern, one of its pins and a factor. The
# net on that pin gets its resistance and capacitance scaled by the factor.
set damages {}
set channel [open $damage_file]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 3} {
    lappend damages $fields
  }
}
close $channel

proc scale_last {line factor} {
  set fields [split [string trim $line] " "]
  set value [expr {[lindex $fields end] * $factor}]
  return [join [lreplace $fields end end $value] " "]
}

# NETS
set input [open $source_file]
set output [open $target_file w]
set names {}
set net {}
set factor 1.0
set damaged 0
while {[gets $input line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    dict set names $index [string map {\\ {}} $name]
  }
  if {[string match {\*D_NET *} $line]} {
    set net [list $line]
    set factor 1.0
    continue
  }
  if {![llength $net]} {
    puts $output $line
    continue
  }
  lappend net $line
  if {[regexp {^\*I \*(\d+):(\S+) } $line -> index pin] && [dict exists $names $index]} {
    foreach damage $damages {
      lassign $damage pattern damage_pin damage_factor
      if {$pin eq $damage_pin && [string match $pattern [dict get $names $index]]} {
        set factor $damage_factor
      }
    }
  }
  if {$line ne "*END"} {
    continue
  }
  if {$factor != 1.0} {
    incr damaged
    set section {}
    set net [lmap entry $net {
      if {[regexp {^\*(CONN|CAP|RES|END)} $entry -> section]} {
        set entry
      } elseif {[string match {\*D_NET *} $entry] || ($section in {CAP RES} && [string trim $entry] ne "")} {
        scale_last $entry $factor
      } else {
        set entry
      }
    }]
  }
  puts $output [join $net \n]
  set net {}
}
close $input
close $output

if {$damaged != [llength $damages]} {
  puts stderr "damaged $damaged nets for [llength $damages] lines of $damage_file"
  exit 1
}
puts "damaged $damaged nets"
