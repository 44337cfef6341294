Grafton-TRK interface
=====================

Grafton-TRK is seen from outside through four lane inputs, an AHB-Lite slave, a
64-bit processor link in each direction, three resets and the scan pins. This
note gives every port, register and message format that a testbench needs, and
the outcome wherever two requests can meet on one address or resource. Times are
in core cycles (941 ps) unless a unit is given.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``lane_clk0`` .. ``lane_clk3``
     - in
     - 1
     - 
     - recovered PHY clock of lane k, 81.84 MHz
   * - ``lane_rst_n0`` .. ``lane_rst_n3``
     - in
     - 1
     - async
     - lane reset, active low, synchronized inside
   * - ``lane_data0`` .. ``lane_data3``
     - in
     - 16
     - ``lane_clk<k>``
     - sample, I in [15:8] and Q in [7:0], two's complement
   * - ``lane_epoch0`` .. ``lane_epoch3``
     - in
     - 1
     - ``lane_clk<k>``
     - the sample on ``lane_data<k>`` is the first of a millisecond
   * - ``hclk``
     - in
     - 1
     - 
     - AHB clock, 250 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB-Lite's reset, active low, taken without a synchronizer: it may fall at any time and must rise in step with ``hclk``. The slave is in reset at every ``hclk`` edge at which it is low, and takes no address phase sampled there. ``ahb_hreadyout`` is high from the first such edge until the reset ends. It takes an address phase sampled at the first edge after the rise
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hready``
     - in
     - 
     - ``hclk``
     - AHB-Lite address phase
   * - ``ahb_haddr``
     - in
     - 16
     - ``hclk``
     - byte address inside the block
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - transfer done, error response
   * - ``nav_in_valid``, ``nav_in_data[63:0]``
     - in
     - 65
     - ``core_clk``
     - command words from the navigation processor
   * - ``nav_in_ready``
     - out
     - 1
     - ``core_clk``
     - a register output
   * - ``nav_out_valid``, ``nav_out_data[63:0]``
     - out
     - 65
     - ``core_clk``
     - measurement record words
   * - ``nav_out_ready``
     - in
     - 1
     - ``core_clk``
     - feeds registers only
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - 
     - test mode, shift enable; 0 in functional use
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - in, out
     - 19
     - ``core_clk`` in shift
     - chains 0 to 15 run through the partitions (4k to 4k+3 in ``u_lane<k>``, the last of each being the lane chain), 16 and 17 are the top's core chains, 18 its ``hclk`` chain

Both link directions follow valid/ready rules: a word moves in a cycle in which
valid and ready are both high, and valid does not fall, nor the data change,
before that. ``nav_in_ready`` and ``nav_out_valid`` are low while the core is in
reset and in the first cycle after it.

Partition ports
---------------

Every ``trk_lane`` port to the top is driven by a register or goes straight into
one. The top registers each bus once beside the partition and once beside the
unit that uses it, except ``dsk_pop``, ``dsk_take`` and the ``dsk_`` status,
which cross in one cycle (see the specification, latency budget). The channel
ports carry the local channel number of L bits, 5 at 3 and 4 engines and 6 at
5 (see the specification, sizes and memories).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock, core reset already synchronized by the top (active low)
   * - ``lane_clk``, ``lane_rst_n``, ``lane_data[15:0]``, ``lane_epoch``
     - in
     - 
     - as at the top, for this lane
   * - ``scan_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 
     - 
     - chain 3 is the lane chain
   * - ``dsk_ready``
     - out
     - 1
     - the FIFO head holds a word that no pop in flight has taken
   * - ``dsk_epoch``
     - out
     - 1
     - epoch flag of that head word
   * - ``dsk_level[5:0]``
     - out
     - 6
     - FIFO fill level, 0 to 32, pops in flight deducted
   * - ``dsk_up``
     - out
     - 1
     - the lane is out of reset on both sides of the FIFO
   * - ``dsk_pop``
     - in
     - 1
     - common pop: write one sample into the sample buffer and advance the sample position
   * - ``dsk_take``
     - in
     - 1
     - remove the FIFO head
   * - ``dsk_join``
     - in
     - 1
     - the lane is joined: a pop writes the head word, otherwise zero and marks the block invalid
   * - ``dump_valid``, ``dump_beat[1:0]``, ``dump_data[95:0]``
     - out
     - 
     - one dump beat (below)
   * - ``dump_channel[L-1:0]``, ``dump_run``, ``dump_invalid``, ``dump_system``
     - out
     - 
     - dump tag, the same on all three beats
   * - ``dump_credit``
     - in
     - 1
     - returns one dump credit
   * - ``upd_valid``, ``upd_kind[1:0]``, ``upd_channel[L-1:0]``, ``upd_word[2:0]``, ``upd_run``, ``upd_data[63:0]``
     - in
     - 
     - context write from the top
   * - ``code_req_valid``, ``code_req_channel[L-1:0]``, ``code_req_block[7:0]``, ``code_req_system``, ``code_req_prn[5:0]``, ``code_req_run``
     - out
     - 
     - request for one 16-chip fill block
   * - ``code_fill_valid``, ``code_fill_channel[L-1:0]``, ``code_fill_half``, ``code_fill_run``, ``code_fill_data[15:0]``, ``code_fill_pilot[15:0]``
     - in
     - 
     - the requested chips
   * - ``sts_epoch``
     - out
     - 1
     - pulse: the epoch sample of this lane was written into the sample buffer
   * - ``sts_block_done``, ``sts_block_cycles[9:0]``
     - out
     - 
     - pulse at the end of each block's engine run, with the cycles it took, or 1023 for a run of 1023 cycles or more
   * - ``sts_overrun``
     - out
     - 1
     - pulse: a block was overwritten before the engines had read it

