Unit tests, equivalence and the reset check
===========================================

We run the project's own tests from make, in a build folder of their own
(``make BUILD_DIR=... TARGET``), with 4 threads at most. The commands that name
the simulator and the equivalence checker are in ``tools/``. The figures below
were taken on the RTL of commit 7eb7d0a, before the dump arbiter was changed.

Unit tests
----------

``make test-units`` runs the eleven unit testbenches in four states, each with the
seeds 1, 2 and 3 (``TEST_SEEDS``), which go to the simulator and to the
testbenches that read ``+seed``. It also runs the reference model's self-tests
and regenerates the engine and loop vectors from the model, which must come
out equal to the files in ``tests/cases``. A run passes only on exit 0 together
with the testbench's own pass line. The target ends with
``test-units: N passed, N failed`` and fails if any run failed.

.. list-table::
   :header-rows: 1

   * - run
     - result (seed 1)
   * - ``trk_engine_tb``
     - 246 slots passed, 0 failed
   * - ``trk_lane_fifo_tb``
     - pass
   * - ``trk_lane_tb`` (stub engine)
     - pass, 1412 runs, 1671 dumps, 468 refills
   * - ``trk_mem_tb``
     - pass
   * - ``trk_loop_tb``
     - 1382 passed, 0 failed
   * - ``trk_host_ahb_tb``
     - 953 passed, 0 failed
   * - ``trk_host_link_tb``
     - 46735 passed, 0 failed
   * - ``trk_deskew_tb``
     - pass
   * - ``trk_code_fetch_tb``
     - pass
   * - ``trk_command_tb``
     - pass
   * - ``trk_lane_gate_tb`` (real engines, review case R9)
     - pass, 2,870 gated cycles checked, writes landing in 68 gated cycles
   * - model self-tests
     - 33 tests, OK
   * - engine and loop vectors
     - regenerated files equal to the committed ones

All 33 runs of the first ten benches passed, in 10.6 s serially and 3.1 s
with ``-j4``. With ``trk_lane_gate_tb`` (added later, see
``galileo-lock.rst``) the target counts 36 runs, all passed. To see the
target fail we removed the sign correction from the accumulators in a copy of
``trk_engine.sv`` (``RTL_DIR`` pointing at the copy). The engine testbench then
reported 29 passed and 217 failed, and make ended with
``test-units: 12 passed, 1 failed``. With a simulator that cannot be started,
every simulation counts as failed (``3 passed, 10 failed``).

Equivalence
-----------

``make equiv-trk_lane`` proves the placed netlist of continuous integration
(``trk_lane/place/trk_lane.v``, scan flip-flops swapped in and chains stitched)
equal to the RTL of ``trk_lane``. Synthesis writes the reference, with the
partition's memories as black boxes that are compared at their pins. Scan is
held off (``scan_en`` and ``scan_mode`` at 0) and ``scan_out`` is taken off
the reference and off a copy of the netlist. Both ``core_clk`` and ``lane_clk``
are clocks, so glitches and crossings are left to sign-off. Only exit 0 passes.

.. list-table::
   :header-rows: 1

   * - netlist
     - verdict
     - time
   * - placed netlist of ``make ci-place``
     - equivalent (exit 0), 4 boxes compared at their pins, 1500 tap cells dropped
     - 10 s
   * - a copy with one ``AND2x2`` (``_24921_``) changed to ``OR2x2``
     - not equivalent (exit 1), first difference at a context memory's write address
     - 40 s

A first attempt against the netlist in the shared build folder failed with
``Found difference for PO: dsk_ready``. That netlist was older than the
deskew change that added ``u_deskew.phase_q``, which the checker listed as a
register without partner. The check is only meaningful on a netlist made from
the same RTL, which ``make ci`` gives.

Four-state reset check
----------------------

