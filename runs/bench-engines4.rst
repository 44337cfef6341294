Testbench at four engines
=========================

The 128-channel derivative is the frozen RTL at ``TRK_ENGINES=4``, signed off
as ``trk_lane_32`` and ``grafton_trk_128``. Both levels run the top testbench
(tb/grafton_trk_tb.sv) with the twelve runs of the released levels. This
record covers that bench at four engines, review case D1, the alignment run at
four engines and the mutants that survived release 1.0.

Sign-off bench
--------------

The design descriptions carry ``"defines": ["TRK_ENGINES=4"]`` both at the top
level and in ``bench``. ``signoff validate`` accepts both configurations, the
design check passes its 14 items, and the bench's build command carries
``-DTRK_ENGINES=4`` twice.

The first run at four engines passed all twelve runs, but ``mixed`` and
``burst`` read the cases made at three engines, so they started local channels
0 to 23 only and compared 48 and 96 records. The cases are now also made at
four engines and committed in tests/cases/engines4. The bench reads that
folder when the package has four engines, and ``+cases=`` still overrides it.
``make test-cases`` runs the generator at 3 and 4 engines and compares its
output with both committed sets. It is part of ``test-units``, and it failed
when one digit of a committed burst record was changed:

.. code-block:: text

   FAIL  cases-engines-4  (exit 1, build/tests/cases/engines4.log)
   < 181000012b0afbb2
   > 081000012b0afbb2

Every channel from 0 to 127 is now exercised: ``burst`` expects and compares
one record from each of the 128 channels, ``channels`` fails if any channel
gives no record, and ``workload`` starts all 128.

.. list-table::
   :header-rows: 1

   * - ``signoff run ... --only lock,design,bench -j 3``
     - grafton_trk_128
     - trk_lane_32
     - grafton_trk
     - trk_lane
   * - verdict
     - PARTIAL, 3 passed
     - PARTIAL, 3 passed
     - PARTIAL, 3 passed
     - PARTIAL, 3 passed
   * - bench items
     - 20 of 20
     - 16 of 16
     - 20 of 20
     - 16 of 16
   * - records compared, ``mixed`` and ``burst``
     - 64, 128 (before: 48, 96)
     - 64, 128
     - 48, 96
     - 48, 96
   * - ``bench_block_cycles``
     - 544
     - 544
     - 544
     - 544
   * - runs in all, as the command noted
     - 47 s
     - 41 s
     - 42 s
     - 45 s

The run times were taken on a shared machine with a load average near 14. The
same bench at grafton_trk_128 took 39.9 s in all before these changes, at a
lower load, and the two ``lanes`` runs alone went from 9.9 s to 15.3 s and
12.7 s between the two measurements without a change to them. The changes add
11 us of simulated time (``channels`` 104 to 112 us, ``burst`` 91 to 94 us),
about 0.1 s. The 40 s total is therefore met only at a low load and should be
measured again on a free machine.

Dump burst (review case D1)
---------------------------

The ``burst`` case puts the first epoch of every channel in block 30. The bench
finds that block from the channels' START words, takes its start at the PHY
launch of the block's last sample in the latest lane, keeps the link ready in
every cycle, and after the run checks the following:

* no overrun (``LANE_ERROR``), no lost record and no discarded dump;
* every record equal to the model's, none missing;
* ``BLOCK_CYCLES`` at most 830 and, at four engines, above 544, since 128
  dumps at one every 5 cycles cannot leave in 544 cycles;
* the last record within 830 cycles of the block's start, at 3 and 4
  engines (at 5 the loop engine needs 800 cycles for the 160 dumps);
* records never closer than 5 cycles, the loop engine's dump interval.

It prints the engine run, the cycle of the last record and the record rate.
``make ENGINES=4 test-dump-burst`` runs the case alone in the four-state
simulator. With one bit of one expected record changed in a copy of the case
(``BURST_CASES=...``) it failed:

.. code-block:: text

   BENCH FAIL 60113.383 ns [burst]: record of channel 5 dump 1 is 05980001f388fc1e 00015dd6033332ac, expected 05980001f388fc1f 00015dd6033332ac

