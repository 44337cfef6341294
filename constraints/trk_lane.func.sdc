# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name lane_clk -period 12218 [get_ports lane_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 367 [get_clocks lane_clk]
set_clock_uncertainty -hold 8 [get_clocks lane_clk]

# MODE
# Functional operation holds both test controls low, which selects lane_clk
# at the test clock mux.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# LANE INTERFACE
# Port delays count from the mean arrival of the clock at the registers.
source /opt/signoff/sdc.tcl
set lane_outside [at_mean_arrival lane_clk]
set_input_delay {*}$lane_outside -max 5500 [get_ports {lane_data[*] lane_epoch}]
set_input_delay {*}$lane_outside -min 0 [get_ports {lane_data[*] lane_epoch}]

# TOP INTERFACE
# The top's register sits beside the partition, so 60% of the core period
# (565 ps) is spent outside. The deskew status and pop cross the top in one
# cycle, with 250 ps inside to dsk_ready, 363 ps across the top and 300 ps
# from dsk_pop to the pop register.
set outside [at_mean_arrival core_clk]
set registered_inputs [get_ports {core_rst_n dump_credit upd_* code_fill_*}]
set registered_outputs [get_ports {dump_valid dump_beat[*] dump_data[*] dump_channel[*] dump_run dump_invalid dump_system code_req_* sts_*}]
set deskew_inputs [get_ports {dsk_pop dsk_take dsk_join}]
set deskew_outputs [get_ports {dsk_ready dsk_epoch dsk_level[*] dsk_up}]
set_input_delay {*}$outside -max 565 $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs
set_output_delay {*}$outside -max 565 $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs
set_input_delay {*}$outside -max 613 $deskew_inputs
set_input_delay {*}$outside -min 0 $deskew_inputs
set_output_delay {*}$outside -max 663 $deskew_outputs
set_output_delay {*}$outside -min 0 $deskew_outputs

# SCAN INTERFACE
# The scan ports keep their paths in functional mode. Chains 0 to 2 run
# through core registers and chain 3 through the lane registers, so each
# port is timed on the clock of its chain.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$outside -max 565 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 565 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set_input_delay {*}$lane_outside -max 565 [get_ports {scan_in[3]}]
set_input_delay {*}$lane_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$lane_outside -max 565 [get_ports {scan_out[3]}]
set_output_delay {*}$lane_outside -min 0 [get_ports {scan_out[3]}]

# LANE RESET
# lane_rst_n is asynchronous to both clocks and enters only the reset
# synchronizers, so it is bounded rather than timed to a clock. The input
# delay only gives the timer an arrival to start from.
set_input_delay -clock lane_clk 0 [get_ports lane_rst_n]
set_max_delay 850 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# LANE TO CORE CROSSINGS
# The write pointer is Gray-coded, so only its bound and the spread between
# its bits matter, not the phase of lane_clk against core_clk.
set write_pointer [get_cells u_fifo.write_gray_q*]
set write_sync [get_cells u_fifo.u_write_sync.stage1_q*]
set_max_delay 850 -ignore_clock_latency -from $write_pointer -to $write_sync
set_false_path -hold -from $write_pointer -to $write_sync

# The write side's up flag is a single bit into its own synchronizer.
set write_up [get_cells u_fifo.write_up_q*]
set up_sync [get_cells u_fifo.u_up_sync.stage1_q*]
set_max_delay 850 -ignore_clock_latency -from $write_up -to $up_sync
set_false_path -hold -from $write_up -to $up_sync

# The core side reads a FIFO word straight from the storage, never before the
# synchronized write pointer covers it, which is two core edges after the
# lane edge that wrote it. Bounding the read like the pointer keeps the word
# ahead of the pointer.
set storage [get_cells u_fifo.storage_q*]
set_max_delay 850 -ignore_clock_latency -from $storage -to [get_clocks core_clk]
set_false_path -hold -from $storage -to [get_clocks core_clk]

# CORE TO LANE CROSSINGS
# The read pointer is Gray-coded and returns to lane_clk like the write
# pointer.
set read_pointer [get_cells u_fifo.read_gray_q*]
set read_sync [get_cells u_fifo.u_read_sync.stage1_q*]
set_max_delay 850 -ignore_clock_latency -from $read_pointer -to $read_sync
set_false_path -hold -from $read_pointer -to $read_sync
