set project [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file normalize $::env(BUILD_DIR)]
set checker $::env(LAYOUT_CHECKER)
set levels [dict create partition $::env(LANE_LEVEL) top $::env(TOP_LEVEL)]
source $project/tests/cases/checks/cases.tcl

set only {}
if {[info exists ::env(CASES)]} {
  set only $::env(CASES)
}

# Each case makes its damaged input, runs the check on it, and passes only
# if the check fails with every expected line.
set missed 0
set count 0
foreach case $cases {
  lassign $case name role stage check damage expected
  set level [dict get $levels $role]
  if {[llength $only] && $name ni $only} {
    continue
  }
  incr count
  set case_dir $build_dir/checks/$name
  file delete -force $case_dir
  file mkdir $case_dir
  array set ::env [list LEVEL $level STAGE $stage DAMAGE $damage CASE_DIR $case_dir]
  unset -nocomplain ::env(DEF_FILE) ::env(SETTINGS_DIR)

  if {[catch {exec {*}$checker $project/tests/cases/checks/damage.tcl >& $case_dir/damage.log}]} {
    puts "case $name: the damage could not be made, see $case_dir/damage.log"
    incr missed
    continue
  }

  set ::env(DEF_FILE) $case_dir/layout.def
  if {[file isdirectory $case_dir/settings]} {
    set ::env(SETTINGS_DIR) $case_dir/settings
  }
  set failed [catch {exec {*}$checker $project/scripts/check_$check.tcl >& $case_dir/check.log}]
  set channel [open $case_dir/check.log]
  set log [read $channel]
  close $channel

  set found {}
  set absent {}
  foreach pattern $expected {
    set match ""
    foreach line [split $log \n] {
      if {$match eq "" && [regexp -- $pattern $line]} {
        set match [regsub {^check: MISS +} $line {}]
      }
    }
    if {$match eq ""} {
      lappend absent $pattern
    } else {
      lappend found $match
    }
  }
  if {$failed && ![llength $absent]} {
    puts "case $name: $check failed as expected"
    foreach line $found {
      puts "    $line"
    }
  } else {
    set status [expr {$failed ? "failed" : "passed"}]
    puts "case $name: NOT CAUGHT, $check $status without [join $absent {, }], see $case_dir/check.log"
    incr missed
  }
}

puts "bad inputs: $count cases, $missed not caught"
if {$missed || !$count} {
  exit 1
}