.. list-table::
   :header-rows: 1

   * - burst block
     - engine run (cycles)
     - last record (cycles)
     - records
   * - 4 engines, sign-off bench
     - 627
     - 723
     - 128 in 650 cycles, one every 5.12
   * - 4 engines, four-state
     - 619
     - 719
     - 128 in 645 cycles, one every 5.08
   * - 4 engines, every epoch on sample 0, four-state
     - 624
     - 708
     - 128 in 635 cycles, one every 5.00
   * - 4 engines, every epoch on sample 63, four-state
     - 626
     - 773
     - 128 in 635 cycles, one every 5.00
   * - 3 engines, sign-off bench
     - 551
     - 624
     - 96 in 550 cycles, one every 5.79

The rows with every epoch on one sample came from a copy of the generator
with the epoch sample fixed, run in the build folder. The plan expected about 630
cycles of engine run and the last dump leaving by about cycle 710. The bench
sees the record, not the dump, so its figure also holds up to 20 cycles of
input latency and the loop engine's own latency, and is an upper bound for the
dump. Note that the last record comes 65 cycles later when the epochs sit on
the last sample of their slot than when they sit on the first. A dump
therefore leaves its engine at the epoch, not at the end of the slot as the
specification (dumps) said until commit 69dafb3, which brought it to the RTL.
The block ends inside its 831 cycles in both cases.

The workload at four engines still gives ``FIGURE block_cycles 544``
(``bench_block_cycles`` above).

Alignment at four engines
-------------------------

``make ENGINES=4 bench-align`` now passes the engine count to the simulator,
and the bench prints it. Eight seeds (21 to 28) of six trials each passed, 48
alignments at random lane phases with offsets up to 16 words. The epoch
samples of all four lanes were written in core cycles 426 to 648 after the
core reset, the same cycle in every lane each time.

.. code-block:: text

   0.000 ns [align] seed 28, 4 engines a partition
   197.300 ns [align] trial 0, lane clock phases 10.194 9.284 0.551 9.961 ns, epoch offsets 16 15 10 0 words
   717.300 ns [align] trial 0, every lane's epoch sample written in core cycle 500
   48 alignments at 4 engines
   bench-align: 8 passed, 0 failed

Mutant survivors of release 1.0
-------------------------------

Seven mutants survived the release 1.0 mutants check: 4, 13 and 95 at the
top, 13, 14, 90 and 107 at the partition. The unit testbenches catch all but
13, and sign-off does not run them. We applied each by hand to a copy of the
RTL in the build folder and ran the bench on the copy at 3 and 4 engines in
the four-state simulator. A copy changes the module, so every instance carries
the mutant, except where the table says otherwise.

``channels`` gained one phase after its identical-lanes check. The channels of
one slot u in every partition are started again so that all of them dump on
sample 62 of one later block, and those of slot u + 1 are stopped, each
command sent between two runs of its slot. As slot u ends, STOPs are sent for
its channels. The loop engine takes one of these dumps every 5 cycles (12 at 3
engines, 16 at 4), so the first STOP meets some of them on their way, and the
interface (meetings on one resource) now says that such a dump is discarded
and counted. The run then requires:

* at least one discarded dump, and ``DISCARDED_DUMPS`` 0 after a write;
* ``BLOCK_CYCLES`` still 544 at the end of that block, because slot u + 1 is
  disabled and a disabled slot reaches no epoch, although slot u's dumps are
  still held when it runs.

.. list-table::
   :header-rows: 1

   * - mutant
     - change in the copy
     - 3 engines
     - 4 engines
   * - 4 (top)
     - a write never clears ``DISCARDED_DUMPS``
     - fail: ``DISCARDED_DUMPS after a write (0x0128) reads 0x00000001``
     - fail, the same
   * - 107 (partition)
     - ``active_q`` of every engine stuck at 1
     - pass, not caught
     - fail: ``BLOCK_CYCLES ... reads 0x0000023a, expected 0x00000220``
   * - 107, engine 1 alone
     - ``active_in`` of engine 1 tied to 1
     - pass, not caught
     - pass, not caught
   * - 90 (partition)
     - collision compare of the context port inverted, and removed
     - pass, not caught
     - pass, not caught
   * - 13 (partition)
     - lane-side read pointer synchronizer without reset (``lanes`` twice, ``core_reset``, ``dropout``, ``align``)
     - not run
     - pass, not caught
   * - 95 (top)
     - bit 2 of the block-cycle counter's increment inverted, in partition 2 alone
     - pass, not caught (573 read as 577)
     - fail: ``stalled blocks of partitions 0 to 3 took 592 588 593 590 cycles``
   * - 14 (partition), 13 (top)
     - not applied
     -
     -