``make xcheck`` runs ``tb/xcheck/grafton_trk_xcheck_tb.sv`` on the whole
design. Every register starts unknown, and the testbench first checks that the
control outputs are indeed unknown. It then asserts every reset together,
releases them one after another, loads random codes for six GPS PRNs over AHB,
starts one channel on every engine column of every partition three chips
before its code epoch and opens the alignment with an epoch flag on every
lane. After 4000 core cycles it applies each reset alone in mid-traffic (the
core reset in the middle of a block), restarts the channels and runs again.
From the moment a reset has acted, ``nav_in_ready``, ``nav_out_valid``,
``ahb_hreadyout``, ``ahb_hresp`` and, at every partition port, ``dsk_ready``,
``dump_valid``, ``code_req_valid`` and all ``sts_`` outputs are checked on
every falling edge of their clock. A run fails on an unknown, on less than 8
blocks or no dump or record, and after 100 us of simulated time.

The check runs in four forms:

* ``xcheck-rtl``: the RTL as written.
* ``xcheck-gates``: the RTL as synthesis elaborates it in a form that hands an
  unknown on as gates do. RTL simulation takes one arm of an ``if`` whose
  condition is unknown, which hides most unknowns.
* ``xcheck-lane``: the top's RTL around the synthesized partition netlist,
  with the kit's cell models.
* ``xcheck-netlist``: the synthesized netlists of both levels, where they
  exist.

.. list-table::
   :header-rows: 1

   * - design
     - rtl
     - gates
     - lane
     - netlist
   * - main branch
     - pass
     - fail
     - pass
     - fail
   * - main branch with the dump channel numbering corrected
     - pass
     - pass
     - pass
     - pass
   * - the same with ``tests/cases/xcheck/dump_full_no_reset.patch``
     - fail (no dumps)
     - fail
     - fail
     - not run

Each form takes 2 to 6 s, and the whole target about 5 s.

The failure on the main branch is a real fault. The dump arbiter numbers a
dump of partition p as channel ``p * LANE_CHANNELS + local``, that is
``24p + local`` at 3 engines, while the specification, the command unit and the
loop-state map use ``32p + local``. A dump of partition 1 to 3 therefore reads
the loop state of another channel. In the check that state was never
written, so ``discard`` went unknown, then ``upd_valid`` and ``record_valid``,
and the partitions' contexts after them:

.. code-block:: text

   12440491 ps: u_lane0.dump_valid is unknown (000000000x)
   11729565 ps: nav_out_valid is unknown (000000000x)

The plain RTL run passed, and of 12 dumps it gave only 3 records, those whose
wrong number happened to be a started channel. With the arbiter using
``32p + local`` every form passed and every dump gave a record (24 record
words after power-up). The loop unit testbench and its vectors use the same
``p * LANE_CHANNELS`` numbering and fail with that correction (42 passed,
1337 failed), so the fix has to change the arbiter, the loop vectors and the
model together.

The patch in ``tests/cases/xcheck`` removes the reset of the dump buffer's
full flags. It is applied to a copy of the RTL with
``make xcheck XCHECK_PATCH=tests/cases/xcheck/dump_full_no_reset.patch``. The
gate-like form then reported ``u_lane0.dump_valid is unknown`` from the first
block on, and the plain RTL form failed only because no dump left the
partitions. A partition netlist synthesized from the patched RTL failed as
well (``7039 passed, 1000 failed``).

We also tried the case of review R9, the engine clock gate closed during
reset (``gate_enable = step``). No form found an unknown output, in the RTL or
in a netlist synthesized from it. Each engine reloads its pipeline from the
context at the start of a slot, and the dump and refill outputs of an engine
are masked by the slot's keep flag until then, so this design does not depend
on the gate being open in reset. The gate stays open in reset as planned.

Content stamps
--------------

Each stage of the Makefile depends on ``inputs.sha256`` in its own folder,
which holds the sha256 sums of the stage's inputs and is rewritten only when a
sum changes. A new stamp takes the date of its newest input, so a build folder
made before the stamps keeps its stages. We tested this in a copy of the tree
with a build folder of its own:

.. list-table::
   :header-rows: 1

   * - change
     - date-based Makefile
     - stamps
   * - ``touch rtl/trk_engine.sv``, then ``make ci-place``
     - synthesis, floorplan, grid and placement redone (18.7 s)
     - nothing redone (1.0 s, the shift-mode check always runs)
   * - every RTL, flow, constraint and synthesis script touched, ``make all``
     - 
     - nothing redone (0.6 s)
   * - a comment added to ``rtl/trk_engine.sv``
     - 
     - synthesis redone, netlist unchanged, nothing after it (5.6 s)
   * - the accumulate changed in ``rtl/trk_engine.sv``
     - 
     - synthesis, floorplan, grid and placement redone (17.5 s)

A full ``make all`` with the stamps ran every stage of both levels to GDS in
2 min 50 s. An input that an include adds must go to the stage's stamp, as
``flow/scan.mk`` now does for ``flow/scan.tcl``. While it was still a
prerequisite of the place databases, touching it redid both place stages, and
only the stamps of the clock stages stopped the rebuild there.

Not checked
-----------

* The netlist forms of the reset check ran on synthesized netlists only, not
  on the placed or routed ones.
* The reset check starts GPS channels only, with the loop closed and zero
  gains, so Galileo channels, the pilot fallback and large loop updates are
  not covered by it.
* Equivalence covers ``trk_lane``. The top was not proved.

Mutant survivors
----------------

Sixteen mutants of the RTL survived the top testbench in sign-off. A survivor
gets a better test and the RTL stays as it is. We added the run
``+test=channels +seed=11`` to the bench of both designs. It feeds the four
lanes the same samples and starts the same channels in every partition, at
about 0.75 chip a sample so that each channel dumps every 21 blocks. It then
checks the following:

* Records of a local channel agree across the joined lanes, on the first run
  of the channel.
* ``BLOCK_CYCLES`` is exactly 544 while no stall can occur.
* After a STOP of every local channel 0, 3, 6 and so on, and a restart of
  channels 1, 4, 7 and so on, a stopped channel gives no record and the
  others give new ones. ``DISCARDED_DUMPS`` stays unchanged once the commands
  have landed, and a write clears it.
* While lane 0 is held in reset, every record from its partition is invalid,
  and each of its engines gives at least one.

Every mutant was applied by hand to a copy of the RTL and the new run was
started on that copy. Patches that mutate a single instance in sign-off
mutate the module here, except for the refill queue, which was mutated in
partition 2 only.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result of the new run
   * - 106
     - dump port: the invalid flag of the beat is never selected
     - fail, valid record from lane 0 while it is down
   * - 8
     - dump port: engine 2's held invalid flag read as 0
     - fail, the same
   * - 93
     - dump register: engine 0's held invalid flag stuck at 0
     - fail, the same
   * - 98, 107
     - dump register: invalid flag loaded on the inverse of the capture (engines 0 and 2)
     - fail, the same
   * - 94
     - dump register: engine 1's run flag never loaded
     - fail, no record from channel 8
   * - 93
     - control: channel 9's enable written by control writes to every other channel
     - fail, ``DISCARDED_DUMPS`` 9 after the commands had landed, expected 3
   * - 4
     - registers: a write never clears ``DISCARDED_DUMPS``
     - fail, 1 after the write
   * - 103
     - refill queue of partition 2: write index in the wrong order
     - pass, not caught

The run took under 1.2 s in the simulator with every register started at
zero.

The registers run in four states
--------------------------------

In four-state simulation from unknown registers the ``registers`` run failed:

.. code-block:: text

   BENCH FAIL 8144.776 ns [registers]: nav_out_data 00100001b8faxxxx while valid

The record is the first one of channel 0, and its code error is unknown. We
probed the context writes of partition 0 and the pins of the GPS code memory.
The memory read the two window words of channel 0 at 5829 ns and the START
wrote context word 7 as ``00000000xxxxxxxx`` at 5841 ns, while the AHB writes
of those words came at 5929 ns and later. The run queued its four STARTs
before it loaded their codes, and the bench's link agent sends queued words at
once, so the STARTs overtook the slower AHB loads. Earlier in the run the
STARTs of channels 5 and 6, made for the command-error checks, had no codes
loaded at all. The design has no fault here. The sign-off bench passed only
because it starts every register and memory at zero.

