# Constraint checks of the test mode on a level after a stage. The functional
# mode is checked in the stage itself.
set level $::env(LEVEL)
set stage $::env(STAGE)
source [file join [file dirname [info script]] levels.tcl]
source [level_setup $level]

open_level $stage slow $shift_sdc
finish_checks [check_constraints $level $stage shift] "$level shift constraints after $stage"