The discard check was seen to fail on its own bad input. With the STOPs sent
25 cycles early at 3 engines it read no discarded dump (``no dump of slot 2
discarded by the STOPs that followed them``), and 20 cycles late it failed the
same way. At 4 engines it found one or two discards from 25 cycles early to 30
cycles late. The check therefore has a window of about 30 cycles at 3 engines.
It rests on the first STOP of the batch: the command unit took the next one
about 45 cycles later, by which time the loop engine had taken most of the
slot's dumps.

Why the others escape the top-level bench:

* 107. With the mutant, a disabled slot runs again the context that its
  engine read last, which is that of slot u, so it reaches slot u's epoch 68
  cycles later. It stalls only if its own dump is still held then. At 4
  engines the loop engine needs at least 75 cycles for the 16 dumps, so the
  last engines served still hold theirs. At 3 engines the 12 dumps leave in
  about 60 cycles, and a longer wait would also stall the unchanged design. A
  probe in a copy of the bench saw a partition send its dumps in the order of
  engines 1, 2, 3, 0, so engine 1's dump, where sign-off placed the mutant,
  always leaves first.
* 90. A read meets a write to the same word only if an update or a fill for a
  channel lands while that channel's context is prefetched. Both follow the
  channel's own dump or slot within about 150 cycles, even in the burst,
  while its next prefetch comes in the slot before it one block later, and a
  START that meets the prefetch makes the port read the whole context again.
  The inverted compare also repeats reads that meet writes to other words,
  but no run showed a stall from it. We did not confirm that a START of the
  new phase met another slot's prefetch.
* 14. The saturation at 1023 needs an engine run of more than 1023 cycles.
  Engines stall only on a held dump, and the longest run we could make was
  the burst, 619 to 627 cycles with the epochs anywhere in the block.
* 95. The counter then reads 4 or 8 cycles long for every length except
  those of 0 or 2 modulo 8. A stalled run's length depends on the phase of the
  loop engine's 5-cycle frame against the block, which the ports do not fix,
  so the bench has no exact length to expect for one partition. ``restart``
  now gives every partition the same back-to-back dumps against an idle loop
  engine, one partition at a time, and requires the four stalled runs to
  agree within 4 cycles. They read 575, 576, 577 and 573 cycles at 3 engines
  and 591, 592, 588 and 589 at 4 in the sign-off bench, where partition 2's
  577 and 588 would read 581 and 596. The four-state simulator gives 573 for
  partition 2 at 3 engines, which the mutant reads as 577, still within 4 of
  the others. Seeds 21 and 22 of ``restart`` kept within 4 cycles at 3 and 4
  engines, and seed 12 at 5 engines (603 to 607). The bound rests on one
  frame phase per stalled block, which the interface (meetings on one
  resource) now states. The sign-off mutants check catches it at both top
  levels (below).
* 13. The argument of ``tests.rst`` still holds. At the top the deskew epoch
  register is also cleared while the FIFO is not up, one cycle after the same
  reset, and the controller is held by that reset in the cycle between. In
  the partition the lane side resets synchronously, so its clock runs, and the
  two synchronizer stages take the cleared read pointer before the reset
  ends, as their own reset would have left them. The lane resets of
  ``lanes``, ``core_reset`` and ``dropout`` did not separate the mutant.

Coverage and mutants at the derivative levels
---------------------------------------------

We ran ``signoff run signoff/LEVEL.toml --only coverage,mutants -j 3`` at
both derivative levels, each with its own ``--out``, one after the other. The
top ran on the bench of commit 4e6d62b and the partition on that of f1d6b1a,
which differs only at five engines; neither had the ``restart`` check above.
Both end SIGNOFF PARTIAL with the two checks passing.

