Release 1.3
===========

Release 1.3 takes the event counter rule and ``ID`` of release 1.2 into the
sources, mends eight functional faults of the release 1.2 RTL, and lays out
every level again: ``trk_lane`` and ``grafton_trk`` at 96 channels,
``trk_lane_32`` and ``grafton_trk_128`` at 128. Release 1.3 is commit
7c54528: one clean clone of it ran ``make signoff`` and then ``make handoff``
(``signoff-10.rst``), which gave SIGNOFF PASS at all four levels, passed every
own check and read every view back.

* The clean run of commit 41cb101 (``signoff-9.rst``) passed both partitions
  and failed the 96-channel top on routing (27 markers at the partitions'
  north edge and the queue memory). It was stopped for the mend.
* Commit 241801a mends the top's floorplan. A clean clone of it passed ``make
  signoff`` at every level, and its hand-off read-back failed only on the two
  pin tables of the integration notes, which 7c54528 regenerates.

What changed from release 1.2
-----------------------------

* The counter rule, which release 1.2 placed as a functional ECO
  (``eco1.rst``), is in the RTL, the specification, the interface and the
  testbenches. ``ID`` stays 0x4754_5202. The ECO levels
  ``grafton_trk_eco1`` and ``grafton_trk_128_eco1`` are not built any more;
  their scripts and patch stay in the tree and run at commit 367fbc7.
* Eight faults are mended, each with a test that fails on the release 1.2 RTL
  (commit 6741368, the release 1.2 sources with the counter rule applied) and
  passes on 41cb101 at 3 and 4 engines. The table below gives each test and
  its failure.
* Documents: the two wrong figures (bridge latency, supply grid) and the
  outcomes a reader had to guess, in the specification, the interface and the
  integration notes.
* Floorplan: the top's core starts whole rows higher until the partitions'
  north edge is at most 30 nm above an M4 track, and the queue memory sits
  with an M5 track at most 24 nm outside its pin edge (``signoff-9.rst``).
* Flow: the ECO stage of both levels runs a second repair round on extracted
  wires where timing still misses after its first one, and the top's ECO
  stage takes the hold buffers off input paths under its setup margin, whose
  hold repair then pads them again to its own 5 ps margin, and aims setup at
  15 ps. ``hresetn`` is timed as an AHB input (2.0 ns budget), without its
  reset crossing entry.

The eight faults
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - mend
     - test
     - failure on the release 1.2 RTL
   * - 1. AHB transfers in the first two ``hclk`` cycles after ``hresetn`` rises end OKAY and do nothing
     - ``hresetn`` is AHB-Lite's synchronous reset of the ``hclk`` side, with no synchronizer; ``hreadyout`` resets high
     - top and AHB unit testbenches drive ``ahb_hready`` from a bus model (high whenever this slave was not selected in the previous address phase); runs ``core_reset`` and ``registers``, ``trk_host_ahb_tb``
     - ``HREADYOUT 0 while hresetn is low``; ``PLL_GAL written at the first hclk edge after hresetn reads 0xfac7fbfc, expected 0x05380403``; ``read of STATUS at the first hclk edge after hresetn, core in reset, ended OKAY``
   * - 2. A write whose address phase meets the fall of ``hresetn`` writes whatever HWDATA holds
     - as 1
     - ``core_reset``, ``trk_host_ahb_tb``
     - ``CODE_DATA1 after a write whose address phase met hresetn reads 0x03022a30, expected 0xf6dca39c``
   * - 3. The empty integration after a START at the code epoch steers both loops with errors of 18182
     - CORDIC angle 0 for (0, 0); code pair's y rounded toward zero
     - ``restart``; ``trk_loop_tb`` case ``case_empty``
     - ``first record of channel N after its restart has ... errors 47064706``; loop unit ``record 0210000147064706, expected 0210000100000000``
   * - 4. Integrations across a time with no lane joined are valid
     - the first pop after the gap writes zeros in every partition
     - ``dropout``; ``trk_deskew_tb``
     - ``channel 32 gave 0 invalid records across the time with no lane joined, expected 1``
   * - 5. A gain write during a dump mixes old and new gains
     - both gains taken in one cycle
     - ``trk_loop_tb`` case ``case_register_writes``
     - ``record ... follows neither register value`` (PLL_GPS 32, DLL_GPS 13, PLL_GAL 14, DLL_GAL 32 of 96 records)
   * - 6. A ``WEIGHTS`` write during the weighted sum mixes two weightings
     - gamma and kappa held for the five steps
     - ``trk_loop_tb`` case ``case_register_writes``
     - ``record ... follows neither register value`` (96 and 55 of 96 records at writes every 3 and 7 cycles)
   * - 7. A lane that cannot join goes back to seek without a flag
     - the overflow flag is set each time a waiting lane gives up at level 24
     - ``registers``; ``trk_deskew_tb``
     - ``LANE_ERROR after three faults reads 0x00000402, expected 0x00000422``; ``lane 0 gave up 0 times in 3 epochs``
   * - 8. A code epoch on a block's last sample gives a second dump of one sample
     - the epoch takes the carry of the step that led to the sample, kept in context word 2 bits 29 and 30
     - ``restart``; ``trk_engine_tb`` slots ``updated_run``
     - ``channel N gave 2 records after its START with the epoch on the last sample of the first block, expected 1`` (48 of 96 channels)

