First synthesis of the partition: choice of ENGINES
===================================================

The partition was synthesized whole with the real channel engine, on the ASAP7
slow libraries at 941 ps, with the engine count at 4 (the plan) and at 3. The
figures are the synthesis tool's own counts of the mapped netlist, before
placement, scan and repair.

=======  ======  =========  =================  ==============================
ENGINES  cells   registers  cell area (um2)    slack at 941 ps (synthesis)
=======  ======  =========  =================  ==============================
4        32,972  7,220      5,909              +3.5 ps
3        25,965  5,688      4,616              +4.0 ps
=======  ======  =========  =================  ==============================

At 4 engines the split was: engines 16,204, context ports 8,958, dump registers
4,749, lane FIFO 2,241, control 1,055, the rest 860. The estimate of 24,000
cells per partition did not count the double context buffer of each engine
(the prefetched channel and the one being written back, 512 bits each besides
the engine's own working set) and the held dump of each engine (288 bits),
which are needed for the 68-cycle slot.

The rule is to set ``ENGINES`` to the value nearest 24,000 cells per partition,
so ``ENGINES`` is 3. The bank then tracks 96 channels, 24 per antenna, with 21
macros, and the block schedule stays at 544 of 831 cycles. Area savings in the
context buffers (clock gating per word instead of an enable multiplexer per bit)
would take both counts down by roughly 10% without changing the choice.

Synthesis at 3, 4 and 5 engines
-------------------------------

Review case R6 asks that every engine count from 3 to 5 elaborate. At 5 it
did not, because the partition's channel ports were 5 bits wide and the
command unit split channel numbers at bit 5, so local channels 32 to 39 could
not be addressed (signoff/pending, ``engines_5``). The RTL now derives the
local channel width, the stride per partition, the command's channel number
and the number of loop-state memories from ``ENGINES`` (doc/spec.rst, sizes and
memories). At 5 engines the local number has 6 bits, the stride is 64 and a
second loop-state memory holds partitions 2 and 3.

We synthesized both levels at each count with the same flow as the layout,
from ``make ENGINES=N BUILD_DIR=B synth-trk_lane synth-grafton_trk``, which
writes into ``B/engines4`` or ``B/engines5``. At 3 the top reads the
partition's timing view from a finished layout of the frozen RTL. At 4 and 5
there is no partition layout, so the top takes the partition as a black box
without a timing view. The figures are the tool's own (``results.txt`` and
``cells.txt`` of each ``synth`` folder). The top's cells include the four
partition instances and its macros, and its area includes the macros but not
the partitions. The slack is synthesis' own estimate of the layout.

.. list-table::
   :header-rows: 1

   * - level
     - ``ENGINES``
     - cells
     - registers
     - area (um2)
     - macros
     - slack estimate (ps)
   * - ``trk_lane``
     - 3
     - 25,950
     - 5,689
     - 4,645.7
     - 4
     - +1
   * - ``trk_lane``
     - 4
     - 32,467
     - 7,221
     - 5,884.4
     - 5
     - +5
   * - ``trk_lane``
     - 5
     - 40,168
     - 8,769
     - 7,199.7
     - 6
     - 0
   * - ``grafton_trk``
     - 3
     - 27,786
     - 7,399
     - 12,734.7
     - 5
     - +4
   * - ``grafton_trk``, partition without timing view
     - 3
     - 26,637
     - 7,399
     - 12,659.2
     - 5
     - -98
   * - ``grafton_trk``
     - 4
     - 26,999
     - 7,495
     - 12,726.5
     - 5
     - -6
   * - ``grafton_trk``
     - 5
     - 27,899
     - 7,657
     - 14,192.0
     - 6
     - -106