.. list-table::
   :header-rows: 1

   * - figure
     - grafton_trk_128
     - trk_lane_32
   * - lines
     - 98.6% (1,526 of 1,547)
     - 99.8% (499 of 500)
   * - branches
     - 97.4% (722 of 741)
     - 98.7% (232 of 235)
   * - mutants, all
     - 29 of 30 (96.7%)
     - 27 of 30 (90%)
   * - mutants, control
     - 19 of 20 (95%)
     - 18 of 20 (90%)
   * - survivors
     - 13, 94
     - 13, 14, 17, 90, 96
   * - time (coverage, mutants)
     - 261 s, 1,047 s
     - 274 s, 937 s

The draw at four engines numbers the mutants differently. At the top, 3 is the
release's 4 (the ``DISCARDED_DUMPS`` write, caught by ``channels``), 13 is the
release's 13 in ``u_lane2.u_deskew.epoch_q`` and 94 is the release's 95 in
``u_lane2``'s counter. At the partition, 13, 14 and 90 are the release's, and
two are new:

.. code-block:: text

   survivor 17 (all): rtl/trk_engine.sv:51: g_engine[3].u_engine.running_q stuck at 1
   survivor 96 (control): rtl/trk_lane_refill.sv:50: u_refill.request[1] stuck at 1 as the condition of 'if (request[e]) begin', in the logic of u_refill.block_q

After the ``restart`` check we ran the mutants again, ``-j 2`` for each level
side by side, on the bench of commit 0c3a60c: the top at four engines with
coverage, and the released top at three. The release's figures are those of
``tests.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - grafton_trk, release 1.0
     - grafton_trk, now
     - grafton_trk_128, first run
     - grafton_trk_128, now
   * - mutants, all
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - mutants, control
     - 19 of 20 (95%)
     - 20 of 20 (100%)
     - 19 of 20 (95%)
     - 20 of 20 (100%)
   * - survivors
     - 4, 13, 95
     - 13
     - 13, 94
     - 13
   * - ``DISCARDED_DUMPS`` write mutant (4 and 3)
     - survived
     - caught by ``channels``
     - caught by ``channels``
     - caught by ``channels``
   * - partition 2's counter mutant (95 and 94)
     - survived
     - caught by ``restart``
     - survived
     - caught by ``restart``

Coverage of grafton_trk_128 stayed at 98.6% of lines and 97.4% of branches.
The mutants took 1,032 s (grafton_trk) and 1,292 s (grafton_trk_128).

The released partition, run the same way (``--only mutants -j 2``), still
catches 28 of 30 (93.3%) and 18 of 20 in control logic (90%), as in release
1.0, with the same survivors 13, 14, 90 and 107 (engine 1's ``active_q``
stuck at 1), for the reasons above. We did not run the mutants of
trk_lane_32 again after the ``restart`` check.

Partition survivors at four engines
-----------------------------------

We ran the mutants of trk_lane_32 again on the bench of commit 154cffe, which
has the ``restart`` check:

.. code-block:: text

   signoff run signoff/trk_lane_32.toml --only mutants -j 2 --out build/signoff/trk_lane_32.mut
   PASS  mutants      2 of 2 items passed, 1048 s
   survivor 13 (all): rtl/trk_sync.sv:16: u_fifo.u_read_sync.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_fifo.u_read_sync.stage1_q
   survivor 14 (all): rtl/trk_lane_sequencer.sv:105: '&block_cycles_q' stuck at 0, in the logic of u_sequencer.block_cycles_next
   survivor 17 (all): rtl/trk_engine.sv:51: g_engine[3].u_engine.running_q stuck at 1
   survivor 90 (control): rtl/trk_lane_context.sv:137: 'memory_write_address == memory_read_address' inverted, in the logic of g_engine[1].u_context.collision
   survivor 96 (control): rtl/trk_lane_refill.sv:50: u_refill.request[1] stuck at 1 as the condition of 'if (request[e]) begin', in the logic of u_refill.block_q

It caught 27 of 30 (90%) and 18 of 20 in control logic (90%), as before the
``restart`` check, with the same five survivors.