The top testbench cannot place a register write in a chosen core cycle of a
dump, so faults 5 and 6 are tested in the loop engine's unit testbench, which
drives the register inputs directly.

Tests outside sign-off
----------------------

These ran on the development tree at 241801a, whose sources equal the
release's, and are not part of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make bench-align`` and ``make ENGINES=4 bench-align``
     - 48 of 48 alignments at each configuration (seeds 21 to 28)
   * - ``make ENGINES=4 test-dump-burst`` (review case D1)
     - 128 dumps in one block, engine run 619 cycles, last record 719 cycles after the block's last sample (limit 831)
   * - ``make bench-workload-seeds``
     - 96 of 96 channels dumped and 544 block cycles at each of seeds 21 to 28
   * - ``make test-latency`` and ``make ENGINES=4 test-latency``
     - 17.86 ns from lane pin to sample buffer (limit 30.08 ns)

Open or weak
------------

* The code error's exact angle lies within +-8192, but the CORDIC's rounding
  takes it to at most +-8524 (at x = y = 14) and a few units past +-8192 for
  large pairs. No clamp was added, because the code error goes straight from
  the CORDIC into the filter's multiplier.
* A carrier vector on the y axis with a component of magnitude 1, such as
  (0, -1), still gives +-18182 through the CORDIC's rounding. Only the empty
  integration's (0, 0) is mended.
* The first pop after a time with no lane joined writes zeros in every
  partition, so the realigned epoch sample is lost and ``EPOCH_TIME<k>``
  next changes one epoch later.
* ``ahb_hreadyout`` is high from the first ``hclk`` edge at which ``hresetn``
  is low, not between the fall and that edge: a combinational path from
  ``hresetn`` could not meet both AHB port budgets.
* The top testbench covers fault 4 with the last lanes leaving after lane 0,
  not with all four lane resets together; the deskew unit testbench covers
  the joined set emptied by an overflow. Fault 8's top run relies on about
  half the channels having a positive code error (48 of 96, 32 of 128); the
  engine unit testbench is deterministic.
* Mutants that the release's sign-off bench does not catch
  (``signoff-10.rst``): ``trk_lane`` 13, 14 and 106 (control),
  ``trk_lane_32`` 13, 14, 17 and 96 (control), and 13 and 101 (control) at
  both tops. 13 and 14 at the partitions, 13 at the tops and 17 and 96 at
  four engines survived in earlier releases too.

  * 106 holds ``active_q`` of engine 1 at 1, so the engine steps through a
    stopped slot on the context left in its prefetch buffer. Dumps, refills
    and the write-back of that slot are masked, and the one effect at the
    ports is a stall when that context reaches its code epoch while the
    engine's dump is still held. Commit 32580a7, after the release, adds
    that case to the ``channels`` run for every engine of every partition.
    The mutant placed in each of the 28 engine instances then fails the run
    (``BLOCK_CYCLES`` 0x22d to 0x27a against 0x220). At 32580a7 sign-off's
    mutant check gives ``trk_lane`` 28 of 30 and 20 of 20 (control) in a
    run of continuous integration (12 min 54 s, clean clone, empty HOME),
    and the bench, coverage and mutant checks of ``trk_lane_32`` (27 of 30,
    19 of 20) and ``grafton_trk_128`` (29 of 30, 19 of 20) pass with the
    survivors above.
  * 101 inverts the step condition of the engine's first-sample flag, which
    then stays set for samples 1 to 64 of the slot instead of sample 0 only.
    We take it as equivalent at the ports. The sequencer gives a sample in
    cycles 1 to 64 of every running slot and in no other cycle (a k-induction
    proof of the sequencer, not committed), and within a slot "phase below
    the code frequency" equals the kept carry of the step before. A
    simulation copy that compared the two rules in every engine saw no
    difference in the 12 runs at 3 and 4 engines.
  * 17 holds ``running_q`` of engine 3 at 1 (4 engines). The engine's clock
    is gated off except on sequencer steps and one tail edge at a block end,
    on which there is no sample, so nothing differs at the ports. 96 loads
    engine 1's held refill block on every request; that block is always sent
    within two cycles, before it can change. Both are argued and watched in
    simulation, not proved.
* The release 1.2 ECO levels and their goal on cells added (900) stay as
  recorded in ``release-1.2.rst``; they are not built any more, so that goal
  is neither met nor judged.
* DRC ran on the deck's default window sample, and power and IR drop are
  estimates on the memories' typical-only views.
