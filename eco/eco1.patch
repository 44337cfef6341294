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