To see what each survivor changes at the partition's ports, we made copies of
the RTL in the build folder in which ``trk_lane`` runs two partitions side by
side on the same inputs, the unchanged one and one carrying the mutant. The
mutant drives the outputs, and in every core cycle out of reset every output
of the two is compared in four states, valid or not. A copy changes the
module, so all four partitions carry the mutant. A probe in the mutated unit
counts the cycles in which the mutant is active. Each copy ran the twelve runs
of the bench list of designs/trk_lane_32.json in the four-state simulator at
four engines, about 45 s a copy on two threads.

.. list-table::
   :header-rows: 1

   * - mutant
     - change in the copy
     - outputs differing (cycles, 12 runs)
     - bench
     - probe, range over the runs
   * - 17
     - engine 3's ``running_q`` stuck at 1
     - 0
     - 12 pass
     - the stuck value differs from the register's at 120 to 11,780 engine edges
   * - 96
     - engine 1's ``block_q`` loaded in every cycle
     - 0
     - 12 pass
     - engine 1 waits behind engine 0 in 0 to 2,110 cycles; the loaded block differs from the held one in up to 1,070,052 cycles, and in none at a send
   * - 96 in engine 3
     - engine 3's ``block_q`` loaded in every cycle
     - ``code_req_block`` in ``burst``
     - ``burst`` fails
     - 
   * - 90
     - engine 1's collision compare inverted
     - 2,529, all in ``restart``
     - 12 pass
     - reads that meet a write: to their own word 0, to another word up to 3,712; longest prefetch 14 cycles (9 elsewhere)
   * - 14
     - block-cycle counter without its saturation
     - 0
     - 12 pass
     - partition 0's longest engine run 609 cycles (``link``), 592 (``restart``), 584 (``burst``)

The third row checks the method. Moved to engine 3, the same change fails the
bench:

.. code-block:: text

   BENCH FAIL 59934.593 ns [burst]: record of channel 90 dump 1 is 5a1000013426099e 0000764f033335b9, expected 5a10000134260998 0000764f033335b8

We conclude the following for each survivor.

* 17 cannot be seen at the ports. The engine clock is gated to the
  sequencer's steps, and after a reset the first engine edge is a start.
  Inside a slot ``running_q`` is 1 anyway. Outside one the stuck bit only lets
  ``cycle_q`` count on, at the last edge of a block and while the core reset
  holds the gate open, and every start loads ``cycle_q`` again. The sample
  valid flag is high only in cycles 1 to 64 of a slot, so the engine steps
  exactly as before. Under reset ``done_q`` and the refill flag are held at 0,
  and ``first_block_q`` is loaded in cycle 1 of each slot before it is read.
  What remains is a refill flag inside the engine that a random ``cycle_q``
  may raise at the first start after power-up, and the partition takes
  refill requests only at the end of a slot, never at a start.
* 96 cannot be seen at the ports. The held block is read only when the
  request is sent. Requests are made at the edge that ends a slot, and the
  engine's refill block register keeps the finished slot's value there,
  because no sample is stepped between the last cycle and the start. It takes
  the new context's value one engine edge later at the earliest. The port
  sends the lowest engine first, one a cycle, so engine 1 goes out in the
  first or second cycle after its request and still reads the finished slot's
  block. Engines 2 and 3 can wait longer, which is why the third row fails.
* 90 can be seen, and the earlier argument (above, and in tests.rst) missed
  it. In ``restart`` a START for the channel of slot 5 of engine 1 in
  partition 1 landed as slot 4 ended, with slot 5's context already
  prefetched. Both copies read the context again, twice, because the START's
  later writes marked it restarted again. In the mutant every read that met a
  START write to another word of that channel was repeated, so slot 5 started
  5 cycles later (52.716 us against 52.711 us). That block still ran 592
  cycles in both, because a dump stall later in it absorbed the delay, but
  three other blocks of the run were 6 cycles longer with the mutant
  (partition 1 570 against 564, partition 0 566 against 560, partition 2 558
  against 552). Records keep their content and leave a few cycles later. The bench missed this because the blocks with
  these STARTs also stall on the first dumps of the new runs, and the
  interface said that the prefetch is read again but not how long the slot
  may wait for it. The interface now gives that bound, and ``restart``
  catches 90 with it (below).
