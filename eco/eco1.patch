diff --git a/doc/interface.rst b/doc/interface.rst
index b219fb2..783f9c5 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -339,7 +339,7 @@ as zero and ignore writes, with an OKAY response.
 =======  ======================  ====  =============  ========================================================
 address  name                    acc   reset          fields
 =======  ======================  ====  =============  ========================================================
-0x0000   ``ID``                  R     0x4754_5201    constant
+0x0000   ``ID``                  R     0x4754_5202    constant, the release 1.2 value
 0x0004   ``BRIDGE``              R     0              [0] core ready, as seen in ``hclk``
 0x0100   ``CTRL``                RW    0              [0] loop open: records are written but no frequency update is sent
 0x0104   ``STATUS``              R     0              [3:0] lanes joined, [7:4] lanes up, [8] alignment open, [9] command error (sticky, write 1 to 0x0104 bit 9 clears)
@@ -350,9 +350,9 @@ address  name                    acc   reset          fields
 0x0118   ``PLL_GAL``             RW    0              as ``PLL_GPS``
 0x011C   ``DLL_GPS``             RW    0              as ``PLL_GPS``
 0x0120   ``DLL_GAL``             RW    0              as ``PLL_GPS``
-0x0124   ``LOST_RECORDS``        R     0              records dropped on a full queue; a write clears it
-0x0128   ``DISCARDED_DUMPS``     R     0              dumps of a stopped or restarted channel; a write clears it
-0x012C   ``BLOCK_CYCLES``        R     0              [9:0] longest engine run of a block, any partition; a write clears it
+0x0124   ``LOST_RECORDS``        R     0              records dropped on a full queue, less the values written (event counters, below)
+0x0128   ``DISCARDED_DUMPS``     R     0              dumps of a stopped or restarted channel, less the values written
+0x012C   ``BLOCK_CYCLES``        R     0              [9:0] longest engine run of a block, any partition, since the last write that cleared it
 0x0130   ``BLOCK_COUNT``         R     0              blocks run by partition 0
 0x0134   ``CYCLE_COUNT``         R     0              free-running core cycle count, low 32 bits
 0x0140   ``EPOCH_TIME0``..3      R     0              ``CYCLE_COUNT`` at the last epoch sample write of lane k (0x0140 + 4k)
@@ -367,6 +367,24 @@ epoch sample happens, so joined lanes show equal values. A code command waits
 for a cycle in which the code memories are free of refills, which takes at most
 a few cycles; the response is given after the access.
 
+Event counters
+~~~~~~~~~~~~~~
+
+Software reads an event counter and writes the value it read back to the same
+address. In release 1.2 that write removes only what was read, so events that
+arrive between the read and the write-back stay in the count:
+
+* A write of V to ``LOST_RECORDS`` or ``DISCARDED_DUMPS`` subtracts V, down to
+  zero. A write of 0xFFFF_FFFF clears the counter.
+* A write of V to ``BLOCK_CYCLES`` clears it unless it holds more than V, with
+  V taken as the whole 32-bit write value. A longer run recorded after the
+  read is kept.
+
+Releases 1.0 and 1.1 cleared all three counters on any write, and their ``ID``
+reads 0x4754_5201. Note that a write of 0 now leaves a counter as it is. The
+integration notes (Event counters in the driver) show how a driver tells the
+two rules apart.
+
 Code loading
 ~~~~~~~~~~~~
 
@@ -418,6 +436,12 @@ Meetings on one resource
      - the refill goes first; the command takes the next free cycle
    * - a measurement record with fewer than two free queue words (link stalled)
      - the whole record is dropped and ``LOST_RECORDS`` counts it; the loop engine never waits for the queue
+   * - a write to ``LOST_RECORDS`` or ``DISCARDED_DUMPS`` and an event of that counter in the same cycle
+     - the write subtracts first, down to zero, and the event is then counted. Writing back the value read therefore removes exactly the events that were read
+   * - a write to ``BLOCK_CYCLES`` and the end of an engine run in the same cycle
+     - the write is applied first, and the run is then taken against what is left
+   * - a ``BLOCK_CYCLES`` run that ends between the read and its write-back
+     - a run not longer than the value written is cleared with it and is not reported again, since that value already bounds it. A longer run is kept and read at the next poll
    * - an AHB access to a core-side address while the core is in reset
      - two-cycle ERROR response, also for an access already waiting on the bridge when the reset arrives
    * - a START for a channel that is running
@@ -437,8 +461,8 @@ cleared.
    * - reset
      - effect, also in mid-traffic
    * - ``core_rst_n``
-     - every channel stops (enable flags cleared), dumps, updates, fills and records in flight are lost, the measurement queue is emptied, the deskew controller forgets the alignment, and all lane FIFOs are emptied on their core side. ``nav_in_ready`` and ``nav_out_valid`` stay low. AHB accesses to core-side registers end with ERROR until the synchronized core-ready bit is set again; the AHB bus state is kept. Code memories keep their contents. After the reset the channels must be started again.
+     - every channel stops (enable flags cleared), dumps, updates, fills and records in flight are lost, the measurement queue is emptied, the deskew controller forgets the alignment, and all lane FIFOs are emptied on their core side. ``nav_in_ready`` and ``nav_out_valid`` stay low. AHB accesses to core-side registers end with ERROR until the synchronized core-ready bit is set again; the AHB bus state is kept. Code memories keep their contents. After the reset the channels must be started again. The event counters restart from 0, so a write-back of a value read before the reset reduces the fresh count by up to the value written (for ``BLOCK_CYCLES``, clears a new run not longer than it). Software reads a counter again after the reset before it writes one back.
    * - ``lane_rst_n<k>``
      - lane k's FIFO is emptied on both sides and ``dsk_up`` falls; the deskew controller takes the lane out of the joined set without an error flag. The other lanes run on. When the reset ends the lane drops words until its epoch word and joins at the next common epoch. Blocks written while the lane is not joined are marked invalid.
    * - ``hresetn``
-     - the AHB slave and the hclk side of the bridge return to idle; a core-side access in flight completes on the core side but its response is discarded. Core registers keep their values.
+     - the AHB slave and the hclk side of the bridge return to idle; a core-side access in flight completes on the core side but its response is discarded. Core registers keep their values. A write-back to an event counter that is in flight at the reset may or may not land, and software cannot tell which, so the count it reads next can be off by up to the value written. Software reads the counter again after the reset before it writes one back.
diff --git a/doc/spec.rst b/doc/spec.rst
index e827fee..c89360b 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -330,6 +330,27 @@ joined. It counts common pops since the last common epoch, 0 to 81,839.
   the overflow flag and sends the lane to seek. A lane whose ``dsk_up`` falls
   goes down without a flag.
 
