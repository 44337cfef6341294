Grafton-TRK specification
=========================

Grafton-TRK is the tracking channel bank of a four-antenna GPS L1 C/A and
Galileo E1 heading receiver. It tracks 96 channels, 24 on each antenna, with a
1.0625 GHz core clock on ASAP7. It is built as two levels: the partition
``trk_lane``, hardened once and placed four times (``u_lane0`` to ``u_lane3``,
one per antenna), and the top ``grafton_trk``, which holds the partitions, the
loop engine, the code memories, the measurement queue and the register and
processor interfaces. Ports, registers and message formats are in
doc/interface.rst; this note gives the function, the numbers behind the sizes,
the floorplan and the clocking.

Sizes and memories
------------------

``trk_pkg::ENGINES`` sets the number of channel engines per partition (legal 3
to 5, planned 4). Each engine serves eight channels. The first synthesis of the
partition gave 32,972 cells at 4 engines and 25,965 at 3 (runs/synth-engines.rst),
against a plan of 24,000, so ``ENGINES`` is 3: a partition serves 24 channels and
the bank 96. The layout is built at 3 alone. The RTL also elaborates and
synthesizes at 4 and 5 engines, with the channel numbering and the loop-state
memories below.

A channel number is the partition number above the local channel number. The
local number has L bits, the fewest that hold 8 x ``ENGINES`` channels, so the
stride per partition is 2^L and channel c is local channel c mod 2^L of
partition c / 2^L. Local channel l is slot l mod 8 of engine l / 8, and only
local channels below 8 x ``ENGINES`` exist. The channel fields of the records
and of the loop engine are 8 bits wide at every engine count.

.. list-table::
   :header-rows: 1

   * - ``ENGINES``
     - channels
     - L, stride
     - channel numbers
     - loop-state memories
     - macros (partition, top, all)
   * - 3 (built)
     - 96
     - 5, 32
     - 0 to 23, 32 to 55, 64 to 87, 96 to 119
     - 1
     - 4, 5, 21
   * - 4
     - 128
     - 5, 32
     - 0 to 127
     - 1
     - 5, 5, 25
   * - 5
     - 160
     - 6, 64
     - 0 to 39, 64 to 103, 128 to 167, 192 to 231
     - 2
     - 6, 6, 30

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - organisation
   * - sample buffer
     - ``fakeregfile_64x64``
     - 1 a partition
     - 4 samples of 16 bits a word, 16 words a block, a ring of 4 blocks; each sample written alone through the bit mask
   * - context memory
     - ``fakeregfile_64x64``
     - 1 an engine
     - 8 words of 64 bits a channel, channel s at words 8s to 8s+7
   * - loop state
     - ``fakeram_256x128``
     - 1, 2 at 5 engines
     - 2 words a channel, channel c at words 2c and 2c+1, word w at row w mod 256 of memory w / 256
   * - GPS codes
     - ``fakeram_256x128``
     - 1
     - 8 words a PRN index, chip n of PRN index p at bit n mod 128 of word 8p + n/128
   * - E1-B codes
     - ``fakeram7_256x256``
     - 1
     - 16 words a satellite index, chip n of index p at bit n mod 256 of word 16p + n/256
   * - E1-C codes
     - ``fakeram7_256x256``
     - 1
     - same addressing as E1-B, so one address reads both
   * - measurement queue
     - ``fakeregfile_128x64``
     - 1
     - 128 words, records of two words

Because the loop state is addressed by channel number, its words span twice
the channel number range. At 3 engines words 0 to 239 are in use and at 4 all
256. At 5 engines the range is 512 words, and a second ``fakeram_256x128``
holds partitions 2 and 3 (channels 128 and up). The code memories are written
over AHB after power-up and no reset clears them.

The 64x64 and 128x64 register files have one read and one write port, each with
its own clock pin, both on ``core_clk``. Read data appear after the clock edge
that samples the read enable and address. The 256-word memories have a single
port. Every macro is reached through a wrapper module (``trk_mem_*``), so a
macro can change without touching the units.