* 14 needs an engine run of more than 1023 cycles. Partition 0 ran at most
  609 cycles here, and the longest run on record is the burst's 627 in the
  sign-off bench (above). Engines wait only for a held dump or for a context read again after a
  command. The loop engine takes a dump every 5 cycles and never waits for
  the queue, a channel reaches at most one epoch in 1023 samples (16 blocks)
  at one chip a sample, and the interface bounds even the burst of a dump
  from every channel to 831 cycles. We have not proved that no pattern of
  dumps and commands passes 1023 cycles.
* 13 keeps the argument of the release (above).

We ran the copies of 17, 96 and 90 again on eight runs with other seeds
(``workload`` 21, ``channels`` 21 and 22, ``restart`` 21 and 22, ``dropout``
21, ``link`` 21, ``core_reset`` 21). 17 and 96 changed no output in any of
them. 90 changed outputs in both ``restart`` runs (70 and 845 cycles, longest
prefetch 16 and 17 cycles) and in no other, and every bench run passed, so
it shows in ``restart`` at every seed we tried and is caught at none.

``workload`` with seed 21 failed in all three copies, with no output
differing, and it fails the same way on the unchanged RTL at 3 and 4 engines:

.. code-block:: text

   273633.300 ns [workload] 300 blocks, 0 records, block cycles 544
   BENCH FAIL 273729.300 ns [workload]: no records in the workload

The run draws each satellite's starting chip at random, and at seed 21 no
channel reaches its code epoch within the 300 blocks (GPS chips at most 774,
where 783 is needed, and Galileo chips at most 3718 of 4092). The design is
not at fault. The run's check that records arrive rests on its seed, and seeds
1, 2, 22 and 23 give 20 to 28 records. The listed seed 1 is not affected.

The copies, their probes and the mutants folder stay in the build folder. We
added no check in that round, so the mutants were not run again.

Mutant 90 caught by ``restart``
-------------------------------

A probe on engine 1's context port shows what the slot waits for. When the
first write of a START lands two cycles before the slot is due, the port
sees the channel marked, reads the 8 words again (a cycle to begin, 8 reads,
a cycle for the last word's data) and finds the channel marked again by the
START's later writes, so it reads them once more. That is two reads of 11
cycles, and the slot starts 22 cycles late. A bound of the START's 9 writes
plus one read of the 8 words (about 17 cycles) would be too short, because
the port reads twice. The interface (meetings on one resource) now states
the read of 11 cycles, the second read and the limit of 22 cycles. With the
mutant every read that meets one of the START's writes to another word
waits, so the first read takes 6 cycles more.

``restart`` now checks the limit after its stalled blocks. It restarts one
quiet channel a block, so that no dump stalls the block, and sends the START
at a chosen cycle after the block's last word leaves the PHYs. The landing
time of a command is not specified, so engine 1 of partition 0 takes a
sweep of 16 send times, one cycle apart, across the end of the slot before
its channel's. The sweep must reach a block of at least 562 cycles, or the
run fails. Every other engine of every partition then takes two STARTs, one
and three cycles before the sweep's longest block, and at least one of them
must delay its block. ``BLOCK_CYCLES`` is read and cleared after each block
and must not exceed 566 (544 plus 22).

We ran ``restart`` in the four-state simulator with the bench's files at
``TRK_ENGINES=3`` and ``4``, on the RTL and on a copy in the build folder in
which the compare of ``trk_lane_context`` is inverted for
``dut.u_lane0.g_engine[1].u_context`` alone (the instance is picked by its
hierarchical name), as sign-off applies it.

.. list-table::
   :header-rows: 1

   * - engines, seed
     - RTL, longest block of the sweep
     - RTL, other engines
     - mutant
   * - 4, 12
     - pass, 566
     - 562 to 566
     - fail, 567
   * - 4, 21
     - pass, 566
     - 562 to 565
     - fail, 568
   * - 4, 22
     - pass, 565
     - 563 to 566
     - fail, 567
   * - 4, 23
     - pass, 565
     - 560 to 564
     - fail, 567
   * - 3, 12
     - pass, 566
     - 562 to 566
     - fail, 567
   * - 3, 21
     - pass, 566
     - 564 to 566, and 544 for 7 STARTs that came after the slot had started
     - fail, 567
   * - 3, 22
     - pass, 566
     - 562 to 564
     - fail, 568
   * - 3, 23
     - pass, 566
     - 562 to 566
     - fail, 567

The first failure of the mutant at four engines, seed 12:

.. code-block:: text

   BENCH FAIL 119477.300 ns [restart]: BLOCK_CYCLES 567 with a START for channel 15 meeting its prefetch, expected at most 566

With ``+keep_going`` the mutant's sweep at seed 12 gives blocks 6 cycles
longer than the RTL's at every send time (561 to 572 at four engines, 560
to 572 at three), and 7 and 6 of its 16 blocks exceed 566. On the RTL no
block of any run exceeded 566. With the sweep moved 54 cycles earlier, where
no START meets a prefetch, the run fails as it should:

