# laypnr's own options to OpenROAD commands that the flow calls.

# The functional constraints hold scan_en by case analysis, and laypnr leaves
# such nets unbuffered unless told.
set ::tool_options(repair_design) {-case_ports}

# Skew and clock pin slew limits of the tree builder. Sign-off allows 60 ps of
# clock slew at the typical corner.
set ::tool_options(clock_tree_synthesis) {-max_skew 30 -max_slew 40}

# Extraction for timing rather than for the router's checks.
set ::tool_options(extract_parasitics) {-for_timing}
