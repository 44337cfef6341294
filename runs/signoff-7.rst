Sign-off 7: release 1.2 from a clean checkout
=============================================

One clean clone of commit 823c1a2, with its build folder under /var/cache,
ran ``make signoff`` (16:35 to 19:52, 3 h 17 min, 15 cores, seven for each sign-off
run of a partition and four for each top, four threads for the layout tools)
and then ``make handoff``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
   * - ``trk_lane``
     - SIGNOFF PASS
     - 28 passed
   * - ``trk_lane_32``
     - SIGNOFF PASS
     - 28 passed
   * - ``grafton_trk``
     - SIGNOFF PASS
     - 29 passed, in its run again alone (below)
   * - ``grafton_trk_128``
     - SIGNOFF PASS
     - 29 passed
   * - ``grafton_trk_eco1``
     - SIGNOFF OPEN
     - 29 passed; open: the goal on cells added (1,933 against 900)
   * - ``grafton_trk_128_eco1``
     - SIGNOFF OPEN
     - 29 passed; open: the goal on cells added (2,015 against 900)

The sign-off run of ``grafton_trk`` in ``make signoff`` was killed by the
kernel at 17:46, eight minutes in, when it held 11 GB while the partition run
at four engines and three other top runs shared the machine's 47 GB::

    Out of memory: Killed process 17846 (python3) total-vm:14942052kB, anon-rss:11403052kB
    make[2]: *** [Makefile:342: signoff-grafton_trk] Error 137

So ``make signoff`` ended with a failed step. The same clone and build then
ran ``make SIGNOFF_CORES=3 signoff-grafton_trk`` alone, on the same layout,
which gave SIGNOFF PASS with 29 checks (18:29 to 20:28), the same slack figures as release 1.1 (setup +20.5 ps, hold +14.8 ps), and ``make check-ir-sum`` then passed on its report (2.41% VDD, 2.15% VSS). The top's layout is the released one (its GDS
and DEF are byte-identical to release 1.1's, below). The Makefile now runs
the released top's and the ECO top's sign-off one after the other in each
configuration (commit after 823c1a2, not yet run whole).

The released levels' layouts are the same files as release 1.1's: the GDS and
DEF of ``trk_lane``, ``grafton_trk``, ``trk_lane_32`` and ``grafton_trk_128``
are byte-identical to those of the release 1.1 build, and their sign-off
figures are the same (``grafton_trk`` setup +20.5 ps, hold +14.8 ps;
``grafton_trk_128`` setup +14.2 ps, hold +15.9 ps, IR 2.116% VSS).

ECO levels
----------

.. list-table::
   :header-rows: 1

   * - figure
     - ``grafton_trk_eco1``
     - ``grafton_trk_128_eco1``
   * - setup, func SS (released top)
     - +20.4 ps (+20.5)
     - +13.5 ps (+14.2)
   * - hold, FF, both modes (released top)
     - +14.9 ps (+14.8)
     - +15.9 ps (+15.9)
   * - ``frozen``: cells added, removed, resized, moved; nets rerouted
     - 1,933, 295, 0, 0; 2,533
     - 2,015, 302, 0, 0; 2,682
   * - placed cells, logic cells
     - 38,588, 27,738
     - 38,447, 28,514
   * - IR drop (top share 2.25%)
     - 1.819%
     - 2.116%
   * - mutants, control mutants
     - 96.7%, 100%
     - 96.7%, 100%
   * - lines, branches
     - 98.6%, 97.6%
     - 98.7%, 97.7%
   * - DRC judged markers
     - 0
     - 0
   * - ``bench_block_cycles``
     - 544
     - 544

From the report of ``grafton_trk_eco1``::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 295 changes
            note: clock_tree: frozen.except allows 31 changes
    FAIL  goals        3 of 5 items passed, 0 s
            fail cells_added: 1933 (at most 900) [open: ...]
    SIGNOFF OPEN grafton_trk_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

Own checks
----------

Every own check passed on the four tops, each with its partition, except the
IR sum of the released ``grafton_trk``, which found no sign-off report of the
top while its run was being made again; it passed when run again after that
run (below).

.. list-table::
   :header-rows: 1

   * - check
     - ``grafton_trk``
     - ``grafton_trk_eco1``
     - ``grafton_trk_128``
     - ``grafton_trk_128_eco1``
   * - flat setup, func SS
     - +10.9 ps
     - +11.3 ps
     - +15.9 ps
     - +16.8 ps
   * - flat hold, func FF / shift FF
     - +8.4 / +5.4 ps
     - +8.4 / +5.4 ps
     - +9.1 / +9.1 ps
     - +9.1 / +9.1 ps
   * - Gray buses, worst and spread (SS)
     - 136.5, 8.7 ps
     - 136.5, 8.7 ps
     - 147.7, 33.9 ps
     - 147.7, 33.9 ps
   * - core_clk insertion, skew (SS)
     - 433.8, 34.6 ps
     - 433.8, 34.7 ps
     - 458.2, 18.4 ps
     - 458.2, 18.5 ps
   * - scan shift
     - 19 chains, 0 wrong
     - 19 chains, 0 wrong
     - 19 chains, 0 wrong
     - 19 chains, 0 wrong
   * - four-state reset check
     - 4 of 4
     - 4 of 4 (patched sources)
     - 4 of 4
     - 4 of 4 (patched sources)
   * - floorplan, targets
     - 52, 7 checks
     - 52, 7 checks
     - 52, 7 checks
     - 52, 7 checks
   * - IR sum, VDD / VSS (limit 3%)
     - 2.41% / 2.15%
     - 2.41% / 2.15%
     - 2.48% / 2.69%
     - 2.48% / 2.69%

The flat runs of the ECO tops count their 31 spare flip-flops apart::

    flat: func SS spare flip-flops with their clocks tied low, left out of the unclocked registers: 31
    flat: func SS unconstrained endpoints and unclocked registers: none  pass

Hand-off
--------

``make handoff-configuration-eco1`` ran for each configuration in the same
clone, the 96-channel one while the 128-channel sign-off still ran (16 min 20
s) and the 128-channel one after it (21 min 7 s). Both read every view of
release 1.2 back (runs/handoff.rst)::

    check-handoff, trk_lane and grafton_trk: every view read back
    check-handoff, trk_lane_32 and grafton_trk_128: every view read back

Continuous integration (``.ci/run``, a clean clone of 823c1a2 with an empty
``HOME``) passed in 25 min 23 s while the sign-off run shared the machine.

