set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# ROUTED LEVEL
read_def $::env(DEF)

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance. The platform's values are
# set as in the layout flow, and since set_layer_rc takes the units of the
# Liberty (kilohm), one library is read first.
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
source $platform_dir/setRC.tcl

# EXTRACTION
# The kit has one rule set, so the same parasitics serve the slow and the
# fast corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
