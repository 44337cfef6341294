Sign-off 8: release 1.2 from a clean checkout, with the ECO's patch logic
=========================================================================

One clean clone of commit 118c616, with its build folder under /var/cache,
ran ``make signoff`` and then ``make handoff``, each as one command, on 15
cores: seven for each sign-off run and four threads for the layout tools in
each configuration. ``make signoff`` ran from 22:14 to 00:20 (2 h 6 min 45 s,
at most 14.9 GB in one process) and ended with ``make signoff: all steps
passed``. In each configuration the released top's and the ECO top's
sign-off runs went one after the other, as the Makefile has done since the
out-of-memory kill of signoff-7.rst; no run was killed.

.. list-table::
   :header-rows: 1

   * - step
     - 96 channels
     - 128 channels
   * - layouts of all three levels
     - 22:14 to 22:19
     - 22:14 to 22:20
   * - partition sign-off
     - to 22:45
     - to 22:49
   * - released top's sign-off
     - 22:45 to 23:19
     - 22:49 to 23:27
   * - ECO top's sign-off
     - 23:19 to 23:55
     - 23:27 to 00:06
   * - own checks of both tops, side by side
     - 23:55 to 00:06
     - 00:06 to 00:20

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
     - 29 passed
   * - ``grafton_trk_128``
     - SIGNOFF PASS
     - 29 passed
   * - ``grafton_trk_eco1``
     - SIGNOFF OPEN
     - 29 passed; open: the goal on cells added (977 against 900)
   * - ``grafton_trk_128_eco1``
     - SIGNOFF OPEN
     - 29 passed; open: the goal on cells added (974 against 900)

The released levels' figures are those of release 1.1 (``grafton_trk``
setup +20.5 ps, hold +14.8 ps; ``grafton_trk_128`` setup +14.2 ps, hold
+15.9 ps). The pending list that the run read still gave the first method's
figures as the reason of the open goal (1,933 and 2,015); signoff/pending now
gives this run's.

ECO levels
----------

.. list-table::
   :header-rows: 1

   * - figure
     - ``grafton_trk_eco1``
     - ``grafton_trk_128_eco1``
   * - setup, func SS (released top)
     - +20.7 ps (+20.5)
     - +13.3 ps (+14.2)
   * - hold, FF, both modes (released top)
     - +14.9 ps (+14.8)
     - +15.9 ps (+15.9)
   * - ``frozen``: cells added, removed, resized, moved; nets rerouted
     - 977, 0, 0, 0; 952
     - 974, 0, 0, 0; 990
   * - cells added: patch logic, spares with ties, repair
     - 433, 377, 167
     - 433, 377, 164
   * - placed cells, logic cells
     - 37,927, 27,738
     - 37,708, 28,514
   * - IR drop (top share 2.25%)
     - 1.819%
     - 2.116%
   * - mutants, control mutants
     - 96.7%, 100%
     - 96.7%, 100%
   * - lines, branches
     - 98.6%, 97.6%
     - 98.7%, 97.7%
   * - DRC judged markers (windows of the deck)
     - 0 (224 of 1,116)
     - 0 (252 of 1,260)
   * - ``bench_block_cycles``
     - 544
     - 544

From the report of ``grafton_trk_eco1``::

    PASS  frozen       7 of 7 items passed, 97 s
            note: clock_tree: frozen.except allows 29 changes
    PASS  equiv        6 of 6 items passed, 97 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail cells_added: 977 (at most 900) [open: ...]
    SIGNOFF OPEN grafton_trk_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The exact-count checks of the ECO bench in the sign-off runs::

    [link] LOST_RECORDS: 195 polls, 19 of them nonzero, wrote back 129; count left 0; sum 129, bench count 129
    [link] LOST_RECORDS: 187 polls, 29 of them nonzero, wrote back 217; count left 0; sum 217, bench count 217
    [link] DISCARDED_DUMPS: 123 polls, 8 of them nonzero, wrote back 16; count left 0; sum 16, bench count 16

The one surviving mutant of the sign-off draw at both ECO levels is the
partition's survivor 13 (``trk_lane_deskew.sv:82``), as in release 1.1.

Own checks
----------

Every own check passed on the four tops, each with its partition.

.. list-table::
   :header-rows: 1

   * - check
     - ``grafton_trk``
     - ``grafton_trk_eco1``
     - ``grafton_trk_128``
     - ``grafton_trk_128_eco1``
   * - flat setup, func SS
     - +10.9 ps
     - +10.9 ps
     - +15.9 ps
     - +16.0 ps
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
     - 433.8, 34.6 ps
     - 458.2, 18.4 ps
     - 458.2, 18.4 ps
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

The flat runs of the ECO tops count their 29 spare flip-flops apart::

    flat: func SS spare flip-flops with their clocks tied low, left out of the unclocked registers: 29
    flat: func SS unconstrained endpoints and unclocked registers: none  pass

The ECO folder's floorplan check at 96 channels wrote its report through the
link to the released placement folder at the same moment as the released
top's own check of the same placement, so its log was overwritten and its
summary line was not printed (``grep: ... floorplan_checks.log: binary file
matches``). Its exit status passed, and the released check of the same
placement printed 52 checks and 0 missed. The link now holds the placement's
files one by one (commit after 118c616, not yet run in a whole ``make
signoff``), and the ECO folder's check then printed its own line on the
development build::

    check: floorplan of grafton_trk after place: 52 checks, 0 missed

Hand-off
--------

``make handoff`` then ran in the same clone from 00:20 to 00:36 (15 min 48 s),
both configurations side by side, and read every view of release 1.2 back
(runs/handoff.rst)::

    check-handoff, trk_lane and grafton_trk: every view read back
    check-handoff, trk_lane_32 and grafton_trk_128: every view read back
    make handoff: both configurations read back

Continuous integration (``.ci/run``, a clean clone of 118c616 with an empty
``HOME``) passed in 34 min 25 s at a lower priority, while this sign-off
run shared the machine.
