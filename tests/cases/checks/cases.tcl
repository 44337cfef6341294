# Each case: name, level (the configuration's partition or top), stage of the
# good layout, check, damage, and the lines that the check must print before
# it fails.
set cases {
  {utilization-high partition place floorplan core_rows_removed
    {{^check: MISS  utilization }}}
  {memory-turned partition place floorplan memory_turned
    {{^check: MISS  orientation g_engine\[1\]}}}
  {keepout-missing partition place floorplan keepout_removed
    {{^check: MISS  keep-out u_sample_buffer}}}
  {partition-pins-moved partition place floorplan partition_pins_moved
    {{^check: MISS  pins lane_\*} {^check: MISS  pins core_clk} {^check: MISS  pins to the top}}}
  {pin-above-M5 partition place floorplan pin_above_top_layer
    {{^check: MISS  signal pins at or below M5}}}
  {fifo-cell-outside partition place floorplan fifo_cell_outside
    {{^check: MISS  lane fence .* 1 out}}}
  {plain-flop partition place floorplan plain_flop
    {{^check: MISS  scan flip-flops +\d+ scan, 1 other}}}
  {chain-cut partition place floorplan chain_cut
    {{^check: MISS  scan chain \d} {^check: MISS  own scan chains} {^check: MISS  scan flip-flops on a chain}}}
  {signal-layer-setting partition place floorplan signal_layer_setting
    {{^check: MISS  signal layer settings +signals up to M6}}}
  {layer-setting-missing partition place floorplan layer_setting_missing
    {{^check: MISS  signal layer settings .*unset in clock.tcl}}}
  {layout-missing partition place floorplan missing_layout
    {{no layout at}}}
  {channel-wide top place floorplan channel_widened
    {{^check: MISS  channel u_lane2 to u_lane3}}}
  {partitions-swapped top place floorplan partitions_swapped
    {{^check: MISS  partition row}}}
  {outline-tall top place floorplan outline_tall
    {{^check: MISS  outline aspect}}}
  {top-pins-moved top place floorplan top_pins_moved
    {{^check: MISS  pins ahb_} {^check: MISS  pins scan_} {^check: MISS  pins nav_} {^check: MISS  pins lane_}
     {^check: MISS  pins other ports} {^check: MISS  lane pins beside their partition}}}
  {partition-chain-cut top place floorplan partition_chain_cut
    {{^check: MISS  scan chain 9 }}}
  {supply-grid-setting top place floorplan supply_grid_setting
    {{^check: MISS  supply grid settings}}}
  {mesh-M9-missing top place floorplan mesh_layer_removed
    {{^check: MISS  supply wires}}}
  {slvt-high partition route targets slvt_cells
    {{^check: MISS  SLVT share}}}
  {wire-above-M5 partition route targets wire_above_partition
    {{^check: MISS  signal wires at or below M5 .* 1 above}}}
  {wire-above-M7 top route targets wire_above_top
    {{^check: MISS  signal wires at or below M7 .* 1 above}}}
  {channel-wide-routed top route targets channel_widened
    {{^check: MISS  channel u_lane2 to u_lane3}}}
}