Deskew status and pops
~~~~~~~~~~~~~~~~~~~~~~

``dsk_ready`` is high for at most one cycle in two: it may be high only in every
second cycle counted from the end of the core reset, the same cycles in every
partition, because the top may have popped in the cycle after and because the
partitions must offer their words in the same cycles to be popped together. ``dsk_take`` and
``dsk_pop`` are only asserted in a cycle after one in which ``dsk_ready`` was high
(for ``dsk_pop``, that of the joined lanes: a common pop reaches every
partition, joined or not). A ``dsk_take`` without ``dsk_ready`` is ignored. A
``dsk_pop`` always writes: the head word if ``dsk_join`` and ``dsk_take`` are
both high, else zero. While ``dsk_up`` is low the partition ignores
``dsk_take`` and keeps ``dsk_ready`` low.

Dump beats
~~~~~~~~~~

A dump is three beats on consecutive cycles, ``dump_beat`` 0, 1, 2. Beat b
carries accumulators 4b to 4b+3, accumulator 4b in bits [23:0]:

========  ==========================================
beat      accumulators (bits 95:72, 71:48, 47:24, 23:0)
========  ==========================================
0         PdQ, PdI, EdQ, EdI
1         EpQ, EpI, LdQ, LdI
2         LpQ, LpI, PpQ, PpI
========  ==========================================

E, P and L are early, prompt and late, d and p data and pilot. A partition starts
with one credit after reset, spends it on the first beat of a dump and may send
the next dump only after a ``dump_credit`` pulse. The top returns the credit when
the dump has left its buffer for the loop engine.

Context writes
~~~~~~~~~~~~~~

``upd_kind`` selects the write:

============  =======================================================================
kind          effect
============  =======================================================================
0 frequency   ``upd_data`` into context word 1, dropped if ``upd_run`` differs from the channel's run flag
1 context     ``upd_data`` into context word ``upd_word``
2 control     enable flag from ``upd_data[0]``, run flag from ``upd_run``
============  =======================================================================

A fill writes the 16 chips into half ``code_fill_half`` of the window word,
``code_fill_data`` into bits [16h+15:16h] and ``code_fill_pilot`` into bits
[16h+47:16h+32], and is dropped if ``code_fill_run`` differs from the channel's
run flag. The top never asserts ``upd_valid`` and ``code_fill_valid`` to one
partition in the same cycle, so the partition has one write per cycle to place.

A start is eight context writes, words 0 to 7 in that order on consecutive
cycles, followed by one control write with enable set and the new run flag. It
clears the twelve accumulators and the context's invalid bit. A stop is one
control write with enable clear.

Processor link
--------------

Commands
~~~~~~~~

