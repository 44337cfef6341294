Sign-off 10: release 1.3 from clean checkouts
=============================================

Two clean clones ran ``make signoff`` and then ``make handoff`` on 15 cores,
seven for each sign-off run and four threads for the layout tools in each
configuration, with their build folders under /var/cache.

* Commit 241801a, the mended top floorplan of ``signoff-9.rst``. ``make
  signoff`` ran from 20:47 to 22:32 and passed every step. ``make handoff``
  (22:32 to 22:59) read every view back but the two PHY pin tables in the
  integration notes, which still held an earlier layout's pin positions.
* Commit 7c54528, which adds the regenerated pin tables, the pictures and
  runs/signoff.csv as the first run recorded it. This is the release build.
  ``make signoff`` ran from 23:00 to 00:40 and passed every step, and ``make
  handoff`` followed it from 00:40 (below).

The layouts of the two clones are byte-identical (DEF and GDS of all four
levels), and so are every sign-off figure, runs/signoff.csv (the release
clone was left unmodified by ``--record``) and every line of the own checks.
The figures below hold for both. Both partitions took about 40 to 70 minutes
of sign-off, and each top about 40 to 45 minutes after them. A run of
continuous integration on 241801a shared the machine during the first
clone's partitions and passed in 18 min 39 s.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS
     - hold FF
     - placed cells
     - IR drop VDD / VSS
     - mutants, control
   * - ``trk_lane``
     - SIGNOFF PASS, 28 checks
     - +23.8 ps
     - +10.2 ps (both modes)
     - 29,386
     - 0.661% / 0.577%
     - 93.3%, 95.0%
   * - ``grafton_trk``
     - SIGNOFF PASS, 29 checks
     - +15.3 ps
     - +15.9 ps (func), +14.8 ps (shift)
     - 38,664
     - 1.860% / 1.532%
     - 96.7%, 95.0%
   * - ``trk_lane_32``
     - SIGNOFF PASS, 28 checks
     - +46.2 ps
     - +10.8 ps (both modes)
     - 37,844
     - 0.637% / 0.584%
     - 90.0%, 95.0%
   * - ``grafton_trk_128``
     - SIGNOFF PASS, 29 checks
     - +18.1 ps
     - +14.6 ps (both modes)
     - 38,340
     - 1.847% / 2.127%
     - 96.7%, 95.0%

Coverage: lines 99.8% and branches 98.3% (``trk_lane``), 99.8% and 98.7%
(``trk_lane_32``), 98.8% and 97.6% (``grafton_trk``), 98.9% and 97.9%
(``grafton_trk_128``). DRC: 0 judged markers at every level, on the deck's
default window sample (220 of 1,098 windows at the 96-channel top). Power at
SS on the workload: 33.3 and 42.0 mW a partition, 170.2 and 205.3 mW a top,
estimates on the memories' typical-only views.

From the reports::

    SIGNOFF PASS trk_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trk_lane_32: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grafton_trk: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS grafton_trk_128: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    slack/setup/func/SS: 0.015333 ns (at least 0), nav_in_data[25] to u_host.u_nav_in_skid.out_data_q[25]$_DFFE_PP_/D
    slack/setup/func/SS: 0.018109 ns (at least 0), nav_in_data[62] to u_host.u_nav_in_skid.out_data_q[62]$_DFFE_PP_/D

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - 96 channels
     - 128 channels
   * - flat timing, func SS setup / FF hold
     - +8.2 ps / +10.2 ps
     - +15.0 ps / +10.8 ps
   * - flat timing, shift SS setup / FF hold
     - +195.0 ps / +10.2 ps
     - +190.2 ps / +10.8 ps
   * - deskew status to pop (flat, SS)
     - +159.8 ps
     - +199.1 ps
   * - core_clk insertion, skew (SS)
     - 475.4 ps, 39.3 ps
     - 464.8 ps, 33.1 ps
   * - lane clocks from the partition pin, skew (SS)
     - 205.1 ps, 9.0 ps
     - 175.4 ps, 6.7 ps
   * - Gray buses, worst bit and spread (SS)
     - 177.1 ps, 49.8 ps
     - 136.0 ps, 14.0 ps
   * - scan shift
     - 4 and 19 chains, 0 wrong
     - 4 and 19 chains, 0 wrong
   * - four-state reset check
     - 4 of 4
     - 4 of 4
   * - floorplan, targets
     - 25 and 52, 5 and 7, 0 missed
     - 27 and 52, 5 and 7, 0 missed
   * - IR sum VDD / VSS
     - 2.52% / 2.11%
     - 2.48% / 2.71%

The flat link path (``nav_in_data[25]``, +8.2 ps) reads 7.1 ps worse than
the top's sign-off, because flat timing takes its budget from a partition
register whose clock arrives 7.1 ps later than the top's own reference.

Hand-off
--------

At 241801a the read-back failed on one line at each configuration::

    handoff: pin table: doc/integration_pins.rst differs from the DEF, run make integration-pins  MISS
    handoff: pin table: doc/integration_pins_128.rst differs from the DEF, run make integration-pins  MISS

``make integration-pins`` at both configurations in that clone wrote the
tables that 7c54528 commits. At 7c54528 ``make handoff`` ran from 00:40 to
00:57 and read every view of both configurations back, 21 checks at each::

    handoff: manifest: 31 files, commit 7c54528981f4e56f18b5ffe449774767f049d37d
    handoff: model SS: nav_* 264 port slacks timed, model at most -5.26 ps from the netlist (tolerance 9.4 ps, core_clk)
    handoff: model SS: ahb_* 178 port slacks timed, model at most -8.31 ps from the netlist (tolerance 40.0 ps, hclk)
    check-handoff, trk_lane and grafton_trk: every view read back
    check-handoff, trk_lane_32 and grafton_trk_128: every view read back
    make handoff: both configurations read back

The top models read at most 5.3 ps (link) and 8.3 ps (AHB) from their
netlists at SS at 96 channels, and 2.6 ps and 18.2 ps at 128 channels, all
on the pessimistic side.

Not run
-------

* DRC ran on the deck's default window sample at every level.
* ``make bench-align``, ``make ENGINES=4 test-dump-burst`` and the workload
  seeds are outside ``make signoff``; their results on the same sources are
  in ``release-1.3.rst``.
