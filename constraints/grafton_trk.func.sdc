# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 12218 [get_ports lane_clk$lane]
  set_clock_uncertainty -setup 367 [get_clocks lane_clk$lane]
  set_clock_uncertainty -hold 8 [get_clocks lane_clk$lane]
}
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# MODE
# Functional operation holds both test controls low, which selects hclk and
# the lane clocks at the test clock muxes.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a single timing view, so they get twice the derate of
# the characterised cells. The partitions have a view for each corner.
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# LANE INTERFACES
# Port delays count from the mean arrival of each clock at its registers,
# which stand inside the partitions.
source /opt/signoff/sdc.tcl
foreach lane {0 1 2 3} {
  set lane_outside [at_mean_arrival lane_clk$lane]
  set lane_inputs [get_ports "lane_data$lane\[*\] lane_epoch$lane"]
  set_input_delay {*}$lane_outside -max 5500 $lane_inputs
  set_input_delay {*}$lane_outside -min 0 $lane_inputs
}

# AHB-LITE
# hresetn is the bus's reset, which AHB-Lite releases in step with hclk, so it
# is timed as a bus input and reaches the hclk registers without a
# synchronizer.
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$ahb_outside -max 2000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 2000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# PROCESSOR LINK
# The navigation processor sits across the die, so its budget counts from
# the mean arrival of core_clk at this block's registers.
set outside [at_mean_arrival core_clk]
set link_inputs [get_ports {nav_in_valid nav_in_data[*] nav_out_ready}]
set link_outputs [get_ports {nav_in_ready nav_out_valid nav_out_data[*]}]
set_input_delay {*}$outside -max 610 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 610 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# SCAN INTERFACE
# The scan ports keep their paths in functional mode. Chain 4k+3 runs through
# the lane registers of partition k and chain 18 through the hclk registers,
# and the others are core chains. Shift is their real mode, so the functional
# budget only has to leave room for the wire between the east edge and the
# far partitions.
set core_chains {}
foreach lane {0 1 2 3} {
  lappend core_chains [expr {4 * $lane}] [expr {4 * $lane + 1}] [expr {4 * $lane + 2}]
  set lane_outside [at_mean_arrival lane_clk$lane]
  set chain [expr {4 * $lane + 3}]
  set_input_delay {*}$lane_outside -max 100 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$lane_outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$lane_outside -max 100 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$lane_outside -min 0 [get_ports "scan_out\[$chain\]"]
}
lappend core_chains 16 17
foreach chain $core_chains {
  set_input_delay {*}$outside -max 100 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 100 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$ahb_outside -max 100 [get_ports {scan_in[18]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$ahb_outside -max 100 [get_ports {scan_out[18]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[18]}]

# RESETS
# core_rst_n is asynchronous to core_clk and enters only the top's reset
# synchronizer, so it is bounded rather than timed. The input delay only gives
# the timer an arrival to start from.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 850 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

foreach lane {0 1 2 3} {
  # Each lane reset enters only the reset synchronizers of its partition.
  set_input_delay -clock lane_clk$lane 0 [get_ports lane_rst_n$lane]
  set_max_delay 850 -ignore_clock_latency -from [get_ports lane_rst_n$lane]
  set_false_path -hold -from [get_ports lane_rst_n$lane]
}

# HCLK TO CORE CROSSINGS
# The AHB side raises a request level, which the core side samples through a
# synchronizer.
set request [get_cells u_host.u_ahb.request_q*]
set request_sync [get_cells u_host.u_bridge.u_request_sync.stage1_q*]
set_max_delay 850 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

# The access fields stand still while the request is up, and the core side
# takes them two core edges after it sees the request.
set request_fields [get_cells {u_host.u_ahb.write_q* u_host.u_ahb.address_q* u_host.u_ahb.write_data_q*}]
set access_fields [get_cells {u_host.u_bridge.access_write_q* u_host.u_bridge.access_address_q* u_host.u_bridge.access_write_data_q*}]
set_max_delay 850 -ignore_clock_latency -from $request_fields -to $access_fields
set_false_path -hold -from $request_fields -to $access_fields

# CORE TO HCLK CROSSINGS
# The acknowledge is a single bit into its own synchronizer.
set acknowledge [get_cells u_host.u_bridge.acknowledge_q*]
set acknowledge_sync [get_cells u_host.u_bridge.u_acknowledge_sync.stage1_q*]
set_max_delay 850 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# The core-ready bit is a single bit into its own synchronizer.
set core_ready [get_cells u_host.u_bridge.core_ready_q*]
set ready_sync [get_cells u_host.u_bridge.u_ready_sync.stage1_q*]
set_max_delay 850 -ignore_clock_latency -from $core_ready -to $ready_sync
set_false_path -hold -from $core_ready -to $ready_sync

# The read data stand still from the end of an access until the next one,
# and the AHB side takes them only after the synchronized acknowledge.
set read_data [get_cells u_host.u_registers.read_data_q*]
set response [get_cells u_host.u_ahb.hrdata_q*]
set_max_delay 850 -ignore_clock_latency -from $read_data -to $response
set_false_path -hold -from $read_data -to $response
