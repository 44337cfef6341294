# Each case: name, level, stage of the good layout, check, damage, and the
# lines that the check must print before it fails.
set cases {
  {utilization-high trk_lane place floorplan core_rows_removed
    {{^check: MISS  utilization }}}
  {memory-turned trk_lane place floorplan memory_turned
    {{^check: MISS  orientation g_engine\[1\]}}}
  {keepout-missing trk_lane place floorplan keepout_removed
    {{^check: MISS  keep-out u_sample_buffer}}}
  {partition-pins-moved trk_lane place floorplan partition_pins_moved
    {{^check: MISS  pins lane_\*} {^check: MISS  pins core_clk} {^check: MISS  pins to the top}}}
  {pin-above-M5 trk_lane place floorplan pin_above_top_layer
    {{^check: MISS  signal pins at or below M5}}}
  {fifo-cell-outside trk_lane place floorplan fifo_cell_outside
    {{^check: MISS  lane fence .* 1 out}}}
  {plain-flop trk_lane place floorplan plain_flop
    {{^check: MISS  scan flip-flops +\d+ scan, 1 other}}}
  {chain-cut trk_lane place floorplan chain_cut
    {{^check: MISS  scan chain \d} {^check: MISS  own scan chains} {^check: MISS  scan flip-flops on a chain}}}
  {signal-layer-setting trk_lane place floorplan signal_layer_setting
    {{^check: MISS  signal layer settings +signals up to M6}}}
  {layer-setting-missing trk_lane place floorplan layer_setting_missing
    {{^check: MISS  signal layer settings .*unset in clock.tcl}}}
  {layout-missing trk_lane place floorplan missing_layout
    {{no layout at}}}
  {channel-wide grafton_trk place floorplan channel_widened
    {{^check: MISS  channel u_lane2 to u_lane3}}}
  {partitions-swapped grafton_trk place floorplan partitions_swapped
    {{^check: MISS  partition row}}}
  {outline-tall grafton_trk place floorplan outline_tall
    {{^check: MISS  outline aspect}}}
  {top-pins-moved grafton_trk place floorplan top_pins_moved
    {{^check: MISS  pins ahb_} {^check: MISS  pins scan_} {^check: MISS  pins nav_} {^check: MISS  pins lane_}
     {^check: MISS  pins other ports} {^check: MISS  lane pins beside their partition}}}
  {partition-chain-cut grafton_trk place floorplan partition_chain_cut
    {{^check: MISS  scan chain 9 }}}
  {supply-grid-setting grafton_trk place floorplan supply_grid_setting
    {{^check: MISS  supply grid settings}}}
  {mesh-M9-missing grafton_trk place floorplan mesh_layer_removed
    {{^check: MISS  supply wires}}}
  {slvt-high trk_lane route targets slvt_cells
    {{^check: MISS  SLVT share}}}
  {wire-above-M5 trk_lane route targets wire_above_partition
    {{^check: MISS  signal wires at or below M5 .* 1 above}}}
  {wire-above-M7 grafton_trk route targets wire_above_top
    {{^check: MISS  signal wires at or below M7 .* 1 above}}}
  {channel-wide-routed grafton_trk route targets channel_widened
    {{^check: MISS  channel u_lane2 to u_lane3}}}
}