At 3 the tool reports 34,203.1 um2 for the top, of which the four partitions'
views take 21,468.4. The top at 3 without the partition's view misses by
98 ps, as the top at 5 does, so the top's slack at 4 and 5 reflects the black
box and says nothing about the design. The top gains 96 registers at 4
engines and 258 at 5, mostly channel flags and wider channel numbers. At 5 it
has three ``fakeram_256x128`` (codes and two loop-state memories), and the bank
has 30 macros.

Engine count 3 unchanged
~~~~~~~~~~~~~~~~~~~~~~~~

We synthesized the frozen RTL (``git archive 7f9f7a7 rtl``, unpacked in
``F``) and the new RTL at 3 engines in separate build folders, both top runs
reading the same partition view::

    make BUILD_DIR=B0 RTL_DIR=F/rtl -o B0/trk_lane/abstract/trk_lane_SS.lib synth-trk_lane synth-grafton_trk
    make BUILD_DIR=B1 -o B1/trk_lane/abstract/trk_lane_SS.lib synth-trk_lane synth-grafton_trk
    cmp B0/trk_lane/synth/trk_lane.v B1/trk_lane/synth/trk_lane.v
    cmp B0/grafton_trk/synth/grafton_trk.v B1/grafton_trk/synth/grafton_trk.v

Both netlists are identical byte for byte, comments included (sha256
``895bff91...`` for ``trk_lane``, ``101b3749...`` for ``grafton_trk``). The new
run passes the engine count as a define, so the define path is covered too.

Checks at 3 engines
~~~~~~~~~~~~~~~~~~~

* ``make -j4 test-units`` ends with ``test-units: 33 passed, 0 failed``.
* All eleven runs of the top testbench that the design description lists
  (``workload`` to ``channels``, with their seeds) end with ``BENCH PASS``,
  built with Verilator from the RTL, the cell and macro models and
  ``tb/grafton_trk_tb.sv``. The ``workload`` run prints
  ``FIGURE block_cycles 544``.
* ``make lint`` (Verilator, ``-Wall`` less unused parameters) passes at 3, 4
  and 5. It fails at 2 and 6 on the elaboration check of the engine count,
  and on the frozen RTL with its package set to 5 engines, with three width
  warnings.

Not checked
~~~~~~~~~~~

* Nothing was laid out at 4 or 5 engines, and the layout stages refuse those
  counts.
* The testbenches at 4 and 5 engines are in the next section.

Testbench at 3, 4 and 5 engines
-------------------------------

The model, the generators and the testbenches now take the engine count. The
model numbers channels with the stride of the specification, places bit 7 of a
channel number in bit 24 of a command and gives the loop-state memory and row
of each word. Its unit tests hold these rules to the table in the
specification (sizes and memories) at 3, 4 and 5 engines. The loop vector
generator and the case generator take ``--engines N --output DIR``. At 3 their
output is identical byte for byte to the committed vectors and cases. The
engine vectors cover one engine and do not depend on the count. The top
testbench and the unit testbenches take the channel widths and the stride from
the package, and the top testbench reads its cases from ``+cases=DIR``.

We ran, for N = 3, 4 and 5::

    make -j4 ENGINES=N BUILD_DIR=B test-bench-engines

The target makes the vectors and cases at N and compares them with the
committed ones at 3. It then runs the eleven unit testbenches with seeds 1 to
3 and the eleven short runs of the top testbench from the design description,
all from the RTL in the four-state simulator with the package at N engines.
Each count took 22 to 28 s on 4 threads.

.. list-table::
   :header-rows: 1

   * - run
     - 3 engines
     - 4 engines
     - 5 engines
   * - vectors and cases
     - pass, identical
     - pass
     - pass
   * - unit testbenches (11 x 3 seeds)
     - 33 pass
     - 33 pass
     - 33 pass
   * - ``workload`` (``FIGURE block_cycles``)
     - pass (544)
     - pass (544)
     - pass (544)
   * - ``align``, ``core_reset``, ``lanes`` (leads 16 and 5), ``link``, ``ahb_reset``
     - pass
     - pass
     - pass
   * - ``mixed`` (records compared)
     - pass (48)
     - pass (64)
     - pass (80)
   * - ``burst`` (records compared)
     - pass (96)
     - pass (128)
     - **fail**, channel 230
   * - ``registers``
     - **fail**
     - **fail**
     - **fail**
   * - ``channels``
     - pass
     - pass
     - **fail**, channel 224
   * - summary line
     - 44 passed, 1 failed
     - 44 passed, 1 failed
     - 42 passed, 3 failed