+Event counters
+--------------
+
+The top counts three kinds of event for software: records dropped on a full
+measurement queue (``LOST_RECORDS``), dumps discarded for their run flag or a
+disabled channel (``DISCARDED_DUMPS``), and the longest engine run of a block
+in any partition (``BLOCK_CYCLES``, 10 bits). Software reads a counter and
+writes the value back. A read through the register bridge takes about 51 core
+cycles, and the write-back lands 40 or more cycles after the read was taken.
+With the link stalled a record can be dropped every 5 cycles, so a counter
+that any write clears loses about ten records a poll.
+
+In release 1.2 a write therefore removes only what was read. A write of V
+subtracts V from ``LOST_RECORDS`` or ``DISCARDED_DUMPS``, down to zero, and an
+event in the cycle of the write is counted after the subtraction. A write of V
+clears ``BLOCK_CYCLES`` unless it holds more than V, and a run that ends in the
+cycle of the write is taken after the clear. ``ID`` reads 0x4754_5202, so that
+a driver can tell this rule from the release 1.1 rule, which cleared on any
+write. The interface gives the outcomes of a run that ends before its
+write-back and of a reset between a read and its write-back.
+
 Latency budget
 --------------
 
@@ -419,3 +440,8 @@ The whole sign-off of both levels, the flat timing, the scan shift and the
 four-state reset check ran on it with no call for an RTL change. From here an
 RTL change needs a reason from a report, a review case or a failing test, and
 its commit message gives that reason.