What a START on unwritten codes gives is now stated in doc/interface.rst (code
loading): the record fields and dump times are defined, the errors are not,
and with the loop closed neither is anything after the first update. The run
now writes the codes of every channel, 5 and 6 included, before its START.
It passes in four states (1.5 s) and in the sign-off bench.

Mutant survivors, second round
------------------------------

The sign-off runs before this round left these survivors: 4, 9, 13, 95 and
103 at the top (103 in an earlier draw), and 13, 14, 21, 90 and 107 at the
partition. We applied each by hand to a copy of the RTL, in the one instance
that sign-off mutates where the copy could single it out, and ran the benches
on the copy. The bench changed as follows.

* ``channels`` gives every engine of a partition the same channel in a slot.
  The records of a slot must then agree across the joined lanes and across
  the three engines from the first dump on, and most channels give a second
  dump before the STOPs.
* ``restart`` is new (review C4). Its GPS channels run at the nominal code
  rate far from the code end, so none dumps by itself. STARTs for running
  channels land at random points of their slots, each with chip 0 and a phase
  below the code frequency, so that the first dump of the new run comes at its
  first sample and holds the cleared accumulators of the START. Its record
  must carry the errors of a zero vector (0x4706 twice, the sum of the CORDIC
  step angles), count 1 and the new run flag. Then every channel of one
  partition restarts at once, slot by slot, so that its dumps come back to
  back and its engines stall on the dump credit. ``BLOCK_CYCLES`` must read
  exactly 544 before and more than 544 after, for each partition in turn.
* ``dropout`` is new (review C2). The four lanes get the same samples and
  every engine the same Galileo channel in a slot, at about one chip a sample
  so that a dump comes every 64 blocks, with the secondary index set before
  the first dump. ``FALLBACK`` is 0, so the carrier error is the pilot angle,
  whose sign follows the index. Lane 0 is held in reset for 150 words between
  the first and second dumps of every channel, then lanes 1 to 3 follow, and
  all four align again at once. Every channel must give three records with
  consecutive counts, lane 0 exactly one invalid record per channel, and the
  other lanes none. The valid records of a slot must agree across lanes and
  engines, so the third dumps of lane 0 show whether its index kept step.
* The three AHB resets of ``ahb_reset`` run inside ``core_reset`` now, once
  the channels run again after the core reset, so that the bench stays at the
  twelve runs that sign-off allows. ``ahb_reset`` is still a test of the bench
  but is not in the lists.
* The partition unit testbench checks at the context memory pins that a read
  which meets a write to its word is issued again at the next edge, unless the
  slot ends there.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result
   * - 9 (top)
     - ``block_done_q`` of partition 1 stuck at 0, so ``BLOCK_CYCLES`` misses partition 1
     - caught by ``restart``: ``BLOCK_CYCLES 544 after back-to-back dumps in partition 1``
   * - 21 (partition)
     - engine 1 keeps accumulator 3 (PdQ) across an epoch
     - caught by ``channels``: record of channel 16 dump 2 differs from that of another engine
   * - 103 (top)
     - refill queue of partition 2: bit 1 of the write index inverted
     - caught by ``channels`` and ``dropout``: record of channel 72 dump 1 differs from the other lanes'
   * - 90 (partition)
     - engine 1's context port: collision compare inverted
     - caught by the partition unit testbench: ``engine 0: read of context word 57 met a write and was not repeated``
   * - 107 (partition)
     - engine 1: ``active_q`` stuck at 1
     - caught by the engine unit testbench: ``context_out`` of an inactive slot changed (slot 62)
   * - 14 (partition)
     - block-cycle counter without its saturation at 1023
     - caught by the partition unit testbench: ``sts_block_cycles 116`` while the credits are held
   * - 95 (top)
     - partition 2's block-cycle counter: bit 2 of the increment inverted
     - caught by the partition unit testbench: ``sts_block_cycles 748``
   * - 4 (top)
     - a write never clears ``DISCARDED_DUMPS``
     - caught by the AHB unit testbench: ``read 0x0128: read 0x00000005, expected 0x00000000``
   * - 13 (both)
     - reset left out of a synchronizer stage (partition) or of the deskew epoch register (top)
     - not observable, see below