Clocks and schedule
-------------------

``core_clk`` runs at 941 ps. A lane sends one sample every 12.218 ns, which is
12.98 core cycles, so a block of 64 samples lasts 830.9 core cycles.

The engines of a partition run in lockstep through eight slots of 68 cycles per
block, 544 cycles in all, whatever ``ENGINES`` is, and then stop with their clock gated until the next
block is complete. In slot s each engine runs its channel s over the 64 samples
of the block, one sample per cycle. The 4 cycles left in a slot cover the fill
and drain of the 4-stage engine pipeline. The spare 287 cycles of a block, and
beyond them the ring of four blocks, absorb the stalls of a dump burst (below).

Context of a channel
--------------------

Each channel has 8 words of 64 bits in its engine's context memory.

====  ===========  ================================================================
word  bits         field
====  ===========  ================================================================
0     [31:0]       carrier phase, 2^32 per carrier cycle
0     [63:32]      code phase, fraction of a chip, 2^32 per chip
1     [31:0]       carrier frequency, added to the carrier phase every sample
1     [63:32]      code frequency, added to the code phase every sample
2     [11:0]       prompt chip number, 0 to 1022 (GPS) or 0 to 4091 (Galileo)
2     [12]         system, 0 GPS, 1 Galileo
2     [13]         BOC(1,1) replicas
2     [14]         invalid: the running integration holds samples of an unjoined lane
2     [20:15]      PRN index
2     [28:21]      half early-late spacing h, 1/256 chip
2     [29]         the code NCO has stepped since the START
2     [30]         the last code step carried into the chip number
2     [63:32]      accumulator bits [31:0]
3..6  [63:0]       accumulator bits [287:32], word 3 holding [95:32]
7     [31:0]       data chip window, chip n at bit n mod 32
7     [63:32]      pilot chip window, chip n at bit 32 + n mod 32
====  ===========  ================================================================

The 288 accumulator bits hold the twelve 24-bit accumulators in the order EdI,
EdQ, PdI, PdQ, LdI, LdQ, EpI, EpQ, PpI, PpQ, LpI, LpQ, accumulator i at bits
[24i+23:24i]. A START writes bits [31:29] of word 2 as 0, and bit 31 stays 0.
That uses 485 of the 512 bits.

The enable flag, the run flag and a restart flag of each channel are registers
in the partition, cleared by the core reset; they are not in the context. A
disabled channel is skipped: its slot runs nothing, writes nothing back and
reads nothing.

Per sample
----------

One channel's step for a sample x = I + jQ (8-bit signed parts) is, in this
order:

1. Carrier wipeoff. With p = carrier phase [31:26], c = COS[p] and s = SIN[p]:
   mixed I = I*c + Q*s, mixed Q = Q*c - I*s, as 14-bit signed values.
   COS[p] = T[p] for p in 0..16, -T[32-p] for 16..32, -T[p-32] for 32..48,
   T[64-p] for 48..63, and SIN[p] = COS[(p - 16) mod 64], with
   T = 15, 15, 15, 14, 14, 13, 12, 12, 11, 10, 8, 7, 6, 4, 3, 1, 0
   (15 cos(2 pi p/64), rounded).
2. Replicas. Let k be the prompt chip number, f the code phase, L the code
   length (1023 or 4092) and d = h * 2^24. The prompt replica uses (k, f). The
   early replica uses f + d, with k + 1 (mod L) if that sum carries past 2^32.
   The late replica uses f - d, with k - 1 (mod L) if it borrows. A replica's
   chip bit for code c at chip number m is window bit c[m mod 32]. With BOC set,
   the replica bit is the chip bit XOR bit 31 of that replica's phase (the
   BOC(1,1) subcarrier sgn(sin), the reference document, Galileo L1 civil
   receiver tracking loops' architecture, section II). A replica bit of 0
   stands for +1.