Bits [63:60] of a command word hold the opcode. Channel c is local channel
c mod 32 of partition c / 32, in engine (c mod 32) / 8, slot c mod 8. Only local
channels below 8 x ``ENGINES`` exist (0 to 23 at the chosen 3 engines), so the 96
channels are 0 to 23, 32 to 55, 64 to 87 and 96 to 119. The numbering at 4 and
5 engines is given in the specification (sizes and memories). At 5 engines a
channel number takes 8 bits. The channel field [59:53] then holds its bits 6 to
0, and bit [24] of the first word holds bit 7. Below 5 engines bit 24 is
ignored.

======  ========  ===========================================================================
code    words     fields
======  ========  ===========================================================================
1       3         START. Word 0: channel [59:53], system [52] (0 GPS, 1 Galileo), PRN index
                  [51:46], half spacing [45:38], BOC [37], prompt chip [36:25].
                  Word 1: code frequency [63:32], carrier frequency [31:0].
                  Word 2: code phase [63:32], carrier phase [31:0].
2       1         STOP. Channel [59:53].
3       1         SECONDARY. Channel [59:53], E1-C secondary index [52:48], 0 to 24.
other   1         ignored, sets ``STATUS.command_error``
======  ========  ===========================================================================

Unused bits are ignored. The two continuation words of a START are taken as they
come, whatever their bits [63:60] hold. The PRN index must be below 32 for GPS
and below 16 for Galileo. A START, STOP or SECONDARY for a channel that does
not exist, and a SECONDARY for a GPS channel or with an index over 24, are
ignored and set ``STATUS.command_error``. A SECONDARY for a stopped channel is
ignored, and it sets ``STATUS.command_error`` by the same rule, the channel
counting as GPS if its last START since the core reset was for GPS or there
was none.

The command unit takes a word in the cycle after it moves on ``nav_in``. With
the unit free and the code memories and the partition's context port otherwise
idle, counting from the cycle in which a command's last word moves on
``nav_in``:

* a START's context writes land in its partition 12 to 19 cycles later, word 0
  first, and its enable and run flags with word 7;
* a STOP's control write lands 7 cycles later;
* the loop engine writes the channel's loop state 38 to 44 cycles later,
  because it takes a command at the start of one of its 5-cycle frames and
  writes the state six frames on.

Refill requests in the code fetch go ahead of a START's two window reads, and
updates and fills waiting for the partition go ahead of its writes, each by a
cycle. A dump of the same channel in the loop engine delays the loop-state
write until it has left, by at most six frames (30 cycles). The command unit
takes the next command's first word 3 cycles after the loop-state write, and
not before the context writes have left, so it takes at most one command every
42 cycles.

Measurement records
~~~~~~~~~~~~~~~~~~~

Each dump that the loop engine accepts gives one record of two words, word A
then word B, always adjacent on ``nav_out``.

====  ========  =================================================================
word  bits      field
====  ========  =================================================================
A     [63:56]   channel
A     [55]      system
A     [54]      invalid: the integration held samples of a lane that was not joined
A     [53]      fallback: the carrier error is the pilot discriminator alone
A     [52]      run flag
A     [51]      secondary index valid
A     [50:48]   0
A     [47:32]   dump count of the channel since its start, low 16 bits, first dump 1
A     [31:16]   carrier error, signed, 2^16 per cycle of phase
A     [15:0]    code error, signed, same unit
B     [63:32]   carrier frequency word sent to the channel
B     [31:0]    code frequency word sent to the channel
====  ========  =================================================================

For an invalid dump both errors are 0 and word B holds the last frequencies.
Records of different channels come in the order the loop engine takes their
dumps, which is free between partitions and between engines.

AHB-Lite registers
------------------

Only 32-bit accesses (``ahb_hsize`` = 2) at word addresses are accepted; any
other size ends with the ERROR response. Registers at 0x0100 and above live in
the core domain and are reached through the register bridge. With the bus
otherwise idle, a read or write there takes 5 or 6 ``hclk`` cycles from the
edge that samples its address phase to the edge that ends its data phase
(about 21 to 26 core cycles), as the request and the acknowledge each cross
two synchronizer stages. A code command takes longer (below). Addresses that
are not listed read as zero and ignore writes, with an OKAY response, except
that those from 0x0100 up end with ERROR while the core is not ready (Meetings
on one resource).

