# ID
id-bit0	rtl/trk_host_ahb.sv	ID_VALUE = 32'h4754_5202	ID_VALUE = 32'h4754_5203
id-bit1	rtl/trk_host_ahb.sv	ID_VALUE = 32'h4754_5202	ID_VALUE = 32'h4754_5200
id-bit31	rtl/trk_host_ahb.sv	ID_VALUE = 32'h4754_5202	ID_VALUE = 32'hC754_5202
id-release	rtl/trk_host_ahb.sv	ID_VALUE = 32'h4754_5202	ID_VALUE = 32'h4754_5201
# LONGEST RUN
longest-pair-inverted	rtl/trk_host_registers.sv	assign block_cycles_longest = (block_pair_q[0] > block_pair_q[1])	assign block_cycles_longest = (block_pair_q[0] <= block_pair_q[1])
longest-pair-stuck0	rtl/trk_host_registers.sv	assign block_cycles_longest = (block_pair_q[0] > block_pair_q[1])	assign block_cycles_longest = (1'b0)
longest-pair-stuck1	rtl/trk_host_registers.sv	assign block_cycles_longest = (block_pair_q[0] > block_pair_q[1])	assign block_cycles_longest = (1'b1)
longest-kept0-inverted	rtl/trk_host_registers.sv	block_pair_q[0] > block_cycles_max_q;	block_pair_q[0] <= block_cycles_max_q;
longest-kept0-stuck0	rtl/trk_host_registers.sv	block_pair_q[0] > block_cycles_max_q;	1'b0;
longest-kept0-stuck1	rtl/trk_host_registers.sv	block_pair_q[0] > block_cycles_max_q;	1'b1;
longest-kept1-inverted	rtl/trk_host_registers.sv	block_pair_q[1] > block_cycles_max_q;	block_pair_q[1] <= block_cycles_max_q;
longest-kept1-stuck0	rtl/trk_host_registers.sv	block_pair_q[1] > block_cycles_max_q;	1'b0;
longest-kept1-stuck1	rtl/trk_host_registers.sv	block_pair_q[1] > block_cycles_max_q;	1'b1;
# BLOCK_CYCLES CLEAR
clear-write-stuck1	rtl/trk_host_registers.sv	block_cycles_write && ({22'd0, block_cycles_max_q} <= access_write_data)	1'b1 && ({22'd0, block_cycles_max_q} <= access_write_data)
clear-compare-stuck1	rtl/trk_host_registers.sv	block_cycles_write && ({22'd0, block_cycles_max_q} <= access_write_data)	block_cycles_write && (1'b1)
clear-compare-stuck0	rtl/trk_host_registers.sv	block_cycles_write && ({22'd0, block_cycles_max_q} <= access_write_data)	block_cycles_write && (1'b0)
clear-compare-strict	rtl/trk_host_registers.sv	block_cycles_write && ({22'd0, block_cycles_max_q} <= access_write_data)	block_cycles_write && ({22'd0, block_cycles_max_q} < access_write_data)
clear-compare-inverted	rtl/trk_host_registers.sv	block_cycles_write && ({22'd0, block_cycles_max_q} <= access_write_data)	block_cycles_write && ({22'd0, block_cycles_max_q} > access_write_data)
clear-upper-bits-stuck1	rtl/trk_host_registers.sv	block_cycles_write && ({22'd0, block_cycles_max_q} <= access_write_data)	block_cycles_write && ({22'h3F_FFFF, block_cycles_max_q} <= access_write_data)
clear-low-bits-only	rtl/trk_host_registers.sv	block_cycles_write && ({22'd0, block_cycles_max_q} <= access_write_data)	block_cycles_write && (block_cycles_max_q <= access_write_data[9:0])
update-clear-stuck0	rtl/trk_host_registers.sv	block_cycles_max_q <= block_cycles_clear ? block_max : block_cycles_longest;	block_cycles_max_q <= 1'b0 ? block_max : block_cycles_longest;
update-clear-stuck1	rtl/trk_host_registers.sv	block_cycles_max_q <= block_cycles_clear ? block_max : block_cycles_longest;	block_cycles_max_q <= 1'b1 ? block_max : block_cycles_longest;
update-run-at-clear-lost	rtl/trk_host_registers.sv	block_cycles_max_q <= block_cycles_clear ? block_max : block_cycles_longest;	block_cycles_max_q <= block_cycles_clear ? 10'd0 : block_cycles_longest;
# LOST_RECORDS
lost-floor-inverted	rtl/trk_host_registers.sv	assign lost_records_floor = (lost_records_q < access_write_data);	assign lost_records_floor = (lost_records_q >= access_write_data);
lost-floor-stuck0	rtl/trk_host_registers.sv	assign lost_records_floor = (lost_records_q < access_write_data);	assign lost_records_floor = (1'b0);
lost-floor-stuck1	rtl/trk_host_registers.sv	assign lost_records_floor = (lost_records_q < access_write_data);	assign lost_records_floor = (1'b1);
lost-floor-event-lost	rtl/trk_host_registers.sv	lost_records_floor ? 32'(record_lost)	lost_records_floor ? 32'd0
lost-subtract-not-inverted	rtl/trk_host_registers.sv	lost_records_q + ~access_write_data	lost_records_q + access_write_data
lost-write-event-lost	rtl/trk_host_registers.sv	{30'd0, record_lost, !record_lost}	{30'd0, 1'b0, !record_lost}
lost-write-carry-stuck	rtl/trk_host_registers.sv	{30'd0, record_lost, !record_lost}	{30'd0, record_lost, record_lost}
lost-write-constant-bit0	rtl/trk_host_registers.sv	{30'd0, record_lost, !record_lost}	{30'd1, record_lost, !record_lost}
lost-write-clears	rtl/trk_host_registers.sv	lost_records_q <= lost_records_remaining;	lost_records_q <= 32'(record_lost);
# DISCARDED_DUMPS
discarded-floor-inverted	rtl/trk_host_registers.sv	assign discarded_dumps_floor = (discarded_dumps_q < access_write_data);	assign discarded_dumps_floor = (discarded_dumps_q >= access_write_data);
discarded-floor-stuck0	rtl/trk_host_registers.sv	assign discarded_dumps_floor = (discarded_dumps_q < access_write_data);	assign discarded_dumps_floor = (1'b0);
discarded-floor-stuck1	rtl/trk_host_registers.sv	assign discarded_dumps_floor = (discarded_dumps_q < access_write_data);	assign discarded_dumps_floor = (1'b1);
discarded-floor-event-lost	rtl/trk_host_registers.sv	discarded_dumps_floor ? 32'(discarded)	discarded_dumps_floor ? 32'd0
discarded-subtract-not-inverted	rtl/trk_host_registers.sv	discarded_dumps_q + ~access_write_data	discarded_dumps_q + access_write_data
discarded-write-event-lost	rtl/trk_host_registers.sv	{30'd0, discarded, !discarded}	{30'd0, 1'b0, !discarded}
discarded-write-carry-stuck	rtl/trk_host_registers.sv	{30'd0, discarded, !discarded}	{30'd0, discarded, discarded}
discarded-write-constant-bit0	rtl/trk_host_registers.sv	{30'd0, discarded, !discarded}	{30'd1, discarded, !discarded}
discarded-write-clears	rtl/trk_host_registers.sv	discarded_dumps_q <= discarded_dumps_remaining;	discarded_dumps_q <= 32'(discarded);
