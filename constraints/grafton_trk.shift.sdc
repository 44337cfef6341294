# CLOCKS
# In shift the test clock muxes feed the hclk tree and every lane tree from
# core_clk. The lane muxes sit inside the partitions, whose timing views only
# know their lane_clk pins, so each lane_clk port carries a copy of the test
# clock with its period and phase.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 10000 [get_ports lane_clk$lane]
  set_clock_uncertainty -setup 300 [get_clocks lane_clk$lane]
  set_clock_uncertainty -hold 8 [get_clocks lane_clk$lane]
}

# MODE
# Shift holds both test controls high, so the test clock muxes select core_clk
# and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a single timing view, so they get twice the derate of
# the characterised cells.
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# SCAN INTERFACE
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# HCLK PIN
# hclk carries no clock in shift and ends at the test clock mux, which
# scan_mode closes. It gets the budget of the other data ports, only so
# that the port does not count as open.
set_input_delay {*}$outside -max 2000 [get_ports hclk]
set_input_delay {*}$outside -min 0 [get_ports hclk]

# OTHER PORTS
# The functional ports keep their paths to the scan flops in shift, so they
# get the same share of the test clock as the scan pins.
set other_inputs [get_ports {lane_data* lane_epoch* ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready nav_in_valid nav_in_data[*] nav_out_ready}]
set other_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp nav_in_ready nav_out_valid nav_out_data[*]}]
set_input_delay {*}$outside -max 2000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 2000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# RESETS
# The resets stay asynchronous in test, and scan_mode holds every reset
# released behind its port. The input delays only give the timer an arrival to
# start from.
set resets [get_ports {core_rst_n hresetn lane_rst_n*}]
set_input_delay {*}$outside 0 $resets
set_max_delay 850 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
