# CLOCKS
# In shift the test clock mux feeds the lane tree from core_clk, so core_clk
# is the only clock.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Shift holds both test controls high, so the test clock mux selects core_clk
# and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have a single timing view, so they get twice the derate
# of the characterised cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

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

# LANE CLOCK PIN
# lane_clk carries no clock in shift and ends at the test clock mux, which
# scan_mode closes. It gets the budget of the other data ports, only so
# that the port does not count as open.
set_input_delay {*}$outside -max 2000 [get_ports lane_clk]
set_input_delay {*}$outside -min 0 [get_ports lane_clk]

# OTHER PORTS
# The functional ports keep their paths to the scan flops in shift, so they
# get the same share of the test clock as the scan pins.
set other_inputs [get_ports {lane_data[*] lane_epoch core_rst_n dump_credit upd_* code_fill_* dsk_pop dsk_take dsk_join}]
set other_outputs [get_ports {dump_valid dump_beat[*] dump_data[*] dump_channel[*] dump_run dump_invalid dump_system code_req_* sts_* dsk_ready dsk_epoch dsk_level[*] dsk_up}]
set_input_delay {*}$outside -max 2000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 2000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# LANE RESET
# lane_rst_n stays asynchronous in test and enters only the reset
# synchronizers. The input delay only gives the timer an arrival to start
# from.
set_input_delay -clock core_clk 0 [get_ports lane_rst_n]
set_max_delay 850 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]