3. Epoch. The sample is the code epoch if k = 0 and the code step that led to
   it carried, that is wrapped the chip number. For sample 0 of a block that
   step is the last one of the channel's block before, with that block's code
   frequency, so an update between the two blocks does not change the test. A
   start has no step before its first sample, which counts as carried if
   f < code frequency. At the epoch the twelve accumulators are copied to the
   dump and then cleared, before this sample is added, so the sample opens the
   new integration. A start with chip 0 and a phase below the code frequency
   therefore dumps at its first sample, an integration of no samples.
4. Accumulate. Each accumulator adds its mixed value (I for I accumulators, Q
   for Q), negated when its replica bit is 1, modulo 2^24.
5. Step. Carrier phase += carrier frequency, code phase += code frequency (both
   mod 2^32); a carry of the code phase moves k to k + 1 mod L.

Each accumulate is a one-cycle loop (a 24-bit add with sign select). The 24-bit
accumulators wrap; at the samples' full scale a 4 ms integration can wrap, so
the PHY's gain must keep the input at a few bits of noise, as usual for such a
front end.

Code window and refills
-----------------------

Each code's 32-chip window is a ring of two 16-chip halves, chip n at position n
mod 32, so half (n / 16) mod 2. Fill block b holds chips 16b to 16b+15 (64
blocks for GPS, the last with 15 chips; 256 for Galileo, the last with 12), and
lands in half b mod 2. Because 1008 and 4080 are odd multiples of 16 and the
codes restart at block 0, the ring stays consistent across the code wrap.

At the end of a slot the engine compares the block of the late chip at the
slot's first sample, b0, with its block after the last step, b1. If they differ
it requests fill block (b1 + 1) mod 64 or 256. The late replica leaves a half
less than once per block (0.8 chips), and the request leaves 15 chips, about 18
blocks, for the fill to arrive.

The window follows code frequencies of up to 10 chips a block (a code
frequency word of 0x2800_0000) at any spacing, and higher code frequencies are
not allowed. The request goes out at the end of the channel's slot, so
throughout the block in which the late replica enters fill block b1 the window
holds blocks b1 - 1 and b1 alone. The early replica, up to 510/256 chips ahead
of the late one, must not leave b1 before that block ends. With the late
replica just short of b1 at the first sample and a code frequency of F chips a
block, that needs 510/256 + 63F/64 to stay below the length of b1. The
shortest fill block has 12 chips (the last of a Galileo code, 15 for GPS), so
F < 10.2. The fill lands a few tens of cycles after the request, and the
channel's context is read next at least six slots later.

A START loads the window with fill blocks b and b + 1 around the prompt chip k
(b = k / 16). If k is the first chip of its block and the late replica starts
one chip behind, that replica reads a chip of block b + 1 until it enters block
b; only the first, partial integration after a start is affected.

Dumps
-----

The dump of a slot leaves the engine at its epoch. The partition takes the
accumulators into the engine's held dump on the sample that clears them,
tagged with the local channel, the run flag that the channel had when its
context was read, the system bit and the invalid bit. Held dumps are sent one
at a time, each as soon as the partition has the credit, in turn over the
engines: the partition sends the held dump of the first engine after the one
that it sent last, counting on from the last engine to engine 0. After a reset
engine 0 counts as the one sent last.

A block is invalid when any of its samples was written while the lane was not
joined, and in every partition when the joined set emptied while it was open
(Deskew and alignment). With the epoch at sample e of an invalid block, the
dump is invalid if the context's invalid bit was set or e > 0, and the
context's bit then becomes 1 for the new integration. In a block without an
epoch the context's bit becomes its old value OR the block's.

Each engine holds one dump. If an engine reaches a code epoch while its held
dump has not yet left, the partition stalls all its engines until it leaves. A
partition has one dump credit, so its next dump waits for ``dump_credit``.

Loop engine
-----------