Refill requests lost at 5 engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 5 engines ``burst`` and ``channels`` fail on records of local channels 32
to 39, the fifth engine::

    BENCH FAIL 63026.719 ns [burst]: record of channel 230 dump 1 is e6100001c1ae0920 fffbc0810333350b, expected e6100001c1ae0904 fffbc08103333504
    BENCH FAIL 24654.621 ns [channels]: record of channel 224 dump 1 is e0100001fcf8113c 00138920c0000c20, another lane gave 0010000117e6f5e6 00138920c0000c20

This is a fault of the RTL at 5 engines. The code fetch holds four refill
requests a partition (``QUEUE_DEPTH`` of ``trk_code_fetch``), and its queue
refuses a push when it is full, even in a cycle that pops it. The engines of a
partition end their slots together and send one request each on consecutive
cycles, so five requests meet a queue of four whenever the partition's two
fill credits are out. The lost fill leaves stale chips in the channel's
window. A probe on the four queues in a throwaway copy of the bench counted
the refused pushes, and the same runs with ``QUEUE_DEPTH`` at 8 in a copy of
the RTL passed with none. The RTL is frozen, so it was not changed.

.. list-table::
   :header-rows: 1

   * - run at 5 engines
     - requests lost (partitions 0 to 3)
     - with a queue of 8
   * - ``burst``, nominal code rates, every epoch in one block
     - 0, 2, 0, 1
     - pass, none lost
   * - ``channels``, 0.75 chip a sample
     - 87, 91, 97, 102
     - pass, none lost
   * - at 3 and 4 engines, both runs
     - none
     -

The code fetch unit testbench now sends bursts of one request an engine and
fails on any push into a full queue. At 5 engines it passes seeds 1 to 3 and
fails seeds 4 and 5 (``refill request of partition 3 meets a full queue``).
Its check used to excuse a push in a cycle that pops, which the queue refuses.

Testbench faults
~~~~~~~~~~~~~~~~

* ``registers`` fails at every count in the four-state simulator, at 3
  engines already before these changes, with
  ``nav_out_data 00100001b8faxxxx while valid``.
  The run queues its STARTs before it writes their codes, so the start windows
  read code memory that was never written. It passed in the earlier runs with
  Verilator, whose registers start known. The run is left as it was.
* The command unit's testbench failed at 4 engines with 175 errors on the
  frozen RTL as on the new one. It drew a channel that does not exist from
  local channels ``LANE_CHANNELS`` to 31, which at 4 engines is the range 32
  to 31 and gives 31 or 32. Local 32 of partition 3 is channel 128, which the
  7-bit field sends as channel 0 while the bench kept its flags in entry 128.
  At 4 engines every 7-bit number is a channel, so the bench now draws no
  missing channel there. The RTL behaved as specified.
* The partition testbench at 5 engines ended with ``too little was exercised:
  391 runs``. Its stub engines dump on three quarters of the channels every
  block, and each dump credit returns 3 to 33 cycles late, so the dumps of 40
  channels overran the block and the sample ring (at block 10 of seed 1,
  where 4 engines overrun only at block 79, once the bench holds the
  credits), after which the bench stops checking. At 5 engines a fifth of those channels do not dump, which gives
  the load of 4 engines, and the runs check 2,400 to 2,600 slots.

Back-to-back dumps in the restart run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since ``restart`` and ``dropout`` joined the list, the target counts 46 runs.
At 4 engines ``restart`` failed::

    BENCH FAIL 70889.300 ns [restart]: BLOCK_CYCLES 544 after back-to-back dumps in partition 0, expected a stall