=======  ======================  ====  =============  ========================================================
address  name                    acc   reset          fields
=======  ======================  ====  =============  ========================================================
0x0000   ``ID``                  R     0x4754_5202    constant (Event counters)
0x0004   ``BRIDGE``              R     0              [0] core ready, as seen in ``hclk``
0x0100   ``CTRL``                RW    0              [0] loop open: records are written but no frequency update is sent
0x0104   ``STATUS``              R     0              [3:0] lanes joined, [7:4] lanes up, [8] alignment open, [9] command error (sticky, write 1 to 0x0104 bit 9 clears)
0x0108   ``LANE_ERROR``          RW1C  0              [3:0] misplaced epoch, [7:4] overflow (FIFO full, or gave up waiting for the common epoch), [11:8] dropped for a missing word, [15:12] block overrun, per lane
0x010C   ``FALLBACK``            RW    0x0000_4000    [15:0] pilot fallback threshold, 2^16 per cycle
0x0110   ``WEIGHTS``             RW    0x0000_8080    [7:0] gamma, [15:8] kappa, in 1/256
0x0114   ``PLL_GPS``             RW    0              [15:0] proportional gain, [31:16] integral gain
0x0118   ``PLL_GAL``             RW    0              as ``PLL_GPS``
0x011C   ``DLL_GPS``             RW    0              as ``PLL_GPS``
0x0120   ``DLL_GAL``             RW    0              as ``PLL_GPS``
0x0124   ``LOST_RECORDS``        R     0              records dropped on a full queue, less the values written (event counters, below)
0x0128   ``DISCARDED_DUMPS``     R     0              dumps of a stopped or restarted channel, less the values written
0x012C   ``BLOCK_CYCLES``        R     0              [9:0] longest engine run of a block, any partition, since the last write that cleared it; a run of 1023 cycles or more reads 1023
0x0130   ``BLOCK_COUNT``         R     0              blocks run by partition 0
0x0134   ``CYCLE_COUNT``         R     0              free-running core cycle count, low 32 bits
0x0140   ``EPOCH_TIME0``..3      R     0              ``CYCLE_COUNT`` at the last epoch sample write of lane k (0x0140 + 4k)
0x0200   ``CODE_SELECT``         RW    0              [1:0] memory (0 GPS, 1 E1-B, 2 E1-C), [15:8] word address
0x0204   ``CODE_COMMAND``        W     
                                                      [0] write the staging word to the selected word, [1] read it into the staging word; bit 0 wins if both are set, a command with memory 3 selected does nothing, reads 0
0x0220   ``CODE_DATA0``..7       RW    0              staging word, bits [32i+31:32i] at 0x0220 + 4i; GPS uses 0 to 3, and a GPS read clears words 4 to 7
=======  ======================  ====  =============  ========================================================

``EPOCH_TIME<k>`` is taken in the cycle in which the sample buffer write of the
epoch sample happens, so joined lanes show equal values. A code command waits
for a cycle in which the code memories are free of refills, which takes at most
a few cycles; the response is given after the access.

Event counters
~~~~~~~~~~~~~~

Software reads an event counter and writes the value it read back to the same
address. That write removes only what was read, so events that arrive between
the read and the write-back stay in the count:

* A write of V to ``LOST_RECORDS`` or ``DISCARDED_DUMPS`` subtracts V, down to
  zero. A write of 0xFFFF_FFFF clears the counter.
* A write of V to ``BLOCK_CYCLES`` clears it unless it holds more than V, with
  V taken as the whole 32-bit write value. A longer run recorded after the
  read is kept.

``ID`` reads 0x4754_5202 for this rule. The earlier rule cleared all three
counters on any write, and its ``ID`` reads 0x4754_5201. Note that a write of 0
leaves a counter as it is. The integration notes (Event counters in the
driver) show how a driver tells the two rules apart.

Code loading
~~~~~~~~~~~~

The code memories hold unknown values after power-up, and no reset clears
them. A START reads the two fill blocks of its window from the memories while
it is carried out, and every later fill reads them as they are at that moment.
The codes of a channel must therefore be written, and each ``CODE_COMMAND``
write completed, before its START is sent on ``nav_in``.

A START on codes that were never written is carried out like any other. The
channel dumps at the times its START gives, and the channel, system, invalid,
run, secondary-valid and count fields of its records and word B are defined.
The chips in its window are not, so its carrier and code errors and, for
Galileo, the fallback flag are undefined. With the loop closed its frequency
updates are then undefined too, and so are its code phase and dump times from
the first update on. No other channel is affected. Codes written after the
START reach the window only through the fills that follow, one 16-chip half at
a time.

