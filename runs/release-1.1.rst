Release 1.1
===========

Release 1.1 adds the 128-channel configuration to release 1.0: the frozen RTL
at four engines, laid out and signed off as ``trk_lane_32`` and
``grafton_trk_128`` beside the released ``trk_lane`` and ``grafton_trk``,
whose layouts are unchanged. It is named by its commits: three levels were
built and judged from commit 10c7e45 and ``grafton_trk_128`` from commit
b7c038b, in one clean clone (``signoff-5.rst``). Between the two, 1e7e89b
and b7c038b change the derivative top's grid and 6b53196 gives the latency
testbench a make target; the commits after b7c038b change only documents, run
records, the pictures, generated tables and ``runs/signoff.csv``, except
e09e8c2, which changes the hand-off's port figures (see below).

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
  release's mutant survivors top 4 and 95.
* The project's own checks and the hand-off are named by level and run for
  both configurations; ``make signoff`` and ``make handoff`` do both side by
  side.
* Continuous integration adds the derivative's lock, design, testbench and
  early checks.

Signed off
----------

* ``trk_lane``: SIGNOFF PASS, 28 checks; ``grafton_trk``: SIGNOFF PASS, 29
  checks (at 10c7e45, the layouts of release 1.0).
* ``trk_lane_32``: SIGNOFF PASS, 28 checks (at 10c7e45); ``grafton_trk_128``:
  SIGNOFF PASS, 29 checks, including the partition's run (``levels``), DRC
  with no judged marker and IR within the top's share (VSS 2.12%, at
  b7c038b).
* The project's own checks of both configurations on the same layouts: flat
  timing in both modes at SS and FF, the eight Gray buses, the clock trees
  across levels, the scan shift through all 19 chains of the top and 4 of the
  partition, the four-state reset check, the floorplan and target checks and
  the sum of both levels' IR drops.
* The hand-off views of the released configuration, each read back.

``signoff/pending`` is empty.

Review cases D1 to D5 of the derivative have their rows in
doc/design_review.rst: D1 and D4 from the burst run at four engines, D2 from
the floorplan and target checks, D3 and D5 from sign-off's goals and size
checks.

Weak or not run
---------------

* The 128-channel hand-off is not read back: the stand-alone constraints of
  ``trk_lane_32`` in shift mode at FF did not finish in 15 minutes, twice,
  where every other run took about a minute. The search from a clock port
  walks the clock network; leaving clock ports out (e09e8c2) moved the hang
  to ``lane_clk``, which shift mode does not define as a clock
  (``signoff-5.rst``).
* No single ``make signoff`` of the final commit was run. ``grafton_trk_128``
  failed its IR share in the clean run of 10c7e45, and a first fix (wider M9
  straps) failed DRC; it was rebuilt and judged again in the same clone after
  each fix. The other three levels were judged once, at 10c7e45
  (``signoff-5.rst``).
* Mutants that survive: partition 13, 14, 90 and 107 at three engines and 13,
  14, 17, 90 and 96 at four. Partition 14 needs a block of over 1,023 cycles,
  which no workload makes; 90 needs a write to meet a prefetch of the same
  word, which the ports never cause; 107 is caught only when every engine
  carries it, at four engines; 17 and 96 were not analysed; 13 changes a
  register only under the reset that also holds its readers
  (``bench-engines4.rst``).
* doc/spec.rst says that a dump leaves its engine at the end of its slot. The
  burst runs with every epoch forced to sample 0 or 63 show the last record
  65 cycles apart, so in the RTL a dump leaves at its epoch. Both end inside
  the block; the specification and the RTL have not been brought to agree.
* The testbench's runs take about 40 s together, the command's budget for
  gate simulation and mutants; on a loaded machine they took 41 to 47 s.
* The discard check of the ``channels`` run relies on the command unit taking
  about 45 cycles a command, which no document states.
* Power, IR drop and every path into a memory rest on the memories' typical
  views and the specification's SRAM powers; they are estimates.
* DRC ran on the command's default sample of windows.
* Flat timing reads the processor-link inputs worse than the tops' own
  sign-off, as in release 1.0 (``flat-timing.rst``).
* CI passed at 10c7e45 in 45 minutes while ``make signoff`` used most of the
  machine; the 20-minute aim was not timed on 8 free cores.
* The deskew region and a memory row moved 100 um east were tried on the
  derivative's top and dropped (``derivative-floorplan.rst``); only one draw
  of placement was made at each level.