The dump arbiter takes one dump every 5 cycles, round robin over the partitions
that have one. The loop engine runs one pipelined CORDIC that takes a vector each
cycle, and a pipelined 16 x 16 multiplier for the filters. A dump uses the
CORDIC five times: prompt data, prompt pilot, early, late and the code error.

CORDIC
~~~~~~

Vectoring of a 24-bit pair (x, y) gives a 16-bit angle z (2^16 per cycle) and a
magnitude. If x < 0 the pair is negated first and z starts at 0x8000 for the
four-quadrant form, 0 for the two-quadrant form. With 26-bit signed x, y and
i = 0 to 15: if y >= 0, x += y >>> i, y -= x >>> i, z += A[i]; else x -= y >>> i,
y += x >>> i, z -= A[i], all from the values before the step. A =
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0. The
magnitude is the final x. The pair (0, 0) gives angle 0 and magnitude 0.

Discriminators
~~~~~~~~~~~~~~

* GPS. Carrier error e_c = two-quadrant angle of (PdI, PdQ) (the Costas
  arctangent of the reference document, section III, eq. 5). Code: E and L are
  the magnitudes of (EdI, EdQ) and (LdI, LdQ).
* Galileo. The pilot prompt is negated when chip j of CS25 is 1, j being the
  channel's secondary index; CS25 = 0011100000001010110110010, chip 0 first.
  The negation wraps in 24 bits like the accumulators, so a component of
  -2^23 keeps its value. D_pilot = four-quadrant angle of the corrected (PpI,
  PpQ) (eq. 7); D_data as for GPS. Until the secondary index is set, e_c =
  D_data. After that the filtered pilot error is
  ``F' = F + ((D_pilot - F) >>> 2)``, computed exactly, so it always fits 16
  bits, and ``e_c = (gamma * D_data + kappa * F') >>> 8``, wrapped to 16
  bits, when ``|F'| <= FALLBACK``, else e_c = D_pilot with the fallback flag
  set (eq. 9). F is only updated while the index is valid. E and L come from
  the pilot correlators.
  The secondary index advances by one, modulo 25, after every Galileo dump,
  invalid ones and those before a SECONDARY command included; SECONDARY sets
  the index and its valid bit and leaves F alone.
* Code error e_k = four-quadrant angle of ((E + L) >>> 3, (E - L) / 8), the
  division rounded toward zero, which is atan((E - L)/(E + L)) and so the
  normalised early-minus-late envelope without a divider. The rounding keeps
  ``|y| <= x``, so the exact angle lies within +-8192. The CORDIC's own
  rounding can take e_k to at most +-8524, at x = y = 14, and to a few units
  past +-8192 for large pairs.

An integration of no samples, which only a START can give (Per sample, step
3), has every accumulator at 0, so every discriminator gives 0 and its record
is valid with both errors 0. A START sets the integrators to its frequencies,
F to 0 and the secondary index to not valid, so such a dump leaves both loops
where the START put them.

Filters
~~~~~~~

With the system's gains KP and KI (unsigned 16 bits) and e the error (signed 16
bits): integrator' = integrator + ((e * KI) >>> 8), frequency' = integrator' +
((e * KP) >>> 8), modulo 2^32, for the carrier (PLL) and the code (DLL) alike.
The new frequencies go to the channel as a frequency update, unless
``CTRL.loop_open`` is set, and into word B of the record.

Loop state
~~~~~~~~~~

======  ==========  ===========================================
word    bits        field
======  ==========  ===========================================
2c      [31:0]      carrier integrator
2c      [63:32]     code integrator
2c      [79:64]     filtered pilot error F
2c      [84:80]     secondary index
2c      [85]        secondary index valid
2c      [86]        system
2c      [87]        enabled
2c      [88]        run flag
2c+1    [31:0]      dump count
2c+1    [63:32]     last carrier frequency
2c+1    [95:64]     last code frequency
======  ==========  ===========================================

