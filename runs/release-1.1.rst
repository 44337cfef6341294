Release 1.1
===========

Release 1.1 adds the 128-channel configuration to release 1.0: the frozen RTL
at four engines, laid out and signed off as ``trk_lane_32`` and
``grafton_trk_128`` beside the released ``trk_lane`` and ``grafton_trk``,
whose layouts are unchanged. It is commit 108f7d8. One clean clone of
7582fb5 ran ``make signoff``, then pulled 108f7d8, which changes only how
the hand-off writes the tops' timing models, and ran ``make handoff``
(``signoff-6.rst``). The commits after 108f7d8 change only documents and run
records.

What changed from release 1.0
-----------------------------

* The flow scripts serve both configurations. ``ENGINES`` selects the levels
  in the Makefile, and each module's ``setup.tcl`` sets what differs: the
  partition's proportions (91 by 140 for the derivative) and the top's
  partition level and M9 strap pitch (each net every 10.4 um in the
  derivative, 14.4 um in the release).
* The partition's ECO stage repairs the scan enable tree with its case
  analysis lifted. The enable is constant in both modes, so a weak buffer in
  its tree went unseen by the flow and left 19 pins over the slew limit in
  the derivative's partition. The released partition's layout did not change.
* The top testbench runs at both engine counts with committed cases for each,
  checks the burst of review case D1 at four engines, and catches the
  release's mutant survivors top 4 and 95 and partition 90. The last needs
  the limit of 22 cycles on the slot delay after a START that meets its
  channel's prefetch, which the interface now states.
* The specification says that a dump leaves its engine at its epoch, as the
  RTL does; it said at the end of the slot.
* The project's own checks and the hand-off are named by level and run for
  both configurations; ``make signoff`` and ``make handoff`` do both side by
  side. The hand-off's port figures leave out clock ports and ports held by
  case analysis, which have no data path, and the tops' timing models are
  written from the handed-off parasitics.
* Continuous integration adds the derivative's lock, design, testbench and
  early checks.

Signed off
----------

* ``trk_lane``: SIGNOFF PASS, 28 checks; ``grafton_trk``: SIGNOFF PASS, 29
  checks, on the layouts of release 1.0.
* ``trk_lane_32``: SIGNOFF PASS, 28 checks; ``grafton_trk_128``: SIGNOFF PASS,
  29 checks, including the partition's run (``levels``), DRC with no judged
  marker and IR within the top's share (VSS 2.12%).
* The project's own checks of both configurations: flat timing in both modes
  at SS and FF, the eight Gray buses, the clock trees across levels, the scan
  shift through all 19 chains of the top and 4 of the partition, the
  four-state reset check, the floorplan and target checks and the sum of both
  levels' IR drops.
* The hand-off views of both configurations, each read back.

``signoff/pending`` is empty.

Review cases D1 to D5 of the derivative have their rows in
doc/design_review.rst: D1 and D4 from the burst run at four engines, D2 from
the floorplan and target checks, D3 and D5 from sign-off's goals and size
checks.

Weak or not run
---------------

* Mutants that survive at the partitions: 13, 14 and 107 at three engines,
  13, 14, 17 and 96 at four. 13 changes a register only under the reset that
  also holds its readers. 14 needs a block of over 1,023 cycles, which no run
  makes; that no pattern of dumps and commands reaches it was not proved. 17
  and 96 were run in lockstep copies of the partition and changed no output
  in any bench run. 107 is caught only when every engine carries it
  (``bench-engines4.rst``).
* The hand-off was read back on commit 108f7d8 in the clone that signed off
  7582fb5, not in a clone of its own. The two differ only in the tops' model
  script and its make rule.
* The limit of 22 cycles on the slot delay after a START that meets its
  prefetch was measured on the RTL with a probe (two reads of 11 cycles) and
  then written into the interface. The RTL reaches it exactly, so the check
  has no margin, and its sweep rests on a command landing time that no
  document states.
* The testbench's runs took 57 s together in sign-off on a loaded machine,
  above the command's 40 s budget for gate simulation and mutants (a note,
  not a failure).
* ``workload`` needs a seed whose random chips bring an epoch within its 300
  blocks. Seed 1, the listed one, gives records; seed 21 gives none.
* The discard check of the ``channels`` run relies on the command unit taking
  about 45 cycles a command, which no document states.
* Power, IR drop and every path into a memory rest on the memories' typical
  views and the specification's SRAM powers; they are estimates.
* DRC ran on the command's default sample of windows.
* Flat timing reads the processor-link inputs worse than the tops' own
  sign-off, as in release 1.0 (``flat-timing.rst``).
* Continuous integration of 7582fb5 passed in 13 min 36 s in a clean clone
  while the hand-off used four cores; it was not timed on a free machine.
* The deskew region and a memory row moved 100 um east were tried on the
  derivative's top and dropped (``derivative-floorplan.rst``); only one draw
  of placement was made at each level.