Meetings on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a frequency update and the engine's write-back of the same channel
     - the update is kept: the write-back never writes word 1; the engine uses the new frequency from the first block whose context read follows the update, the block after the dump's block or the one after it
   * - a fill and the engine's write-back
     - the fill is kept: the write-back never writes word 7
   * - a context write and the engine's read of the same word in one cycle
     - the write goes ahead and the read is repeated in the next cycle, so it returns the new word
   * - a context write and the write-back in one cycle on one engine's memory
     - the context write goes ahead, the write-back word waits one cycle
   * - a START or STOP for a channel whose context has been prefetched but whose slot has not started
     - the command's writes land at once and the prefetch is read again, so the slot runs the new context. A read takes 11 cycles (one to see the write, one to begin, one for each of the 8 words and one for the last word's data) and runs to its end, and it is followed by one more if a context or control write for the channel landed during it. The 9 writes of a START fit within two reads, so its slot starts at most 22 cycles late
   * - a START or STOP for a channel whose slot is running or being written back
     - the command's writes land at once; that slot's write-back is dropped and it makes no dump after the command lands; such a dump is not counted in ``DISCARDED_DUMPS``
   * - a dump, update or fill that carries a run flag other than the channel's current one
     - dropped (the dump counts in ``DISCARDED_DUMPS``)
   * - a STOP or START for a channel whose dump has left its engine but has not yet been taken by the loop engine
     - the dump is discarded and counts in ``DISCARDED_DUMPS``
   * - dumps from every engine of every partition in one slot
     - each engine holds one dump; the loop engine takes a dump every 5 cycles; an engine that reaches its next code epoch while its dump is still held stalls its partition's engines until the dump leaves. The slot of a disabled channel reaches no epoch, so it never stalls them. The partition sends its held dumps in turn over the engines, from the engine after the one that it sent last. The loop engine takes dumps at the start of fixed 5-cycle frames. Where every engine of a slot has its epoch on one sample, the same dumps against an otherwise idle loop engine therefore stall a partition for the same number of cycles, give or take the 4 cycles of the frame's phase; otherwise the stall also depends on the engine that the partition sent last. In a block in which every channel dumps, without commands, the engine run is at most 537 + 210 x ``ENGINES`` cycles: 1167 at 3 engines, 1377 at 4 and 1587 at 5, whatever the epoch samples, engine by engine, and whichever engine each partition sent last. Each of the 7 later slots adds at most 30 x ``ENGINES`` - 1 cycles of stall: a held dump leaves at most 30 x ``ENGINES`` + 4 cycles after its epoch, because it waits for at most one dump of each other engine and each of them is sent at most 30 cycles after the one before, and the engine's next epoch comes at least 5 cycles after its last. The longest runs found, with epoch samples chosen engine by engine, are 799 cycles at 3 engines, 972 at 4 and 1112 at 5, at the worst of the frame's phases (runs/dump-burst.rst, which also derives the bound). A regular case puts slot 0 on sample 63 and, in slot k, engine (1 - k) mod ``ENGINES`` on sample 0 and the other engines on sample 63, in every partition, so that in every slot the engine that meets its next epoch first is the one that its partition serves last; from a reset it runs 695 to 699 cycles at 3 engines, 835 to 839 at 4 and 975 to 979 at 5. At 4 engines such a block always stalls, because its 128 dumps need 640 cycles of the loop engine and a partition gets one dump taken every 20 cycles while all four have one. At 5 engines the 160 dumps need 800 cycles of the loop engine. The testbench's burst case runs 757 cycles at 5 engines (seed 4). At 4 and 5 engines such a run can exceed a block without commands; at 3 engines the longest run found fits the block, but the bound does not rule out a longer one. ``BLOCK_CYCLES`` reads 1023 for a run of 1023 cycles or more. Each command that the loop engine takes meanwhile holds the dumps back by another frame. The ring of four blocks absorbs that: the next block waits in the ring, the engines catch up by 287 cycles a block, and the lane overruns the burst block's place in the ring only if its run lasts about 2,500 cycles, three blocks and one sample
   * - refill requests from all partitions in one cycle
     - the top holds four requests per partition and serves them in turn, one a cycle
   * - a code command from AHB and a refill on the code memories
     - the refill goes first; the command takes the next free cycle
   * - a measurement record with fewer than two free queue words (link stalled)
     - the whole record is dropped and ``LOST_RECORDS`` counts it; the loop engine never waits for the queue. A stalled link holds 65 records: 64 in the queue and one in the output stage
   * - a write to ``LOST_RECORDS`` or ``DISCARDED_DUMPS`` and an event of that counter in the same cycle
     - the write subtracts first, down to zero, and the event is then counted. Writing back the value read therefore removes exactly the events that were read
   * - a write to ``BLOCK_CYCLES`` and the end of an engine run in the same cycle
     - the write is applied first, and the run is then taken against what is left
   * - a ``BLOCK_CYCLES`` run that ends between the read and its write-back
     - a run not longer than the value written is cleared with it and is not reported again, since that value already bounds it. A longer run is kept and read at the next poll
   * - an AHB access to any address from 0x0100 up, listed or not, while the core is not ready (in reset, or ``BRIDGE[0]`` not yet set again after it)
     - two-cycle ERROR response, also in the first cycle after ``hresetn`` rises and for an access already waiting on the bridge when the core reset arrives
   * - a START for a channel that is running
     - a restart: the old context is replaced as a unit and the channel gets a new run flag, so its old dumps, updates and fills are dropped
   * - a write to ``PLL_GPS``, ``PLL_GAL``, ``DLL_GPS``, ``DLL_GAL``, ``WEIGHTS``, ``FALLBACK`` or ``CTRL`` while the loop engine works on a dump
     - the loop engine takes each register that a dump uses once for that dump, in one cycle, and holds it for the dump's whole computation, so the dump gets the result of one order: the old value or the new one for every field of the register (both gains, gamma and kappa, the threshold, ``loop_open``)

