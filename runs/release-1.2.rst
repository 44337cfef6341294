Release 1.2
===========

Release 1.2 is commit 823c1a2. It changes the write rule of the event
counters ``LOST_RECORDS``, ``DISCARDED_DUMPS`` and ``BLOCK_CYCLES`` and sets
``ID`` to 0x4754_5202, as a functional ECO on the routed databases of both
released tops: ``grafton_trk_eco1`` over the released ``trk_lane`` and
``grafton_trk_128_eco1`` over the released ``trk_lane_32``. One clean clone of
823c1a2 ran ``make signoff`` and then ``make handoff`` (``signoff-7.rst``).
The commits after 823c1a2 change only documents and run records.

What changed from release 1.1
-----------------------------

* The counter rule (doc/interface.rst, Event counters, and the meetings and
  resets tables), the new ``ID`` and how a driver tells the two rules apart
  (doc/integration.rst, Event counters in the driver). The RTL, these texts
  and the testbench's runs for them are one patch, eco/eco1.patch, applied
  by the build to a copy of the sources.
* Two ECO levels, built by a patch stage on the released tops' final
  databases, the released ECO stage and the released stream
  (``eco1.rst``). Each has 31 spare clusters of 12 cells for the next change
  at the top.
* ``make signoff`` builds and signs off six levels and runs the project's own
  checks on both ECO tops with their partitions; ``make handoff`` gathers
  release 1.2, the ECO tops with the released partitions' views.
* The own flat timing and clock tree checks count the spare flip-flops, whose
  clocks are tied low, apart from the unclocked registers.
* The released testbench's ``workload`` run gives records from every channel
  at every seed, and the ``channels`` run's discard check no longer rests on
  the command unit's pace (review of release 1.1).
* Continuous integration runs the lock, design and testbench checks of both
  ECO levels on the patched copy.

Signed off
----------

* ``trk_lane``: SIGNOFF PASS, 28 checks; ``trk_lane_32``: SIGNOFF PASS, 28
  checks; ``grafton_trk_128``: SIGNOFF PASS, 29 checks. ``grafton_trk``:
  SIGNOFF PASS, 29 checks, in a run made again alone in the same clone and build after its run in ``make signoff`` was killed for want of memory. The layouts of these four levels are byte-identical to release
  1.1's.
* ``grafton_trk_eco1`` and ``grafton_trk_128_eco1``: SIGNOFF OPEN, 29 checks
  pass at each, ``frozen`` (no released cell moved, the removed gates and
  spare flip-flops as listed exceptions), ``equiv`` against the patched
  synthesis, ``rtl`` against the patched RTL, slack (setup +20.4 and +13.5 ps,
  hold +14.9 and +15.9 ps), DRC and LVS included. The goal on cells added is
  open (below, and signoff/pending). They are not signed off.
* The project's own checks on all four tops with their partitions: flat
  timing in both modes at SS and FF, the eight Gray buses, the clock trees
  across levels, the scan shift, the four-state reset check (on the patched
  sources for the ECO tops), the floorplan and target checks and the IR sums.
* ``make handoff``: every view of release 1.2 read back in both
  configurations.
* Continuous integration of 823c1a2 in a clean clone with an empty ``HOME``:
  passed in 25 min 23 s.

Review cases E1 to E5 of the ECO have their rows in doc/design_review.rst.

Weak or not run
---------------

* The ECO levels miss their goal on cells added: 1,933 and 2,015 cells added against the
  plan's 900, because the copied cones and their repair are about three times
  the plan's estimate of the new logic (``eco1.rst``). They are SIGNOFF OPEN
  on that goal alone, and it stands in signoff/pending.
* The sign-off run of ``grafton_trk`` inside ``make signoff`` was killed by
  the kernel for want of memory, with five sign-off runs on the machine; it was
  run again alone in the same clone and build (``signoff-7.rst``). The
  Makefile after 823c1a2 runs the released top's and the ECO top's sign-off
  one after the other in each configuration; that order has not yet run in a
  whole ``make signoff``.
* ``make handoff`` was run as its two configuration steps, one after the
  other, in the same clone, so that the first could start while the second
  configuration's sign-off was still running (``signoff-7.rst``).
* Four mutants of the patch's changed lines survive the ECO bench, each an
  event in the same core cycle as a write (``eco1.rst``), so ``make
  eco-mutants`` fails. The sign-off command's own draw of mutants at the ECO
  levels passed.
* The patch's testbench has a word slip in one comment and one failure
  message ("read normal the core reset" for "read before the core reset"),
  found after the run and left as signed off.
* The ECO bench's core reset case checks only the floor at zero after the
  late write-back, and its ``hresetn`` case saw the cut write-back land in
  every run, never the other outcome. ``DISCARDED_DUMPS`` counts 8 events at
  three engines and 16 at four in the exact-count check.
* The ``channels`` run's new count of records and discards is independent of
  the command unit's pace, but its check that at least one dump is discarded
  still rests on when the first STOP of the batch lands; at four engines it
  has 10 to 20 cycles of margin on the early side.
* With a code phase of exactly zero on the last sample of a block, a channel
  whose loop raises its code frequency can dump again in the next block. The
  specification's epoch rule allows it and neither document states the
  outcome; the workload bench now draws random phases at the epoch.
* Power and IR drop come from the new workload run, which gives records from
  every channel; they rest on the memories' typical views and are estimates.
* The testbench's runs take over the sign-off command's 40 s budget for gate
  simulation and mutants on a loaded machine (a note, not a failure).
* DRC ran on the command's default sample of windows.
* The surviving partition mutants of release 1.1 (13, 14, 107 at three
  engines; 13, 14, 17, 96 at four) are unchanged, since the partitions are.
