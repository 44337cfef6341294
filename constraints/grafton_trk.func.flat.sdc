# LANE CROSSINGS
# Read after the top's functional constraints, in flat timing only. The top's
# constraints see each partition through its ports, so the bounds on the lane
# FIFO's clock crossings come from the partition's constraints. They are
# repeated here under each partition's instance path.
foreach lane {0 1 2 3} {
  set fifo u_lane$lane/u_fifo

  # The write pointer is Gray-coded, so only its bound and the spread between
  # its bits matter, not the phase of lane_clk against core_clk.
  set write_pointer [get_cells $fifo.write_gray_q*]
  set write_sync [get_cells $fifo.u_write_sync.stage1_q*]
  set_max_delay 850 -ignore_clock_latency -from $write_pointer -to $write_sync
  set_false_path -hold -from $write_pointer -to $write_sync

  # The up flag is a single bit into its own synchronizer.
  set write_up [get_cells $fifo.write_up_q*]
  set up_sync [get_cells $fifo.u_up_sync.stage1_q*]
  set_max_delay 850 -ignore_clock_latency -from $write_up -to $up_sync
  set_false_path -hold -from $write_up -to $up_sync

  # A FIFO word is read only once the synchronized write pointer covers it,
  # two core edges after the lane edge that wrote it. The same bound as the
  # pointer keeps the word ahead of the pointer.
  set storage [get_cells $fifo.storage_q*]
  set_max_delay 850 -ignore_clock_latency -from $storage -to [get_clocks core_clk]
  set_false_path -hold -from $storage -to [get_clocks core_clk]

  # The read pointer is Gray-coded and returns to lane_clk like the write
  # pointer.
  set read_pointer [get_cells $fifo.read_gray_q*]
  set read_sync [get_cells $fifo.u_read_sync.stage1_q*]
  set_max_delay 850 -ignore_clock_latency -from $read_pointer -to $read_sync
  set_false_path -hold -from $read_pointer -to $read_sync
}