.. code-block:: text

   BENCH FAIL 133553.300 ns [restart]: no START met the prefetch in the last cycles before its slot: longest block 544 cycles

The sign-off bench passes at both partition levels and, as the same bench
serves them, at both top levels:

.. code-block:: text

   signoff run signoff/trk_lane_32.toml --only bench -j 2 --out build/signoff/b4
   PASS  bench        16 of 16 items passed, 130 s
   signoff run signoff/trk_lane.toml --only bench -j 2 --out build/signoff/b3
   PASS  bench        16 of 16 items passed, 137 s
   signoff run signoff/grafton_trk.toml --only bench -j 2 --out build/signoff/top3
   PASS  bench        20 of 20 items passed, 128 s
   signoff run signoff/grafton_trk_128.toml --only bench -j 2 --out build/signoff/top4
   PASS  bench        20 of 20 items passed, 122 s

The sweep and its 46 blocks take ``restart`` from 128 to 200 us of
simulated time at four engines and from 116 to 175 us at three. The totals
that sign-off reports for its two parallel jobs differ by more than that
explains: 59 s and 54 s for this bench at three engines against 44 s and
35 s for the previous one, but 48 s against 51 s at four. We therefore ran
the twelve compiled runs of trk_lane one at a time, old and new in turn:

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``restart``, three engines
     - 1.64 s
     - 2.36 s
   * - all twelve, three engines
     - 48.9 s
     - 48.2 s
   * - ``restart``, four engines, three runs each
     - 1.8 to 1.9 s
     - 2.6 to 3.2 s

The check adds under a second and a half to ``restart``. The other runs
are unchanged, and their spread of about a second hides the addition in the
total, which was above 40 s on this machine before the change as well.

Sign-off's mutants check was not run again, so survivor 90 stands in the
last report until the next sign-off.

Not checked
-----------

* Gatesim was not run at either derivative level, and the released levels'
  coverage was not run again.
* The 40 s total of the bench was not measured on a free machine (above).
* The burst figures are taken at ``nav_out``. The cycle at which the last dump
  leaves its partition is not visible at the ports, and the printed figure
  bounds it from above.
* The discard check depends on the command unit taking a STOP about 45
  cycles after the one before, which the interface does not state, and holds
  over a window of about 30 cycles at 3 engines.
* The partition's survivors 13, 14 and 107 (engine 1 alone) are still not
  caught by the top-level bench. At four engines 17 and 96 were shown to
  change no output in any run, and 14 was not proved out of reach. 90 is
  caught by ``restart`` in a copy of the RTL, but the mutants check was not
  run again. 13 at the top also survives. 95 is caught in the sign-off
  bench, but not at 3 engines in the four-state simulator.
* The sign-off totals at three engines were 10 to 19 s higher with the
  prefetch check in two pairs of runs, while the runs one at a time differ
  only in ``restart`` (0.7 s). We put this down to the machine's load but
  did not measure it on a free machine.
* The lockstep copies ran from unknown registers in four states only, and
  the partition's mutants at three engines were not run again.
* ``workload`` needs a seed whose random chips bring an epoch within its 300
  blocks, which seed 21 does not.