For 9, 21 and 103 we also ran the unchanged RTL, which passes every run. The
C2 and C4 checks were seen to fail on their own faults. A loop engine that
steps the secondary index only on valid dumps fails ``dropout`` (record of
channel 41 dump 3 differs, its carrier error by 0x8000). A context port that
writes back a slot whose channel was restarted fails ``restart`` (no record
of the new run of channel 4).

Sign-off runs the top-level bench alone, so 4, 90, 107, 14 and 95 still
count as survivors there, caught only by the unit testbenches. The reasons
they escape the top-level bench are these. 90 is now caught by ``restart``
in a copy of the RTL that carries it (bench-engines4.rst, mutant 90 caught
by ``restart``), and the mutants check has not been run again since.

* 4 needs a dump that the loop engine discards, and then a write. A dump is
  discarded only when its channel's START or STOP reaches the loop engine
  while the dump is on its way there, a short time against the 831 cycles of
  a block. A command that lands while the slot runs drops the dump in the
  partition, uncounted.
  ``channels`` reads 0 discarded dumps and so skips its write check. Two
  attempts to force a discard from the ports failed: a second restart a
  random time after the first (62 of them gave no discard), and 80
  SECONDARYs to the restarted channel before its STOP (the dump slipped
  through between the commands).
* 90 and 107 change what the engine computes only in cases that the
  partition hides at its ports. A read that meets a write needs a fill or an
  update that lands on the word being prefetched, and these writes arrive
  after their channel's slot, while its prefetch comes before the slot. A
  START that meets the prefetch makes the port read the whole context again,
  with or without the mutant, but with 90 that read takes longer while the
  START's writes go on, which delays the slot (bench-engines4.rst, partition
  survivors at four engines). The interface now limits that delay to 22
  cycles, and ``restart`` lands STARTs just before their slots and fails 90
  on the limit at 3 and 4 engines. With ``active_q`` stuck at 1 a disabled slot
  runs, but its write-back and dump are dropped by the partition, and only a
  stall from its epoch could remain.
* 14 needs a block of more than 1023 cycles. Engines stall only while a held
  dump waits for the dump credit, and the loop engine takes a dump every five
  cycles. The longest block that any run gives is 572 cycles (four states),
  with every channel of a partition dumping in consecutive slots.
* 95 gives a wrong count for about two thirds of the odd and some of the even
  lengths above 544. The length of a stalled block depends on the phase of the
  loop engine's five-cycle frame against the block, which the ports do not
  fix, so ``BLOCK_CYCLES`` has no exact expected value in the top-level bench.
  ``restart`` gave 557, 552, 560 and 547 in the sign-off bench and 559, 552,
  562 and 572 in four states, and partition 2's 560 and 562 are lengths that
  95 counts right.
* 13 is unobservable. At the top it leaves the core reset out of the deskew
  epoch register of partition 2, but the register is also cleared while the
  FIFO is not up, which follows the same reset one cycle later, so it differs
  only in the first cycle of a reset, while the deskew controller is held by
  that reset. In the partition it leaves the lane reset out of the read
  pointer synchronizer on the lane clock. The read side clears its pointer
  during the lane reset, and the lane side resets synchronously, so its clock
  runs and the two stages hold the cleared pointer before the reset ends, as
  their reset would have left them.

Sign-off after this round
~~~~~~~~~~~~~~~~~~~~~~~~~

We ran ``signoff run signoff/NAME.toml --only bench,coverage,mutants -j 2``
at both levels side by side (4 threads in all) on commit 24ba2e1, with
``--out`` in our own build folder. Both levels end SIGNOFF PARTIAL, as
``--only`` gives, with the three checks passing. The figures before are those
of the last full sign-off of both levels on the main branch.

.. list-table::
   :header-rows: 1

   * - figure
     - top before
     - top after
     - partition before
     - partition after
   * - bench runs passed
     - 11 of 11
     - 12 of 12
     - 11 of 11
     - 12 of 12
   * - mutants, all
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
   * - mutants, control
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - survivors
     - 4, 9, 13, 95
     - 4, 13, 95
     - 13, 14, 21, 90, 107
     - 13, 14, 90, 107
   * - line and branch coverage
     - 98.5%, 97.0%
     - 98.5%, 97.3%
     - 99.8%, 98.3%
     - 99.8%, 98.3%