A START writes both words: both integrators and last frequencies from the
command, F = 0, index 0, not valid, count 0, enabled and the new run flag. A STOP
clears the enabled bit. The top keeps the enable and run
flags of every channel in registers, cleared by the core reset; a START
inverts the channel's run flag, so its first run has the flag set. An invalid
dump changes neither integrator, F nor the last frequencies, and sends no
update; its count still advances. A dump whose
run flag differs, or of a disabled channel, is discarded and counted.

Deskew and alignment
--------------------

The top's deskew controller keeps, for each lane, one of four states: down (the
partition's ``dsk_up`` is low), seek (it takes and drops head words until a word
with the epoch flag is at the head), ready (the epoch word waits at the head) and
joined. It counts common pops since the last common epoch, 0 to 81,839.

* Opening. While no lane is joined, the first lane to become ready opens the
  alignment. It closes when every lane that is up is ready, or when the first
  ready lane's level reaches 24. All ready lanes then join, the count is 0, and
  the first common pop writes every joined lane's epoch sample, unless the
  joined set emptied before it (No lane joined, below). The first
  alignment after a core reset writes its epoch sample at sample 0 of block 0.
* Common pop. When every joined lane's ``dsk_ready`` is high, the controller
  pops them all together (``dsk_pop`` to every partition, ``dsk_take`` and
  ``dsk_join`` to the joined ones). Partitions of unjoined lanes write zeros, so
  every sample buffer stays at the same sample position.
* Epoch check. At each common pop a joined lane's head epoch flag must equal
  (count = 0). A misplaced flag sets ``LANE_ERROR`` and sends the lane to seek.
* Joining. A ready lane joins at the pop with count 0. When the count is about
  to reach 0 while some lane that is up is in seek, the joined lanes hold until
  it is ready or until a joined lane's level reaches 24, whichever is first.
  Outside the opening, a ready lane that is not joining at the next pop gives
  up waiting when its level reaches 24: it sets its overflow flag and goes
  back to seek, which drops its epoch word.
* Dropping. A joined lane whose ``dsk_ready`` is low while another joined lane's
  level is 24 or more is dropped to seek and flagged. A level of 32 (full) sets
  the overflow flag and sends the lane to seek. A lane whose ``dsk_up`` falls
  goes down without a flag.
* No lane joined. While no lane is joined there are no pops, so the sample
  positions and ``BLOCK_COUNT`` stand still. The block that is open when the
  last lane leaves the joined set (or, if it leaves at a block boundary, the
  next block written) is marked invalid in every partition, so every
  integration that spans the gap is invalid. The first pop after the gap
  takes the realigned lanes' epoch words but writes zeros in every
  partition, so that marks the block, and ``EPOCH_TIME<k>`` next changes at
  the epoch after it. The channels' NCOs have lost the
  time of the gap, so software starts the channels again once the lanes have
  joined.

Event counters
--------------

The top counts three kinds of event for software: records dropped on a full
measurement queue (``LOST_RECORDS``), dumps discarded for their run flag or a
disabled channel (``DISCARDED_DUMPS``), and the longest engine run of a block
in any partition (``BLOCK_CYCLES``, 10 bits). Software reads a counter and
writes the value back. A transfer through the register bridge takes 5 or 6
``hclk`` cycles, so even a write-back whose address phase comes in the read's
last cycle lands 21 or more core cycles after the read was taken. With the link
stalled a record can be dropped every 5 cycles, so a counter that any write
cleared would lose four or more records a poll.

A write therefore removes only what was read. A write of V subtracts V from
``LOST_RECORDS`` or ``DISCARDED_DUMPS``, down to zero, and an event in the
cycle of the write is counted after the subtraction. A write of V clears
``BLOCK_CYCLES`` unless it holds more than V, and a run that ends in the cycle
of the write is taken after the clear. ``ID`` reads 0x4754_5202, so that
a driver can tell this rule from the earlier one, which cleared a counter on
any write and whose ``ID`` reads 0x4754_5201. The interface gives the outcomes
of a run that ends before its write-back and of a reset between a read and its
write-back.

