Release 1.2
===========

Release 1.2 is commit 118c616. It changes the write rule of the event
counters ``LOST_RECORDS``, ``DISCARDED_DUMPS`` and ``BLOCK_CYCLES`` and sets
``ID`` to 0x4754_5202, as a functional ECO on the routed databases of both
released tops: ``grafton_trk_eco1`` over the released ``trk_lane`` and
``grafton_trk_128_eco1`` over the released ``trk_lane_32``. One clean clone of
118c616 ran ``make signoff`` and then ``make handoff``, each as one command
(``signoff-8.rst``). The commits after 118c616 change only documents, run
records, pictures and the ECO folder's placement links (below).

An earlier build of release 1.2, commit 823c1a2 (``signoff-7.rst``), copied
the changed registers' fan-in cones into the routed database and added 1,933
and 2,015 cells. 118c616 replaces it: the same RTL, documents and layouts of
the released levels, with the new rule placed as patch logic in front of the
changed registers (``eco1.rst``).

What changed from release 1.1
-----------------------------

* The counter rule (doc/interface.rst, Event counters, and the meetings and
  resets tables), the new ``ID`` and how a driver tells the two rules apart
  (doc/integration.rst, Event counters in the driver). The RTL, these texts
  and the testbench's runs for them are one patch, eco/eco1.patch, applied
  by the build to a copy of the sources.
* Two ECO levels, built by a patch stage on the released tops' final
  databases, the released ECO stage and the released stream (``eco1.rst``).
  The patch logic (eco/eco1_rectify.sv, 433 cells) takes the released
  next-state nets and gives the changed registers their new ones, so no
  released cell is removed. Each top has 29 spare clusters of 12 cells with a
  tie cell, 1% of its cells, for the next change at the top.
* ``make signoff`` builds and signs off six levels and runs the project's own
  checks on both ECO tops with their partitions, with the released top's and
  the ECO top's sign-off runs one after the other in each configuration;
  ``make handoff`` gathers release 1.2, the ECO tops with the released
  partitions' views.
* The own flat timing and clock tree checks count the spare flip-flops, whose
  clocks are tied low, apart from the unclocked registers.
* The released testbench's ``workload`` run gives records from every channel
  at every seed, and the ``channels`` run's discard check no longer rests on
  the command unit's pace (review of release 1.1).
* A unit testbench of the register block (in the patch) checks every write
  that meets an event or a run ending in its own cycle, which the top
  testbench cannot place from outside; ``make eco-mutants`` catches 41 of 41
  mutants of the changed lines at 3 and 4 engines with it.
* Continuous integration runs the lock, design and testbench checks of both
  ECO levels on the patched copy, and the patched host unit testbenches.

Signed off
----------

* ``trk_lane`` and ``trk_lane_32``: SIGNOFF PASS, 28 checks each.
  ``grafton_trk`` and ``grafton_trk_128``: SIGNOFF PASS, 29 checks each. The
  layouts of these four levels are those of release 1.1, with its figures.
* ``grafton_trk_eco1`` and ``grafton_trk_128_eco1``: SIGNOFF OPEN, 29 checks
  pass at each, ``frozen`` (no released cell moved, resized or removed, the
  29 spare flip-flops as listed exceptions), ``equiv`` against the patched
  synthesis, ``rtl`` against the patched RTL, slack (setup +20.7 and +13.3
  ps, hold +14.9 and +15.9 ps), DRC and LVS included. The goal on cells added
  is open (below, and signoff/pending). They are not signed off.
* The project's own checks on all four tops with their partitions: flat
  timing in both modes at SS and FF, the eight Gray buses, the clock trees
  across levels, the scan shift, the four-state reset check (on the patched
  sources for the ECO tops), the floorplan and target checks and the IR sums.
* ``make handoff``: every view of release 1.2 read back in both
  configurations.
* Continuous integration of 118c616 in a clean clone with an empty ``HOME``:
  passed in 34 min 25 s while the sign-off run shared the machine.

Review cases E1 to E5 of the ECO have their rows in doc/design_review.rst.

Weak or not run
---------------

* The ECO levels miss their goal on cells added: 977 and 974 cells added
  against the plan's 900. The patch logic (433) and the spares (377) are
  within the plan's estimate; the repair that closes timing and slew on the
  released floorplan adds 167 and 164 more (``eco1.rst``). They are SIGNOFF
  OPEN on that goal alone, and it stands in signoff/pending. The pending list
  that the clean run read still gave the first method's figures as its
  reason.
* The ECO folder's floorplan check at 96 channels wrote its report through
  the link to the released placement at the same moment as the released
  top's own check of the same placement, so its summary line was lost; its
  exit status passed (``signoff-8.rst``). The placement's files are linked
  one by one since the commit after 118c616, which has not yet run in a whole
  ``make signoff``.
* The register block's unit testbench covers no count near 0xFFFF_FFFF and no
  wrap-around; sign-off's equivalence of the ECO tops with the patched
  synthesis covers those values, the bench does not.
* The top testbench cannot place an event in the core cycle of a write; the
  four mutants of that cycle are caught by the unit testbench alone
  (``eco1.rst``).
* The ECO bench's ``hresetn`` case saw the cut write-back land in every run,
  never the other outcome that the interface allows. The core reset case's
  margin of fresh drops over the stale value is 3 to 5 records and depends on
  the seed, and the stale value is written back twice (over a count of 0,
  then over the fresh drops), where software writes it once.
  ``DISCARDED_DUMPS`` counts 8 events at three engines and 16 at four in the
  exact-count check.
* "A run that ends in the cycle of the write" is taken by the unit testbench
  as the run that stands in the block's pair register when the write lands;
  a run whose ``block_done`` falls in the write's own cycle is always kept.
  The documents do not say which is meant.
* The ``channels`` run's check that at least one dump is discarded still
  rests on when the first STOP of the batch lands; at four engines it has 10
  to 20 cycles of margin on the early side.
* With a code phase of exactly zero on the last sample of a block, a channel
  whose loop raises its code frequency can dump again in the next block. The
  specification's epoch rule allows it and neither document states the
  outcome; the workload bench draws random phases at the epoch.
* Power and IR drop come from the workload run, which gives records from
  every channel; they rest on the memories' typical views and are estimates.
* The testbench's runs take over the sign-off command's 40 s budget for gate
  simulation and mutants on a loaded machine (a note, not a failure).
* DRC ran on the command's default sample of windows (224 of 1,116 at the
  96-channel ECO top, 252 of 1,260 at the 128-channel one).
* The surviving partition mutants of release 1.1 are unchanged, since the
  partitions are; sign-off's draw at the ECO levels left survivor 13
  (``trk_lane_deskew.sv:82``).