``restart`` was the first run to catch 7 mutants at the top and 2 at the
partition, and ``channels`` 3 and 5. The runs took 48 s in all at the
top and 41 s at the partition, against about 40 s before on a less loaded
machine. The command notes that over 40 s makes gatesim and mutants slow. No
run took more than 15 s (``lanes``), well inside the 40 s of each run. The
bench check took 428 s and 386 s, coverage 435 s and 473 s, and mutants
1694 s and 1347 s. Gatesim was not run.

Records against the model
-------------------------

Only the case runs ``mixed`` and ``burst`` compare records with the
reference model, and they compare every record bit for bit, from the first
dump on. Their channels dump once each, because a second dump of a channel at
a nominal code rate is 1279 blocks away. The other runs generate their
samples and channels in the bench, and the bench cannot run the model (no
DPI, no files written).

.. list-table::
   :header-rows: 1

   * - run
     - check of the records
   * - ``mixed``, ``burst``
     - every record bit for bit against the model
   * - ``channels``, ``dropout``
     - every valid record bit for bit against the same slot in the other engines and lanes, from the first dump on, at fast code rates where fills cannot keep up, so the model cannot predict the windows
   * - ``restart``
     - every record bit for bit against the record of a zero dump
   * - ``workload``, ``core_reset``, ``lanes``, ``link``, ``registers``
     - channel, flags, count, record counts and, with zero gains, word B; closed loops and random lane faults land at times that the specification does not fix to the cycle
   * - ``align``
     - no records; the epoch sample times

Lane alignment across seeds
---------------------------

``make bench-align`` runs the ``align`` run with the seeds 21 to 28 and six
trials each (``ALIGN_SEEDS``, ``+trials=6``) in the simulator. Every trial
starts the four lane clocks at random phases, puts the epoch flags at random
offsets of 0 to 16 words (one lane at 0 and one at 16 in every second trial,
all at 0 in the last), and checks that ``EPOCH_TIME0`` to ``EPOCH_TIME3``
are equal and new. Between trials a core reset and lane resets restart
everything. Each run logs its seed and every trial's phases, offsets and
epoch cycle:

.. code-block:: text

   0.000 ns [align] seed 21
   173.300 ns [align] trial 0, lane clock phases 6.080 8.949 8.164 4.431 ns, epoch offsets 0 15 11 16 words
   ...
   12969.300 ns [align] trial 5, every lane's epoch sample written in core cycle 426
   bench-align: 8 passed, 0 failed

All 48 alignments wrote the four epoch samples in one core cycle, 24 of them
with a 16-word spread. The first trial of each seed:

.. list-table::
   :header-rows: 1

   * - seed
     - lane clock phases (ns)
     - epoch offsets (words)
     - epoch core cycle
   * - 21
     - 6.080, 8.949, 8.164, 4.431
     - 0, 15, 11, 16
     - 498
   * - 22
     - 7.306, 10.205, 1.121, 6.833
     - 14, 13, 0, 16
     - 502
   * - 23
     - 1.773, 4.931, 4.817, 8.720
     - 16, 15, 12, 0
     - 498
   * - 24
     - 10.892, 4.858, 4.454, 9.772
     - 9, 16, 0, 0
     - 534
   * - 25
     - 2.574, 7.506, 3.667, 7.603
     - 0, 6, 16, 15
     - 532
   * - 26
     - 0.530, 10.018, 9.758, 0.391
     - 16, 0, 11, 3
     - 486
   * - 27
     - 4.301, 10.753, 3.292, 11.003
     - 16, 10, 1, 0
     - 502
   * - 28
     - 10.194, 9.284, 0.551, 9.961
     - 16, 15, 10, 0
     - 500

To see the check fail we delayed the epoch pulse of partition 2 by one
register in a copy of the top's RTL. Seed 21 then failed at its first trial
with ``EPOCH_TIME2 = 499 but EPOCH_TIME0 = 498``.
