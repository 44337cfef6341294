name,figure,value
grafton_trk,bench_block_cycles,544
grafton_trk,cell_area_um2,5795.27
grafton_trk,core_area_um2,106963
grafton_trk,die_area_um2,108825
grafton_trk,excepted_endpoints,186
grafton_trk,exceptions,20
grafton_trk,hold_slack_ns,0.01482
grafton_trk,max_delays_ns,0.85
grafton_trk,period_ns,0.941
grafton_trk,power_mw,170.153
grafton_trk,setup_slack_ns,0.015333
grafton_trk,synth_cells,27991
grafton_trk,timed_endpoints,32898
grafton_trk,wire_length_um,466563
grafton_trk_128,bench_block_cycles,544
grafton_trk_128,cell_area_um2,5835.08
grafton_trk_128,core_area_um2,120973
grafton_trk_128,die_area_um2,122745
grafton_trk_128,excepted_endpoints,186
grafton_trk_128,exceptions,20
grafton_trk_128,hold_slack_ns,0.0146
grafton_trk_128,max_delays_ns,0.85
grafton_trk_128,period_ns,0.941
grafton_trk_128,power_mw,205.339
grafton_trk_128,setup_slack_ns,0.018109
grafton_trk_128,synth_cells,28445
grafton_trk_128,timed_endpoints,33282
grafton_trk_128,wire_length_um,473186
grafton_trk_128_eco1,bench_block_cycles,544
grafton_trk_128_eco1,cell_area_um2,5748.09
grafton_trk_128_eco1,core_area_um2,120679
grafton_trk_128_eco1,die_area_um2,122449
grafton_trk_128_eco1,excepted_endpoints,188
grafton_trk_128_eco1,exceptions,22
grafton_trk_128_eco1,hold_slack_ns,0.015922
grafton_trk_128_eco1,max_delays_ns,0.85
grafton_trk_128_eco1,period_ns,0.941
grafton_trk_128_eco1,power_mw,205.236
grafton_trk_128_eco1,setup_slack_ns,0.013272
grafton_trk_128_eco1,synth_cells,28519
grafton_trk_128_eco1,timed_endpoints,33035
grafton_trk_128_eco1,wire_length_um,474583
grafton_trk_eco1,bench_block_cycles,544
grafton_trk_eco1,cell_area_um2,5726.79
grafton_trk_eco1,core_area_um2,107432
grafton_trk_eco1,die_area_um2,109134
grafton_trk_eco1,excepted_endpoints,188
grafton_trk_eco1,exceptions,22
grafton_trk_eco1,hold_slack_ns,0.014852
grafton_trk_eco1,max_delays_ns,0.85
grafton_trk_eco1,period_ns,0.941
grafton_trk_eco1,power_mw,170.168
grafton_trk_eco1,setup_slack_ns,0.020715
grafton_trk_eco1,synth_cells,27743
grafton_trk_eco1,timed_endpoints,32651
grafton_trk_eco1,wire_length_um,464825
trk_lane,bench_block_cycles,544
trk_lane,cell_area_um2,4464.48
trk_lane,core_area_um2,10050.4
trk_lane,die_area_um2,10500.6
trk_lane,excepted_endpoints,70
trk_lane,exceptions,16
trk_lane,hold_slack_ns,0.010204
trk_lane,max_delays_ns,0.85
trk_lane,period_ns,0.941
trk_lane,power_mw,33.2683
trk_lane,setup_slack_ns,0.0238
trk_lane,synth_cells,25460
trk_lane,timed_endpoints,24215
trk_lane,wire_length_um,210767
trk_lane_32,bench_block_cycles,544
trk_lane_32,cell_area_um2,5730.22
trk_lane_32,core_area_um2,12855.8
trk_lane_32,die_area_um2,13351.4
trk_lane_32,excepted_endpoints,70
trk_lane_32,exceptions,16
trk_lane_32,hold_slack_ns,0.010754
trk_lane_32,max_delays_ns,0.85
trk_lane_32,period_ns,0.941
trk_lane_32,power_mw,41.9951
trk_lane_32,setup_slack_ns,0.046172
trk_lane_32,synth_cells,32599
trk_lane_32,timed_endpoints,30631
trk_lane_32,wire_length_um,274550
