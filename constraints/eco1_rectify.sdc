# CLOCKS
create_clock -name core_clk -period 750
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]

# INPUTS AND OUTPUTS
# The patch logic stands between registers of the top. Register outputs come
# in after their clock-to-output and a short wire, and the released D nets
# after the released next-state logic, whose write decode takes about 500 ps.
set_input_delay 80 -clock core_clk [all_inputs]
set_input_delay 650 -clock core_clk [get_ports {lost_records_d* discarded_dumps_d* block_cycles_d* hrdata_d*}]
# The event registers stand in the link queue and the loop engine, some
# 200 um away, and their wires take about 300 ps.
set_input_delay 350 -clock core_clk [get_ports {lost_event_qn discarded_event_qn}]
set_output_delay 60 -clock core_clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