+
+Release 1.2 changes the RTL after the freeze for the event counters and the
+``ID`` value, in the top's core-side register block alone. No register is
+added, renamed or removed and the partitions do not change, so the change is
+placed as a functional ECO on the routed databases of both released tops.
diff --git a/rtl/trk_host_ahb.sv b/rtl/trk_host_ahb.sv
index a62a093..481cb2d 100644
--- a/rtl/trk_host_ahb.sv
+++ b/rtl/trk_host_ahb.sv
@@ -25,7 +25,7 @@ module trk_host_ahb import trk_pkg::*; (
   input  logic [31:0] response_read_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4754_5201;
+  localparam logic [31:0] ID_VALUE = 32'h4754_5202;
   localparam logic [13:0] ADDRESS_ID = 14'h0000;
   localparam logic [13:0] ADDRESS_BRIDGE = 14'h0001;
   localparam logic [1:0]  HTRANS_NONSEQ = 2'b10;
diff --git a/rtl/trk_host_registers.sv b/rtl/trk_host_registers.sv
index d719adf..80035f7 100644
--- a/rtl/trk_host_registers.sv
+++ b/rtl/trk_host_registers.sv
@@ -108,7 +108,14 @@ module trk_host_registers import trk_pkg::*; (
   logic [31:0]      read_value;
   logic [1:0][9:0]  block_pair;
   logic [9:0]       block_max;
-  logic [9:0]       block_cycles_kept;
+  (* keep *) logic [9:0] block_cycles_longest;
+  (* keep *) logic       block_first_longer;
+  (* keep *) logic       block_second_longer;
+  logic             block_cycles_clear;
+  logic             lost_records_floor;
+  logic             discarded_dumps_floor;
+  logic [31:0]      lost_records_remaining;
+  logic [31:0]      discarded_dumps_remaining;
 
   assign write_access = access_valid && access_write;
   assign status_write = write_access && (access_address == STATUS_ADDRESS[15:2]);
@@ -179,7 +186,23 @@ module trk_host_registers import trk_pkg::*; (
   end
 
   assign block_max = (block_pair_q[0] > block_pair_q[1]) ? block_pair_q[0] : block_pair_q[1];
-  assign block_cycles_kept = block_cycles_write ? 10'd0 : block_cycles_max_q;
+  // The longest of the pair and the kept value takes three compares side by
+  // side, so that a path from block_pair_q passes one compare only. The two
+  // compares against the kept value are kept as nets, because synthesis would
+  // otherwise fold them into one compare behind block_max. The result is kept
+  // too, or synthesis would give block_cycles_max_q an enable and change its
+  // kind from the released netlist.
+  assign block_first_longer = block_pair_q[0] > block_cycles_max_q;
+  assign block_second_longer = block_pair_q[1] > block_cycles_max_q;
+  assign block_cycles_longest = (block_pair_q[0] > block_pair_q[1])
+                                ? (block_first_longer ? block_pair_q[0] : block_cycles_max_q)
+                                : (block_second_longer ? block_pair_q[1] : block_cycles_max_q);
+
+  // A write clears the longest run unless it holds more than the value
+  // written. A longer run was recorded after software read the register and is
+  // kept for the next read. The clear is selected last, so that its compare
+  // runs beside the others.
+  assign block_cycles_clear = block_cycles_write && ({22'd0, block_cycles_max_q} <= access_write_data);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -187,12 +210,24 @@ module trk_host_registers import trk_pkg::*; (
       block_cycles_max_q <= '0;
     end else begin
       block_pair_q <= block_pair;
-      block_cycles_max_q <= (block_max > block_cycles_kept) ? block_max : block_cycles_kept;
+      block_cycles_max_q <= block_cycles_clear ? block_max : block_cycles_longest;
     end
   end
 
   // COUNTERS
-  // A clearing write and an event in one cycle leave the count at one.
+  // A write subtracts its value, down to zero, so that writing back the value
+  // read removes only the events read. An event in the cycle of the write is
+  // counted after the subtraction. The floor comes from its own compare, and
+  // the event is added to q - V in one carry-save step (1 + event is
+  // {event, !event}), so that the write branch is one adder deep. The write
+  // is selected last.
+  assign lost_records_floor = (lost_records_q < access_write_data);
+  assign discarded_dumps_floor = (discarded_dumps_q < access_write_data);
+  assign lost_records_remaining = lost_records_floor ? 32'(record_lost)
+                                  : lost_records_q + ~access_write_data + {30'd0, record_lost, !record_lost};
+  assign discarded_dumps_remaining = discarded_dumps_floor ? 32'(discarded)
+                                     : discarded_dumps_q + ~access_write_data + {30'd0, discarded, !discarded};
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       lost_records_q <= '0;
@@ -201,12 +236,12 @@ module trk_host_registers import trk_pkg::*; (
       cycle_count_q <= '0;
     end else begin
       if (lost_records_write) begin
-        lost_records_q <= 32'(record_lost);
+        lost_records_q <= lost_records_remaining;
       end else if (record_lost) begin
         lost_records_q <= lost_records_q + 32'd1;
       end
       if (discarded_dumps_write) begin
-        discarded_dumps_q <= 32'(discarded);
+        discarded_dumps_q <= discarded_dumps_remaining;
       end else if (discarded) begin
         discarded_dumps_q <= discarded_dumps_q + 32'd1;
       end
diff --git a/tb/grafton_trk_eco1_tasks.svh b/tb/grafton_trk_eco1_tasks.svh
new file mode 100644
index 0000000..46d5a50
--- /dev/null
+++ b/tb/grafton_trk_eco1_tasks.svh
@@ -0,0 +1,471 @@
+  // COUNTER WRITE-BACK
+
+  // Software reads an event counter and writes the value back, which subtracts it. The poller does so at
+  // random intervals, with some write-backs late and some writes of 0 between, and keeps the sum it wrote.
+  // In the blocks of storm_blocks it polls back to back with writes of 0 between, so that some writes meet
+  // an event in their cycle.
+  bit          poll_running = 1'b0;
+  bit          poll_now = 1'b0;                 // read at once and write back late
+  bit          storm_blocks [longint];          // engine runs with many events
+  logic [15:0] poll_address = REG_LOST_RECORDS;
+  int          poll_gap = 300;                  // core cycles between polls, at most
+  longint      poll_sum = 0;
+  int          poll_count = 0;
+  int          poll_nonzero = 0;
+
+  task automatic poll_counter();
+    logic [31:0] value;
+    int idle;
+    bit late;
+    bit storm;
+    poll_sum = 0;
+    poll_count = 0;
+    poll_nonzero = 0;
+    while (poll_running) begin
+      storm = storm_blocks.exists(current_sample() / BLOCK_SAMPLES - 1);
+      idle = storm ? 0 : random_range(0, poll_gap);
+      for (int i = 0; i < idle && poll_running && !poll_now; i++)
+        @(core_drive);
+      if (!poll_running)
+        break;
+      late = poll_now || (!storm && chance(30));
+      poll_now = 1'b0;
+      ahb_read(poll_address, value);
+      if (late)
+        core_cycles(random_range(20, 300));
+      ahb_write(poll_address, value);
+      poll_sum += longint'(value);
+      poll_count++;
+      if (value != 0)
+        poll_nonzero++;
+      if (storm || chance(20))
+        repeat (storm ? 3 : random_range(1, 3))
+          ahb_write(poll_address, 32'h0);
+    end
+  endtask
+
+  // The values written back and the count left must add up to the bench's own count.
+  task automatic check_poll_total(input string name, input longint expected);
+    logic [31:0] left;
+    ahb_read(poll_address, left);
+    note($sformatf("%s: %0d polls, %0d of them nonzero, wrote back %0d; count left %0d; sum %0d, bench count %0d",
+                   name, poll_count, poll_nonzero, poll_sum, left, poll_sum + longint'(left), expected));
+    if (poll_sum + longint'(left) != expected)
+      fail($sformatf("%s: values written back %0d plus the count left %0d make %0d, the bench counted %0d", name,
+                     poll_sum, left, poll_sum + longint'(left), expected));
+    if (poll_nonzero == 0)
+      fail($sformatf("%s: no poll read a nonzero count", name));
+  endtask
+
+  // WRITES TO A COUNTER THAT HOLDS STILL
+
+  // A write of V subtracts V down to zero.
+  task automatic check_counter_writes(input logic [15:0] address, input string name, input bit all_ones);
+    logic [31:0] count;
+    logic [31:0] value;
+    ahb_read(address, count);
+    if (count == 0)
+      fail($sformatf("%s is 0, so its writes show nothing", name));
+    ahb_write(address, 32'h0);
+    ahb_expect(address, count, 32'hFFFF_FFFF, $sformatf("%s after a write of 0", name));
+    if (count > 1) begin
+      ahb_write(address, 32'h1);
+      count--;
+      ahb_expect(address, count, 32'hFFFF_FFFF, $sformatf("%s after a write of 1", name));
+    end
+    value = all_ones ? 32'hFFFF_FFFF : count + 32'(random_range(1, 1000));
+    ahb_write(address, value);
+    ahb_expect(address, 32'h0, 32'hFFFF_FFFF, $sformatf("%s after a write of 0x%08h over a count of %0d", name, value, count));
+  endtask
+
+  task automatic check_counter_floor(input logic [15:0] address, input string name);
+    logic [31:0] values [3];
+    values = '{32'h1, 32'hFFFF_FFFF, random32() | 32'h1};
+    expect_register_zero(address, name);
+    foreach (values[i]) begin
+      ahb_write(address, values[i]);
+      ahb_expect(address, 32'h0, 32'hFFFF_FFFF, $sformatf("%s at 0 after a write of 0x%08h", name, values[i]));
+    end
+  endtask
+
+  task automatic check_block_cycles_writes();
+    logic [31:0] held;
+    logic [31:0] value;
+    ahb_read(REG_BLOCK_CYCLES, held);
+    if (held[9:0] == 0)
+      fail("BLOCK_CYCLES is 0, so its writes show nothing");
+    ahb_write(REG_BLOCK_CYCLES, 32'h0);
+    ahb_expect(REG_BLOCK_CYCLES, held, 32'h0000_03FF, "BLOCK_CYCLES after a write of 0");
+    ahb_write(REG_BLOCK_CYCLES, 32'(held[9:0] - 10'd1));
+    ahb_expect(REG_BLOCK_CYCLES, held, 32'h0000_03FF, "BLOCK_CYCLES after a write of one less than it holds");
+
+    // The compare takes the whole write value, not its low 10 bits.
+    value = {22'(random32() | 32'h1), held[9:0] - 10'd1};
+    ahb_write(REG_BLOCK_CYCLES, value);
+    ahb_expect(REG_BLOCK_CYCLES, 32'h0, 32'h0000_03FF, $sformatf("BLOCK_CYCLES after a write of 0x%08h", value));
+    ahb_write(REG_BLOCK_CYCLES, 32'hFFFF_FFFF);
+    ahb_expect(REG_BLOCK_CYCLES, 32'h0, 32'h0000_03FF, "BLOCK_CYCLES at 0 after a write of 0xFFFF_FFFF");
+  endtask
+
+  // DENSE EPOCHS
+
+  // GPS at about 0.94 chip a sample, an epoch every 17 blocks, with the first epoch on the given sample of
+  // the run. The sample must stay below 1088.
+  function automatic void plan_dense_channel(int channel, longint sample);
+    longint step;
+    longint position;
+    step = 64'hF000_0000 + longint'(channel * 97);
+    position = (longint'(GPS_CHIPS) << 32) - sample * step + longint'(random_range(0, 1000));
+    plan[channel].system = 1'b0;
+    plan[channel].boc = 1'b0;
+    plan[channel].prn = 6'(channel % 2);
+    plan[channel].spacing = 8'(random_range(32, 128));
+    plan[channel].chip = 12'(position >> 32);
+    plan[channel].code_phase = position[31:0];
+    plan[channel].code_frequency = step[31:0];
+    plan[channel].carrier_frequency = random32() & 32'h000F_FFFF;
+    plan[channel].carrier_phase = random32();
+  endfunction
+
+  task automatic load_all_gps_codes();
+    clear_code_needs();
+    for (int c = 0; c < 2; c++) begin
+      plan_dense_channel(c, 0);
+      mark_channel_codes(c, 2 * GPS_CHIPS * BLOCK_SAMPLES);
+    end
+    load_codes();
+  endtask
+
+  // Sends the queued commands, which must all be taken before the given slot comes round again.
+  task automatic send_within_slot(input string what);
+    longint sent;
+    sent = core_cycle;
+    send_commands();
+    if (core_cycle - sent > BLOCK_PERIOD_CYCLES - SLOT_CYCLES - 2 * STOP_DELAY)
+      fail($sformatf("%s took %0d cycles to send", what, core_cycle - sent));
+  endtask
+
+  // LOST RECORDS, COUNTED EXACTLY
+
+  localparam int BURST_SPACING = 8;            // blocks between the epochs of even and odd slots
+  localparam int LOST_BLOCKS = 48;             // blocks before the first STOPs, about six bursts
+  localparam int STOP_BLOCKS = 10;             // a START takes about 40 cycles and a STOP up to 44 while dumps stream
+
+  longint first_block [CHANNEL_SPAN];
+
+  function automatic longint epoch_block(int channel, longint m);
+    return first_block[channel] + epoch_sample(channel, m) / BLOCK_SAMPLES;
+  endfunction
+
+  // No channel of the slots of this parity has an epoch from two blocks before the given one until the
+  // STOPs have surely landed.
+  function automatic bit group_quiet(int parity, longint block);
+    longint m;
+    for (int c = 0; c < CHANNEL_SPAN; c++) begin
+      if (!channel_exists(c) || local_of(c) % 2 != parity)
+        continue;
+      m = 1;
+      while (epoch_block(c, m) < block - 2)
+        m++;
+      if (epoch_block(c, m) <= block + STOP_BLOCKS)
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Holds the link with short openings until the given block.
+  task automatic hold_link_until(input longint block);
+    while (current_sample() < block * BLOCK_SAMPLES) begin
+      nav_out_hold = 1'b1;
+      for (int n = random_range(1000, 3000); n > 0 && current_sample() < block * BLOCK_SAMPLES; n--)
+        @(core_drive);
+      nav_out_hold = 1'b0;
+      nav_out_stall_percent = 30;
+      core_cycles(random_range(5, 30));
+    end
+    nav_out_hold = 1'b1;
+  endtask
+
+  // Every channel restarts slot by slot, each START between two runs of its slot. Even slots have their
+  // epochs in one block and odd slots 8 blocks later, so dumps come in bursts. The link is held most of the
+  // time, the queue stays full and records drop in the bursts, while the poller reads LOST_RECORDS and
+  // writes it back. Each half of the channels is then stopped far from its epochs.
+  task automatic count_lost_records();
+    logic [31:0] start_count;
+    longint base;
+    longint stop_block [2];
+    longint dumps;
+    int delivered;
+    int records_before;
+    int c;
+
+    load_all_gps_codes();
+    ahb_read(REG_LOST_RECORDS, start_count);
+    nav_in_gap_percent = 0;
+    records_may_drop = 1'b1;
+    records_before = records_total;
+    poll_address = REG_LOST_RECORDS;
+    poll_gap = 300;
+    poll_running = 1'b1;
+    fork
+      poll_counter();
+      begin
+        nav_out_hold = 1'b1;
+        base = current_sample() / BLOCK_SAMPLES + 1;
+        for (int slot = 0; slot < SLOTS; slot++) begin
+          wait_slot_end(base + slot, slot);
+          for (int lane = 0; lane < 4; lane++)
+            for (int e = 0; e < ENGINES; e++) begin
+              c = channel_of(lane, e * SLOTS + slot);
+              first_block[c] = base + slot + 1;
+              plan_dense_channel(c, (base + 10 + BURST_SPACING * (slot % 2) - first_block[c]) * BLOCK_SAMPLES
+                                    + random_range(0, BLOCK_SAMPLES - 1));
+              queue_start(c);
+              channel_switching[c] = 1'b1;
+            end
+          send_commands();
+        end
+
+        storm_blocks.delete();
+        for (int c = 0; c < CHANNEL_SPAN; c++)
+          if (channel_exists(c))
+            for (longint m = 1; epoch_block(c, m) < base + LOST_BLOCKS + 2 * STOP_BLOCKS; m++)
+              storm_blocks[epoch_block(c, m)] = 1'b1;
+        stop_block[0] = base + LOST_BLOCKS;
+        while (!group_quiet(0, stop_block[0]))
+          stop_block[0]++;
+        stop_block[1] = stop_block[0] + 1;
+        while (!group_quiet(1, stop_block[1]))
+          stop_block[1]++;
+        for (int parity = 0; parity < 2; parity++) begin
+          hold_link_until(stop_block[parity]);
+          for (int c = 0; c < CHANNEL_SPAN; c++)
+            if (channel_exists(c) && local_of(c) % 2 == parity) begin
+              command_queue.push_back({4'd2, 7'(c), 53'd0} | channel_bit7(c));
+              channel_stopped[c] = 1'b1;
+            end
+          send_commands();
+          if (current_sample() >= (stop_block[parity] + STOP_BLOCKS) * BLOCK_SAMPLES)
+            fail($sformatf("the STOPs of block %0d were still being sent in block %0d", stop_block[parity],
+                           current_sample() / BLOCK_SAMPLES));
+        end
+        nav_out_hold = 1'b0;
+        wait_records_quiet(500, 20000);
+        poll_running = 1'b0;
+      end
+    join
+
+    storm_blocks.delete();
+    dumps = 0;
+    for (int c = 0; c < CHANNEL_SPAN; c++)
+      if (channel_exists(c))
+        dumps += longint'(epochs_before(c, (stop_block[local_of(c) % 2] - first_block[c]) * BLOCK_SAMPLES));
+    delivered = records_total - records_before;
+    note($sformatf("%0d dumps from block %0d, channels stopped in blocks %0d and %0d, %0d records delivered", dumps,
+                   base + 1, stop_block[0], stop_block[1], delivered));
+    check_poll_total("LOST_RECORDS", longint'(start_count) + dumps - longint'(delivered));
+    if (dumps - longint'(delivered) < existing_channels() / 2)
+      fail($sformatf("only %0d records dropped of %0d dumps", dumps - longint'(delivered), dumps));
+    records_may_drop = 1'b0;
+    expect_register_zero(REG_DISCARDED_DUMPS, "DISCARDED_DUMPS after the held link");
+  endtask
+
+  // DISCARDED DUMPS, COUNTED EXACTLY
+
+  // Every other channel is stopped. In each round the channels of one slot in every engine and partition
+  // dump on sample 62 of one block, and STOPs or STARTs for them follow the slot's end, in the opposite
+  // order to the arbiter's, so that some meet their dumps on the way to the loop engine. A poll is due just
+  // before the commands, with a late write-back. A dump of these channels is a record or is discarded.
+  // The STARTs of a round go out in two blocks, lanes 0 and 1 and then lanes 2 and 3, so that every one
+  // lands between two runs of its slot.
+  task automatic count_discarded_dumps();
+    logic [31:0] start_count;
+    longint block;
+    longint dump_block;
+    longint dumps;
+    int delivered;
+    int records_before;
+    int delay;
+    int c;
+
+    ahb_read(REG_DISCARDED_DUMPS, start_count);
+    nav_in_gap_percent = 0;
+    nav_out_hold = 1'b0;
+    nav_out_stall_percent = 10;
+    records_before = records_total;
+    dumps = 0;
+    poll_address = REG_DISCARDED_DUMPS;
+    poll_gap = 600;
+    poll_running = 1'b1;
+    fork
+      poll_counter();
+      begin
+        for (int round = 0; round < SLOTS; round++) begin
+          block = current_sample() / BLOCK_SAMPLES + 1;
+          dump_block = block + 4;
+          for (int half = 0; half < 2; half++) begin
+            wait_slot_end(block + half, round);
+            for (int lane = 2 * half; lane < 2 * half + 2; lane++)
+              for (int e = 0; e < ENGINES; e++) begin
+                c = channel_of(lane, e * SLOTS + round);
+                plan_dense_channel(c, (dump_block - block - half - 1) * BLOCK_SAMPLES + BLOCK_SAMPLES - 2);
+                queue_start(c);
+                channel_switching[c] = 1'b1;
+                channel_stopped[c] = 1'b0;
+                dumps++;
+              end
+            send_within_slot($sformatf("the STARTs of slot %0d", round));
+          end
+
+          // The commands go out after the slot's write-back, a little later each round.
+          delay = 10 + 3 * round + (round + 1) * SLOT_CYCLES;
+          for (int k = 0; k < 4; k++)
+            wait (phy_index[k] > phy_epoch_first[k] + (dump_block + 1) * BLOCK_SAMPLES - 1);
+          core_cycles(delay - 80);
+          poll_now = 1'b1;
+          core_cycles(80);
+          for (int e = ENGINES - 1; e >= 0; e--)
+            for (int lane = 3; lane >= 0; lane--) begin
+              c = channel_of(lane, e * SLOTS + round);
+              if (chance(50)) begin
+                command_queue.push_back({4'd2, 7'(c), 53'd0} | channel_bit7(c));
+                channel_stopped[c] = 1'b1;
+              end else begin
+                plan_quiet_channel(c);
+                queue_start(c);
+                channel_switching[c] = 1'b1;
+              end
+            end
+          send_commands();
+        end
+        wait_blocks(2.0);
+        wait_records_quiet(500, 20000);
+        poll_running = 1'b0;
+      end
+    join
+
+    delivered = records_total - records_before;
+    note($sformatf("%0d dumps on sample 62, %0d records delivered", dumps, delivered));
+    check_poll_total("DISCARDED_DUMPS", longint'(start_count) + dumps - longint'(delivered));
+    expect_register_zero(REG_LOST_RECORDS, "LOST_RECORDS with the link free");
+  endtask
+
+  // BLOCK_CYCLES WRITE-BACK
+
+  // Every engine up to the given count dumps on the last sample of slot 2p and on the first of slot 2p + 1 of the
+  // next block of partition p. The credit lets one held dump leave in the 5 cycles between, so the other
+  // engines stall.
+  task automatic stall_partition(input int partition, input int engines, output longint block);
+    int c;
+    block = current_sample() / BLOCK_SAMPLES + 1;
+    wait_slot_end(block, 2 * partition + 1);
+    for (int e = 0; e < engines; e++) begin
+      c = channel_of(partition, e * SLOTS + 2 * partition);
+      plan_epoch(c, BLOCK_SAMPLES - 1);
+      queue_start(c);
+      channel_switching[c] = 1'b1;
+      queue_restart(channel_of(partition, e * SLOTS + 2 * partition + 1));
+    end
+    send_within_slot($sformatf("the STARTs for a stall in partition %0d", partition));
+    block++;
+    wait_slot_end(block + 1, SLOTS - 1);
+    expect_restart_records($sformatf("after the stalled block of partition %0d", partition));
+  endtask
+
+  // BLOCK_CYCLES is read in blocks of 544 cycles, then partition p stalls for one block with every engine.
+  // The stale write-back of the value read must keep the longer run, and shorter stalls of two engines in
+  // each other partition must not replace it. The value then read is written back after more blocks of
+  // 544 cycles, with the lanes stopped, which clears it: those runs are not longer than the value and are
+  // not reported again.
+  task automatic check_block_cycles_write_back();
+    logic [31:0] normal;
+    logic [31:0] longer;
+    logic [31:0] cycles;
+    longint block;
+    int partition;
+
+    nav_in_gap_percent = 0;
+    ahb_write(REG_BLOCK_CYCLES, 32'hFFFF_FFFF);
+    wait_blocks(2.0);
+    ahb_read(REG_BLOCK_CYCLES, normal);
+    if (normal[9:0] != BLOCK_CYCLES)
+      fail($sformatf("BLOCK_CYCLES %0d in blocks without dumps", normal[9:0]));
+
+    partition = random_range(0, 3);
+    stall_partition(partition, ENGINES, block);
+    ahb_write(REG_BLOCK_CYCLES, normal);
+    ahb_read(REG_BLOCK_CYCLES, longer);
+    note($sformatf("BLOCK_CYCLES read %0d, then partition %0d stalled in block %0d; %0d after the stale write-back",
+                   normal[9:0], partition, block, longer[9:0]));
+    if (longer[9:0] <= normal[9:0])
+      fail($sformatf("BLOCK_CYCLES %0d after a stale write-back of %0d: the stalled block of partition %0d is lost",
+                     longer[9:0], normal[9:0], partition));
+
+    for (int other = 1; other < 4; other++) begin
+      stall_partition((partition + other) % 4, 2, block);
+      ahb_read(REG_BLOCK_CYCLES, cycles);
+      note($sformatf("BLOCK_CYCLES %0d after two engines of partition %0d stalled in block %0d", cycles[9:0],
+                     (partition + other) % 4, block));
+      if (cycles[9:0] < longer[9:0])
+        fail($sformatf("BLOCK_CYCLES %0d after a shorter stall of partition %0d, the longest run was %0d", cycles[9:0],
+                       (partition + other) % 4, longer[9:0]));
+      longer = cycles;
+    end
+
+    wait_blocks(2.0);
+    stop_lanes();
+    core_cycles(1500);
+    ahb_expect(REG_BLOCK_CYCLES, longer, 32'h0000_03FF, "BLOCK_CYCLES after blocks of 544 cycles");
+    ahb_write(REG_BLOCK_CYCLES, longer);
+    ahb_expect(REG_BLOCK_CYCLES, 32'h0, 32'h0000_03FF,
+               "BLOCK_CYCLES after the write-back of the value read, with shorter runs between");
+  endtask
+
+  // RESETS BETWEEN A READ AND ITS WRITE-BACK
+
+  logic [31:0] reset_pending = 32'h0;           // read normal the core reset, written back after it
+
+  // Every channel restarts on chip 0, so that each dumps in its next block, with the link held.
+  task automatic drop_records(output logic [31:0] lost);
+    nav_out_hold = 1'b1;
+    nav_in_gap_percent = 0;
+    for (int c = 0; c < CHANNEL_SPAN; c++)
+      if (channel_exists(c)) begin
+        plan[c].chip = 12'd0;
+        plan[c].code_phase = 32'(random_range(0, 1000));
+        queue_start(c);
+        channel_switching[c] = 1'b1;
+      end
+    send_commands();
+    wait_blocks(3.0);
+    ahb_read(REG_LOST_RECORDS, lost);
+    if (lost == 0)
+      fail("no record dropped with the link held");
+  endtask
+
+  // The write-back in flight at hresetn may land or not. With the count still, the next read gives the
+  // count or 0. A second burst of drops then gives the count for the core reset.
+  task automatic check_hresetn_write_back();
+    logic [31:0] count;
+    logic [31:0] after;
+    drop_records(count);
+    interrupt_access(1'b1, REG_LOST_RECORDS, count);
+    ahb_read(REG_LOST_RECORDS, after);
+    note($sformatf("LOST_RECORDS %0d after a write-back of %0d cut by hresetn", after, count));
+    if (after !== count && after !== 32'h0)
+      fail($sformatf("LOST_RECORDS %0d after a write-back of %0d cut by hresetn, expected %0d or 0", after, count, count));
+    if (after != 0) begin
+      ahb_write(REG_LOST_RECORDS, after);
+      expect_register_zero(REG_LOST_RECORDS, "LOST_RECORDS after the write-back read again after hresetn");
+    end
+    drop_records(reset_pending);
+  endtask
+
+  // The core reset cleared the count, and the late write-back may take it no lower than zero.
+  task automatic check_core_reset_write_back();
+    expect_register_zero(REG_LOST_RECORDS, "LOST_RECORDS after the core reset");
+    ahb_write(REG_LOST_RECORDS, reset_pending);
+    expect_register_zero(REG_LOST_RECORDS, $sformatf("LOST_RECORDS after a write-back of %0d read normal the core reset",
+                                                     reset_pending));
+    nav_out_hold = 1'b0;
+  endtask
diff --git a/tb/grafton_trk_tb.sv b/tb/grafton_trk_tb.sv
index 294063f..10b3799 100644
--- a/tb/grafton_trk_tb.sv
+++ b/tb/grafton_trk_tb.sv
@@ -24,7 +24,7 @@ module grafton_trk_tb;
   localparam logic [15:0] REG_CODE_SELECT     = 16'h0200;
   localparam logic [15:0] REG_CODE_COMMAND    = 16'h0204;
   localparam logic [15:0] REG_CODE_DATA0      = 16'h0220;
-  localparam logic [31:0] ID_VALUE            = 32'h4754_5201;
+  localparam logic [31:0] ID_VALUE            = 32'h4754_5202;
 
   // TIMING
   localparam real HCLK_PERIOD  = 4.0;
@@ -583,6 +583,7 @@ module grafton_trk_tb;
   int            records_invalid = 0;
   bit            records_exact_frequencies = 1'b0;   // loop gains zero: word B holds the START frequencies
   bit            records_case_mode = 1'b0;
+  bit            records_may_drop = 1'b0;       // a dropped record leaves a gap in its channel's dump counts
   bit            channel_switching [CHANNEL_SPAN];      // restarted: records of the old run may still come
   bit            channel_stopped [CHANNEL_SPAN];
   bit            stops_settled = 1'b0;          // no record of a stopped channel may come now
@@ -884,7 +885,7 @@ module grafton_trk_tb;
     if (a[55] !== plan[channel].system)
       fail($sformatf("record of channel %0d has system %b", channel, a[55]));
     expected_count = (channel_last_count[channel] + 1) % 65536;
-    if (count != expected_count)
+    if (count != expected_count && !(records_may_drop && count > expected_count))
       fail($sformatf("record of channel %0d has dump count %0d, expected %0d", channel, count, expected_count));
     channel_last_count[channel] = count;
     if (a[52] !== 1'(channel_starts[channel] % 2))
@@ -1548,6 +1549,7 @@ module grafton_trk_tb;
     random_offsets(offsets, 1'b0);
     align_lanes(offsets, epoch_time);
     expect_lane_progress(4'b1111, 8.0, "before the core reset");
+    check_hresetn_write_back();
 
     // Reset in mid-traffic: a read is waiting on the bridge when it arrives.
     fork
@@ -1598,6 +1600,7 @@ module grafton_trk_tb;
     ahb_expect(REG_WEIGHTS, 32'h0000_8080, 32'h0000_FFFF, "WEIGHTS after the core reset");
     ahb_expect(REG_FALLBACK, 32'h0000_4000, 32'h0000_FFFF, "FALLBACK after the core reset");
     ahb_expect(REG_BLOCK_COUNT, 32'h0, 32'hFFFF_FFFF, "BLOCK_COUNT after the core reset");
+    check_core_reset_write_back();
     check_epoch_reset();
     send_valid_commands("STARTs offered across the core reset");
     if (words_received % 2 != 0)
@@ -1872,7 +1875,7 @@ module grafton_trk_tb;
     align_lanes(offsets, epoch_time);
 
     // Identical lanes
-    ahb_write(REG_BLOCK_CYCLES, 32'h0);
+    ahb_write(REG_BLOCK_CYCLES, 32'hFFFF_FFFF);
     wait_blocks(real'(LANE_CHANNELS + 4));
     ahb_expect(REG_BLOCK_CYCLES, BLOCK_CYCLES, 32'h0000_03FF, "BLOCK_CYCLES without stalls");
     for (int c = 0; c < CHANNEL_SPAN; c++)
@@ -1969,13 +1972,12 @@ module grafton_trk_tb;
     for (int c = 0; c < CHANNEL_SPAN; c++)
       if (channel_exists(c) && !channel_stopped[c] && channel_records[c] == previous[c])
         fail($sformatf("no record of %s channel %0d after the STOPs", local_of(c) % 3 == 1 ? "restarted" : "running", c));
-    // Only a dump in flight when its channel's command landed may be discarded, and a write clears the count.
+    // Only a dump in flight when its channel's command landed may be discarded, and a write subtracts.
     ahb_read(REG_DISCARDED_DUMPS, data);
     note($sformatf("%0d dumps discarded around the STOPs and restarts", data));
     if (data > 32'(2 * existing_channels() / 3 + 4 * ENGINES + 4))
       fail($sformatf("DISCARDED_DUMPS %0d after the STOPs and restarts", data));
-    ahb_write(REG_DISCARDED_DUMPS, 32'h0);
-    expect_register_zero(REG_DISCARDED_DUMPS, "DISCARDED_DUMPS after a write");
+    check_counter_writes(REG_DISCARDED_DUMPS, "DISCARDED_DUMPS", 1'b0);
 
     // Lane 0 down: its partition writes zeros and marks every block invalid.
     compare_lanes = 4'b1110;
@@ -2095,7 +2097,7 @@ module grafton_trk_tb;
     // The read waits for twice the allowed delay, so that a longer block is still seen.
     wait (core_cycle >= launched + STOP_DELAY + BLOCK_CYCLES + 2 * PREFETCH_DELAY);
     ahb_read(REG_BLOCK_CYCLES, cycles);
-    ahb_write(REG_BLOCK_CYCLES, 32'h0);
+    ahb_write(REG_BLOCK_CYCLES, cycles);
     note($sformatf("START for channel %0d at offset %0d: BLOCK_CYCLES %0d", channel, offset, cycles[9:0]));
     if (cycles[9:0] > BLOCK_CYCLES + PREFETCH_DELAY)
       fail($sformatf("BLOCK_CYCLES %0d with a START for channel %0d meeting its prefetch, expected at most %0d",
@@ -2176,7 +2178,7 @@ module grafton_trk_tb;
       if (longint'(cycles) > block - 2)
         fail($sformatf("BLOCK_COUNT %0d before the dumps of partition %0d planned in block %0d", cycles, p, block));
       wait_block_count(block - 2, $sformatf("before the dumps of partition %0d", p));
-      ahb_write(REG_BLOCK_CYCLES, 32'h0);
+      ahb_write(REG_BLOCK_CYCLES, 32'hFFFF_FFFF);
       wait_block_count(block, $sformatf("before the dumps of partition %0d", p));
       ahb_expect(REG_BLOCK_CYCLES, BLOCK_CYCLES, 32'h0000_03FF, "BLOCK_CYCLES with no dumps");
       wait_block_count(block + 2, $sformatf("after the dumps of partition %0d", p));
@@ -2205,7 +2207,7 @@ module grafton_trk_tb;
     // STARTs that meet a prefetch. Engine 1 of partition 0 takes one START a block over a window of
     // landing times, and every other engine then takes two just before the offset that delayed its slot most.
     nav_in_gap_percent = 0;
-    ahb_write(REG_BLOCK_CYCLES, 32'h0);
+    ahb_write(REG_BLOCK_CYCLES, 32'hFFFF_FFFF);
     longest = 0;
     peak = 0;
     for (int offset = 0; offset < PREFETCH_WINDOW; offset++) begin
@@ -2235,7 +2237,7 @@ module grafton_trk_tb;
       end
 
     // Every channel of each partition
-    ahb_write(REG_BLOCK_CYCLES, 32'h0);
+    ahb_write(REG_BLOCK_CYCLES, 32'hFFFF_FFFF);
     for (int p = 0; p < 4; p++) begin
       for (int slot = 0; slot < SLOTS; slot++)
         for (int e = 0; e < ENGINES; e++)
@@ -2246,6 +2248,7 @@ module grafton_trk_tb;
     end
     ahb_read(REG_BLOCK_CYCLES, cycles);
     note($sformatf("every partition restarted whole: BLOCK_CYCLES %0d", cycles[9:0]));
+    check_block_cycles_write_back();
     stop_lanes();
     core_cycles(3000);
     wait_records_quiet(1500, 20000);
@@ -2417,8 +2420,9 @@ module grafton_trk_tb;
         fail($sformatf("channel %0d gave %0d records from one dump", c, channel_records[c]));
     if (words_received % 2 != 0)
       fail("a half record came out of the link");
-    ahb_write(REG_LOST_RECORDS, 32'h1);
-    expect_register_zero(REG_LOST_RECORDS, "LOST_RECORDS after a write");
+    check_counter_writes(REG_LOST_RECORDS, "LOST_RECORDS", 1'b1);
+    count_lost_records();
+    count_discarded_dumps();
 
     // Back-to-back command words that set the command error, then a clean burst of STOPs
     nav_in_gap_percent = 0;
@@ -2643,7 +2647,7 @@ module grafton_trk_tb;
     ahb_write(REG_LANE_ERROR, 32'h0000_0400);
     ahb_expect(REG_LANE_ERROR, 32'h0000_0000, 32'h0000_FFFF, "LANE_ERROR after clearing bit 10");
 
-    // Counters that a write clears, with the blocks stopped
+    // Counter writes, with the blocks stopped
     stop_lanes();
     core_cycles(1500);
     ahb_read(REG_BLOCK_CYCLES, data);
@@ -2652,10 +2656,9 @@ module grafton_trk_tb;
     ahb_read(REG_BLOCK_COUNT, data);
     if (data == 0)
       fail("BLOCK_COUNT still 0 after blocks ran");
-    ahb_write(REG_BLOCK_CYCLES, 32'h0);
-    ahb_expect(REG_BLOCK_CYCLES, 32'h0, 32'h0000_03FF, "BLOCK_CYCLES after a write");
-    ahb_write(REG_DISCARDED_DUMPS, 32'h0);
-    ahb_expect(REG_DISCARDED_DUMPS, 32'h0, 32'hFFFF_FFFF, "DISCARDED_DUMPS after a write");
+    check_block_cycles_writes();
+    check_counter_floor(REG_LOST_RECORDS, "LOST_RECORDS");
+    check_counter_floor(REG_DISCARDED_DUMPS, "DISCARDED_DUMPS");
   endtask
 
   // TEST: AHB RESET
@@ -2742,6 +2745,8 @@ module grafton_trk_tb;
     expect_register_zero(REG_LANE_ERROR, "LANE_ERROR");
   endtask
 
+  `include "grafton_trk_eco1_tasks.svh"
+
   // MAIN
 
   initial begin : main
diff --git a/tb/unit/trk_host_ahb_tb.sv b/tb/unit/trk_host_ahb_tb.sv
index b32e820..aa8535c 100644
--- a/tb/unit/trk_host_ahb_tb.sv
+++ b/tb/unit/trk_host_ahb_tb.sv
@@ -438,7 +438,7 @@ module trk_host_ahb_tb;
 
   // TESTS
   task automatic test_reset_values();
-    read_expect(ID, 32'h4754_5201);
+    read_expect(ID, 32'h4754_5202);
     read_expect(BRIDGE, 32'd1);
     read_expect(CTRL, 32'd0);
     read_expect(STATUS, {22'd0, 1'b0, alignment_open, lanes_up, lanes_joined});
@@ -497,7 +497,7 @@ module trk_host_ahb_tb;
 
     // read-only and unlisted addresses
     write_okay(ID, 32'h1234_5678);
-    read_expect(ID, 32'h4754_5201);
+    read_expect(ID, 32'h4754_5202);
     write_okay(16'h0008, 32'hFFFF_FFFF);
     read_expect(16'h0008, 32'd0);
     write_okay(16'h0138, 32'hFFFF_FFFF);
@@ -542,12 +542,12 @@ module trk_host_ahb_tb;
     add_transfer(16'h0010, 1'b0, '0);
     add_transfer(DLL_GAL, 1'b0, '0);
     run_burst();
-    expect_equal("burst ID", burst[0].read_data, 32'h4754_5201);
+    expect_equal("burst ID", burst[0].read_data, 32'h4754_5202);
     expect_equal("burst PLL_GAL", burst[1].read_data, 32'hA5A5_0001);
     expect_equal("burst BRIDGE", burst[3].read_data, 32'd1);
     expect_equal("burst DLL_GAL", burst[4].read_data, 32'h5A5A_0002);
     expect_equal("burst size error", {31'd0, burst[5].error}, 32'd1);
-    expect_equal("burst ID after error", burst[6].read_data, 32'h4754_5201);
+    expect_equal("burst ID after error", burst[6].read_data, 32'h4754_5202);
     expect_equal("burst unlisted", burst[7].read_data, 32'd0);
     expect_equal("burst DLL_GAL again", burst[8].read_data, 32'h5A5A_0002);
     foreach (burst[i]) begin
@@ -612,6 +612,10 @@ module trk_host_ahb_tb;
     repeat (5) core_pulse(5, '0);
     read_expect(DISCARDED_DUMPS, 32'd5);
     write_okay(DISCARDED_DUMPS, 32'd0);
+    read_expect(DISCARDED_DUMPS, 32'd5);
+    write_okay(DISCARDED_DUMPS, 32'd2);
+    read_expect(DISCARDED_DUMPS, 32'd3);
+    write_okay(DISCARDED_DUMPS, 32'hFFFF_FFFF);
     read_expect(DISCARDED_DUMPS, 32'd0);
     core_pulse(5, '0);
     read_expect(DISCARDED_DUMPS, 32'd1);
@@ -631,6 +635,10 @@ module trk_host_ahb_tb;
     read_expect(BLOCK_CYCLES, 32'd600);
     read_expect(BLOCK_COUNT, count + 2);
     write_okay(BLOCK_CYCLES, 32'd0);
+    read_expect(BLOCK_CYCLES, 32'd600);
+    write_okay(BLOCK_CYCLES, 32'd599);
+    read_expect(BLOCK_CYCLES, 32'd600);
+    write_okay(BLOCK_CYCLES, 32'd600);
     read_expect(BLOCK_CYCLES, 32'd0);
     core_pulse(7, 4'b1000);
     read_expect(BLOCK_CYCLES, 32'd700);
@@ -768,7 +776,7 @@ module trk_host_ahb_tb;
     expect_equal("read in core reset", {31'd0, error}, 32'd1);
     ahb_write(CODE_COMMAND, 32'd1, error);
     expect_equal("code write in core reset", {31'd0, error}, 32'd1);
-    read_expect(ID, 32'h4754_5201);
+    read_expect(ID, 32'h4754_5202);
     read_expect(BRIDGE, 32'd0);
     expect_equal("nav_in_ready in core reset", {31'd0, nav_in_ready}, 32'd0);
 
diff --git a/tb/unit/trk_host_link_tb.sv b/tb/unit/trk_host_link_tb.sv
index 34c6f48..1e820d4 100644
--- a/tb/unit/trk_host_link_tb.sv
+++ b/tb/unit/trk_host_link_tb.sv
@@ -423,6 +423,9 @@ module trk_host_link_tb;
     drain();
     check_lost_records();
     ahb_write(LOST_RECORDS, 32'd5, error);
+    records_lost = records_lost > 5 ? records_lost - 5 : 0;
+    check_lost_records();
+    ahb_write(LOST_RECORDS, 32'hFFFF_FFFF, error);
     records_lost = 0;
     check_lost_records();
 