Latency budget
--------------

The PHY launches a word on a ``lane_clk`` edge; the next edge captures it
straight into the FIFO and steps the Gray write pointer. On the core side the
word then takes the synchronizer phase (at most one core cycle) and five edges:
two synchronizer stages, the ``dsk_ready`` status register, the pop register and
the sample buffer write. The status output crosses the top through the deskew
logic straight into every partition's pop register in the same cycle.

========================================  ==============
step                                      worst case
========================================  ==============
PHY launch to FIFO capture                12.218 ns
synchronizer phase                        0.941 ns
5 core edges                              4.705 ns
wait for the status phase (1 cycle)       0.941 ns
total                                     18.8 ns
limit: 2 lane periods + 6 core cycles     30.09 ns
========================================  ==============

The status register offers a word only in every second cycle counted from the
core reset, the same cycles in every partition, so a word can wait one cycle for
its phase. A pop can be issued only every second cycle, which still drains a
FIFO 6.5 times faster than it fills.

FIFO depth
----------

A lane leading by 16 words holds 16 more words than the others, on top of at
most 4 for the synchronizer and status delay, so about 20 of 32 entries. The
drop rule acts at 24, so one stopped lane never fills the others' FIFOs.

Partition boundary budgets
--------------------------

Inside the partition every port is a register output or a register input, except
the deskew handshake. In the partition's own constraints the top side of each
bus is modelled as 60% of the period (565 ps) outside the partition for
registered buses. The deskew path is budgeted as follows, at 941 ps less 28 ps
of uncertainty: 250 ps inside the partition to ``dsk_ready``, 363 ps across the
top (440 um of buffered wire and a four-input AND), 300 ps from ``dsk_pop`` to
the pop register.

Clock insertion
---------------

``core_clk`` may take 595 ps from the block pin to any register, with 100 ps of
skew over the top and all partitions. We plan 300 ps for the top's trunk to the
partition pins and 230 ps inside the partition, and the top's own registers are
balanced to the partitions' registers through the abstract's latency. Each lane
tree stays inside its partition, at most 350 ps from the pin with 80 ps of skew.
Each Gray bus has a ``set_max_delay`` of 850 ps without clock latency and a hold
false path, and at most 120 ps between its bits. Its pointer register and both
synchronizer stages of its lane stay in a fenced region beside the lane pins.

IR drop
-------

The 3% static drop is shared as 2.25% for the top's grid and 0.75% inside a
partition. The partition's run takes its sources at the crossings of the top's
M8 straps, at most about 11 um apart; the top's run takes one source per supply
every 50 um. SRAM powers for the analysis: 0.4 mW per 64x64, 1.5 mW per 256x256,
1.0 mW per 256x128, 0.5 mW per 128x64.

The grids are sized for those shares:

* The partition has M1 and M2 rails and a VDD and VSS pair of 0.12 um M5 straps
  every 1.8 um, which are its supply pins. Each memory is crossed by four or
  five straps of each net.
* The top's M8 straps (2.0 um) repeat every 7.2 um for each net, so a
  partition is fed every 7.2 um along each of its straps. The M9 straps
  (4.0 um) of each net repeat every 14.4 um, and every 10.4 um in the
  four-engine top ``grafton_trk_128``.
* The top's own rows have rails and an M5 pair every 5.4 um. Each top memory
  has its own M5 pair every 1.08 um, joined to its M4 pins and to the M8
  straps.

The sign-off command adds the SRAM powers above to the memories' Liberty
power, so its analysis carries several mW for each memory; the grids meet the
shares with that load.

RTL freeze
----------

The RTL is frozen at commit 7f9f7a7 (the prefetch buffer written word by word).
The whole sign-off of both levels, the flat timing, the scan shift and the
four-state reset check ran on it with no call for an RTL change. From here an
RTL change needs a reason from a report, a review case or a failing test, and
its commit message gives that reason.
