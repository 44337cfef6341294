Release 1.0
===========

Release 1.0 of Grafton-TRK is the layout that ``make signoff`` and ``make
handoff`` built from a clean checkout of commit adf999b (``signoff-4.rst``).
Release 1.0 is named by its commits, not by a tag: it was built from commit
adf999b, and its record ends at commit 3e3df3e. The commits between the two
change only documents, run records, the pictures, the generated pin table and
``runs/signoff.csv``, all written from that build.

Signed off
----------

* ``trk_lane``: SIGNOFF PASS, 28 checks.
* ``grafton_trk``: SIGNOFF PASS, 29 checks, including the partition's run
  (``levels``), DRC with no judged marker and IR within the top's share.
* The project's own checks on the same layouts: flat timing in both modes at
  SS and FF, the eight Gray buses, the clock trees across levels, the scan
  shift through all 19 chains of the top and 4 of the partition, the
  four-state reset check, the targets that the command does not measure, and
  the sum of both levels' IR drops.
* The hand-off views, each read back (``handoff.rst``): GDS of both levels
  with the partitions merged into the top, powered netlists and the top's flat
  netlist, SPEF at SS, TT and FF, LEF and Liberty of both levels, and
  stand-alone constraints per level, mode and corner.

``signoff/pending`` is empty.

Exit criteria
-------------

=========================================  ==========================================
criterion                                  where it stands
=========================================  ==========================================
Gray buses, flat, delay and spread         16 of 16 within 850 ps and 120 ps
                                           (``gray-buses.rst``)
four lanes at random phases, offsets up    48 of 48 alignments put the four epoch
to 16 words                                samples in one core cycle (``make
                                           bench-align``, seeds 21 to 28,
                                           ``tests.rst``)
sign-off at the partition and the top      SIGNOFF PASS at both
views handed over                          ``make handoff``, every view read back
=========================================  ==========================================

Weak or not run
---------------

* Power, IR drop and every path into a memory rest on the memories' typical
  views and the specification's SRAM powers; they are estimates. The locked
  ``macro_mw`` is added to the Liberty power instead of replacing it, so the
  drop analysis carries about 6.25 mW a 64x64 against 0.4 mW.
* DRC ran on the command's default sample of windows (224 of 1,116 at the top,
  36 of 112 in the partition).
* Flat timing reads the processor-link inputs 9.6 ps worse than the top's own
  sign-off, because the top alone cannot count the link budget from the
  partitions' registers (``flat-timing.rst``); flat setup still has +10.9 ps.
* Mutants: seven survivors are left (partition 13, 14, 90, 107; top 4, 13,
  95). All but 13 are killed by a unit testbench that the command does not run;
  13 changes a register only under the reset that also holds its readers
  (``tests.rst``).
* The sustained Galileo run (review case R4) closes the loops in the model and
  replays them on the loop engine's RTL; the top-level bench runs one Galileo
  dump per channel (``galileo-lock.rst``).
* The design is laid out at 3 engines only; at 4 and 5 it is synthesized and
  simulated (``synth-engines.rst``).
* CI took 16 min 52 s on a shared 15-core machine; the 20-minute aim was not
  timed on 8 free cores (``ci-time.rst``).
* Only one draw of placement was made at each level; no other seed was tried.
