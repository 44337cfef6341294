source [file join [file dirname [info script]] setup.tcl]

open_level floorplan slow $func_sdc

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, M5 straps over the core. The straps are
# the partition's supply pins, which the top reaches from above. They stop at
# the core's edge to leave the M5 signal pins on the die's edge alone.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRID
# The memories stand in R0 or MY, so their M4 supply pins run across the M5
# straps and take a via at each crossing.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

run_hook pdn
save_stage $level pdn