The run restarted every channel of one partition at once and expected its
engines to stall on the dump credit. A restarted channel dumps on the first
sample of its slot, so each engine dumps once a slot, 68 cycles apart. The
specification (doc/spec.rst, dumps) stalls a partition only when an engine
reaches an epoch while its held dump has not left, and the held dumps leave
one per credit. A probe on partition 0 showed each credit back 15 to 20
cycles after it was spent, so the dumps of a slot had left after about 40
cycles at 3 engines and 55 at 4, before the next epoch. Only at 5 engines do
they outlast the slot. Nothing in the specification requires a stall in this
pattern at 3 or 4 engines, and the RTL behaved as specified.

At 3 engines the run passed for another reason. The STARTs of a whole
partition take more than a block to land, and one of them met a prefetched
context, so the slot waited 15 cycles for the context to be read again
(``BLOCK_CYCLES`` 559 in partition 0). At 4 engines no START met a prefetch
in partition 0.

The run now places the dumps from its first STARTs, which land before the
first block. In block 56 + 8p every engine of partition p dumps on the last
sample of slot 2p and again on the first sample of slot 2p + 1. The two epochs
are 5 cycles apart. One dump's three beats take three of them and the next
dump waits for the credit, so at most one held dump can leave and at least
``ENGINES`` - 1 engines must stall, at any engine count. For each partition
the run clears ``BLOCK_CYCLES``, expects 544 once the block before has run,
and expects more than 544 and one record from each planned channel two blocks
later, reading ``BLOCK_COUNT`` to find the block. The planned channels are
left out of the random restarts, which now take seven rounds instead of five
to keep their number. The restart of every channel of each partition stays at
the end for its first records, and its ``BLOCK_CYCLES`` is only logged.

.. list-table::
   :header-rows: 1

   * - ``restart``, seed 12
     - 3 engines
     - 4 engines
     - 5 engines
   * - before, whole partition restarted, ``BLOCK_CYCLES`` of partitions 0 to 3
     - 559, 552, 562, 572 (context reads)
     - 544, **fail**
     - 562, 594, 564, 576
   * - now, planned dumps, ``BLOCK_CYCLES`` of partitions 0 to 3
     - 576, 577, 573, 574
     - 592, 588, 589, 590
     - 606, 607, 603, 604
   * - restarts at random points, before and now
     - 143, 132
     - 194, 178
     - 253, 239
   * - one partition left out of ``BLOCK_CYCLES``, now
     - fails, for each of the 4
     - fails (partitions 0 and 3 tried)
     - fails (partitions 0 and 3 tried)
   * - ``make -j4 ENGINES=N test-bench-engines``, now
     - 46 passed, 0 failed
     - 46 passed, 0 failed
     - 46 passed, 0 failed

The stall grows by about 16 cycles an engine, as expected from one credit.
A probe at 3 engines showed the engines stopped at cycle 4 of slot 2p + 1
with two dump registers full, each freed as its credit came back. The mutant
left a partition's block out of the maximum in a copy of the host registers
and failed with ``BLOCK_CYCLES 544 after back-to-back dumps in partition p``.
Seeds 21 to 24 of ``restart`` also pass at 3 and 5 engines. The check of 544
before the dumps and the record count were seen to fail on copies of the run
that read one block late or expected two records.

Not checked
~~~~~~~~~~~

* Only seeds 1 to 3 of the unit testbenches and the listed seed of each short
  run were run at 4 and 5. The new ``restart`` run was not built in
  Verilator, and Verilator's lint of the bench was the only check there. The long runs, the Galileo lock run, the reset
  check, the latency bench and the sign-off testbench in Verilator were not
  run at 4 or 5.
* At 4 engines no channel number is missing, so the ``registers`` checks of
  commands for missing channels do not run there.
