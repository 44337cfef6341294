source [file join [file dirname [info script]] setup.tcl]

open_level floorplan slow $func_sdc

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's own rows get M1 and M2 rails and M5 straps as in the partitions.
# Over everything runs the M8 and M9 mesh, fed at the bump sites, and its M9
# straps are the supply pins. The M8 pitch is also the spacing of the feed
# points that the partitions' own drop analysis assumes.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_m8_width -spacing [expr {$mesh_pitch / 2 - $mesh_m8_width}] -pitch $mesh_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $mesh_m9_width -spacing [expr {$mesh_m9_pitch / 2 - $mesh_m9_width}] -pitch $mesh_m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The default via arrays up from M5 set their V6 cuts 34 nm apart, and the
# rules want 45 (115,458 V6.S.1-2-3 markers in sign-off's DRC). Stacks as wide
# as the 2.0 um M8 strap left M6 pads 2.0 um tall against 640 nm at most
# (M6.W.2) and V7 cuts outside their M7 enclosure (V7.M7.EN.1), so each stack
# is one column of at most six cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.2 0.078} -max_rows 6
# The default via arrays between M8 and M9 break the cut spacing rule.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions' M5 straps are their supply pins. The mesh reaches them with
# via stacks wherever an M8 strap crosses.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.2 0.078} -max_rows 6

# MEMORY GRID
# The memories stand in R0 or MY, so their M4 supply pins run across M5 straps
# and take a via at each crossing. With the core's straps alone (one pair every
# 5.4 um) the link queue's memory drew its current through one strap of each
# net, 18.5 mV of drop fed at the bump sites, so every memory gets its own
# pair every 1.08 um, joined to the M8 straps above. Denser core straps
# instead crowded the partitions' pin edges (10 router violations).
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width $strap_width -spacing $strap_spacing -pitch 1.08 -offset 0.54
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch {0.2 0.078} -max_rows 6

pdngen

run_hook pdn
save_stage $level pdn