Resets
------

Each clock domain has its own reset. ``core_rst_n`` and ``lane_rst_n<k>`` are
synchronized to their clocks by two flip-flops, and ``hresetn`` is taken as
AHB-Lite's reset, synchronous to ``hclk`` (Top-level ports). All functional
registers use synchronous reset. Memories keep their contents through every
reset; the per-channel enable and run flags are registers and are cleared.

.. list-table::
   :header-rows: 1

   * - reset
     - effect, also in mid-traffic
   * - ``core_rst_n``
     - ``core_rst_n`` passes two synchronizer stages and a distribution register, so the core is in reset from the fourth ``core_clk`` edge that follows the fall, where ``nav_in_ready`` and ``nav_out_valid`` fall, and runs again from the fourth edge that follows the rise, each counted from the first edge that samples the new level. Every channel stops (enable flags cleared), dumps, updates, fills and records in flight are lost, the measurement queue is emptied, the deskew controller forgets the alignment, and all lane FIFOs are emptied on their core side. ``nav_in_ready`` and ``nav_out_valid`` stay low. AHB accesses to core-side registers end with ERROR until the synchronized core-ready bit is set again; the AHB bus state is kept. Code memories keep their contents. After the reset the channels must be started again. The event counters restart from 0, so a write-back of a value read before the reset reduces the fresh count by up to the value written (for ``BLOCK_CYCLES``, clears a new run not longer than it). Software reads a counter again after the reset before it writes one back.
   * - ``lane_rst_n<k>``
     - lane k's FIFO is emptied on both sides and ``dsk_up`` falls; the deskew controller takes the lane out of the joined set without an error flag. The other lanes run on. When the reset ends the lane drops words until its epoch word and joins at the next common epoch. The lane side writes its first word at the fourth ``lane_clk`` edge after the release (the fifth if its synchronizer takes the release an edge late), so the words that the PHY launches at the first two or three edges after the release are dropped. An epoch word among them is missed, and the lane then joins a millisecond later. Blocks written while the lane is not joined are marked invalid. If the lane was the last joined one, the pops stop until the lanes join again, the block then open is marked invalid in every partition, and the channels must be started again (specification, Deskew and alignment).
   * - ``hresetn``
     - the AHB slave and the hclk side of the bridge return to idle at the first ``hclk`` edge at which ``hresetn`` is low; an address phase sampled with ``hresetn`` low is no transfer and nothing of it is kept. A core-side access in flight completes on the core side but its response is discarded. Core registers keep their values. A write-back to an event counter that is in flight at the reset may or may not land, and software cannot tell which, so the count it reads next can be off by up to the value written. Software reads the counter again after the reset before it writes one back.
