Own checks at four engines
==========================

The project's own checks and the hand-off now take their levels from the
configuration that ``ENGINES`` selects, so ``make ENGINES=4 signoff-own`` and
``make ENGINES=4 handoff-configuration`` run on ``trk_lane_32`` and
``grafton_trk_128`` in ``build/engines4``, as ``make signoff-own`` and ``make
handoff-configuration`` do on the released levels in ``build``. Anything that
differs between the levels is set once per module (chain counts, cell names,
source constraints, targets) or read from the layout (sizes, feed points).

This record covers a development build of commit 7dbb3c7, whose flow and
floorplans are those of 67470f1. ``make ENGINES=4 THREADS=4
gds-grafton_trk_128`` built both derivative levels in 4 min 50 s, and ``make
THREADS=2 gds-grafton_trk`` the released ones in 5 min 32 s, on a machine
shared with other runs. Of the sign-off command only the slack and IR checks
were run, on both derivative levels (``--only slack,ir``, 17 min 27 s for the
partition at -j 4 and 27 min for the top at -j 1), and the IR sum and the
read-back's comparison with sign-off rest on those runs.

A fix in the Makefile was needed for every recursive make at four engines
and was applied in the working tree for these runs, not committed. The
Makefile appends ``/engines4`` to ``BUILD_DIR`` and exports it, so a sub-make
(``flat-all``, ``signoff-own``, ``check-handoff``) appended it a second time
and looked for ``build/engines4/engines4``. In the working tree of these runs
the append was made only when ``BUILD_DIR`` did not already end in it.

Derivative
----------

=====================================  =========================================================
check                                  result at four engines
=====================================  =========================================================
floorplan, ``trk_lane_32`` (place)     27 checks, 0 missed
floorplan, ``grafton_trk_128`` (place) 52 checks, 0 missed, aspect 3.20 (625.5 x 195.8 um)
targets, ``trk_lane_32`` (eco)         5 of 5, SLVT 7.4% (2,753 of 37,414), utilization 54.2%
targets, ``grafton_trk_128`` (eco)     7 of 7, SLVT 4.5% (1,666 of 36,892), channels 10.0 um
flat timing, both modes, SS and FF     4 of 4 pass, crossings and constraints pass
Gray buses                             16 of 16 pass
clock trees across levels              pass at SS and FF
scan shift, partition                  4 chains, 0 of 2,281 outputs wrong each
scan shift, top with partitions        19 chains, 0 of 3,766 outputs wrong each
four-state reset check                 4 of 4 pass, 859,878 checks each
hand-off views                         31 files in ``build/engines4/handoff``, 16 min 35 s at -j 2
hand-off read-back                     every view but the comparison with sign-off (below)
=====================================  =========================================================

Flat timing (``make ENGINES=4 flat-timing``, 9 min)::

    flat: func SS deskew status to pop, worst setup slack +151.0 ps
    flat: func SS setup WNS    +22.2 ps  TNS       0.0 ps  failing     0  (target WNS >= 0)  pass
    flat: func SS hold  WNS    +24.8 ps  TNS       0.0 ps  failing     0  (target WNS >= 0)  pass
    flat: func FF hold  WNS     +9.1 ps  TNS       0.0 ps  failing     0  (target WNS >= 0)  pass
    flat: shift FF hold  WNS     +9.1 ps  TNS       0.0 ps  failing     0  (target WNS >= 0)  pass

The worst setup path runs from ``u_lane0/u_fifo.storage_q[25][7]`` to
``u_deskew.head_q[7]`` under the FIFO's 850 ps bound, and the worst hold path
from the write pointer's second synchronizer stage to ``read_gray_q[4]``. The
deskew status, which the plan named the derivative's first timing risk, has
+151.0 ps at SS.

Clocks and Gray buses at SS (FF in brackets):

=======================================  ======================  ==========
figure                                   measured                limit
=======================================  ======================  ==========
``core_clk`` insertion, 34,004 flops     452.3 ps (281.3)        595 ps
``core_clk`` skew                        42.2 ps (40.2)          100 ps
lane clock, partition pin to flops       184.3 ps (115.2)        350 ps
lane clock skew                          5.3 ps (6.5)            80 ps
Gray bus, worst bit                      147.7 ps (68.0)         850 ps
Gray bus, spread                         33.9 ps (16.1)          120 ps
=======================================  ======================  ==========

The scan chains are 2,217, 2,217, 2,216 and 571 registers long in each
partition and 3,702, 3,702 and 91 at the top. Chains 4k and 4k+1 come out
inverted at four engines, where the released ones did not, and the shift
check follows the chain report. The reset check started a channel on each of
the four engine columns of every partition and saw 32 record words after the
power-up resets, against 24 at three engines.

``make ENGINES=4 check-handoff`` (8 min 14 s at -j 3) read the views back.
The LEF, GDS and DEF outlines agree at both levels (142.344 x 93.420 and
625.536 x 195.750 um), the merged stream holds four copies of ``trk_lane``
with its 439,345 shapes, the 12 constraint files stand alone, the pin table
matches, and the top's model reads within 6.6 ps (link) and 15.3 ps (AHB) of
the netlist at SS. Every handed-off constraint file loaded without a warning
and gave the same worst slack as the source constraints, and each port's
slack within 0.01 ps of theirs (604 ports in the partition, 684 at the top):

=========================  ==========  =========
run                        setup (ps)  hold (ps)
=========================  ==========  =========
trk_lane_32 func SS        +24.36      +24.78
trk_lane_32 func FF        +160.98     +9.11
trk_lane_32 shift FF       +817.91     +9.11
grafton_trk_128 func SS    +31.81      +40.59
grafton_trk_128 func FF    +152.81     +15.74
grafton_trk_128 shift FF   +562.95     +15.74
=========================  ==========  =========

The check compares them with sign-off's report, which did not exist yet
when it ran, so all twelve timing comparisons failed with that as the reason:

.. code-block:: text

   handoff: timing trk_lane_32.func.SS: sign-off figures: [Errno 2] No such file or directory: 'build/engines4/signoff/trk_lane_32/report.json'  MISS

Once the sign-off runs had written their reports, the checker's twelve
comparisons passed, the handed-off constraints within 0.01 ps of sign-off in
every mode and corner (at func SS setup +24.36 ps and hold +24.78 ps in the
partition against +24.36 and +24.79 ps, +31.81 and +40.59 ps at the top
against the same).

Feed points
-----------

``scripts/ir_sources.py`` on the derivative's abstract and eco DEF gives 1,014
``VDD`` and 936 ``VSS`` points in a partition (78 straps across, crossed by
the M8 straps at 13 and 12 heights in the taller partition) and 52 ``VDD``
and 48 ``VSS`` bump sites at the top. The wider die takes a thirteenth column
of ``VDD`` sites at x = 625 um, 0.5 um inside the east edge, which moves onto
the last ``VDD`` strap at 615.08 um. These agree with the rule in
doc/spec.rst. The script now reads the partition's cell name from its
abstract. For the sign-off runs of this record the files were written
into ``signoff/`` by ``make ENGINES=4 ir-sources`` and left uncommitted, so
the committed ``trk_lane_32`` and ``grafton_trk_128`` sources files still
hold the released points (760 and 760 in the partition, 48 and 48 at the
top). On the new points both levels are within their shares, and ``make
ENGINES=4 check-ir-sum`` passed::

    drop/VDD  0.59952 % (at most 0.75), 3.78 mV at g_engine[1].u_context.u_memory.u_macro (40.171, 46.656)
    drop/VSS  0.56952 % (at most 0.75), 3.59 mV at g_engine[0].u_context.u_memory.u_macro (5.854, 46.656)
    drop/VDD  1.2254 % (at most 2.25), 7.72 mV at u_host.u_queue.u_memory.u_macro (298.588, 174.048)
    drop/VSS  0.79635 % (at most 2.25), 5.02 mV at u_host.u_queue.u_memory.u_macro (298.588, 173.664)
    check: PASS ir_sum VDD: top 1.2254 % + partition 0.5995 % = 1.8249 % (at most 3.0 %)
    check: PASS ir_sum VSS: top 0.7964 % + partition 0.5695 % = 1.3659 % (at most 3.0 %)

The top reads lower than the release's 1.823% and 1.577%, with its worst
point at the queue memory rather than at a partition's pins. The sign-off
command's power check was not run, so the cause was not looked into.

Released configuration
----------------------

The same targets at three engines on a fresh build gave the figures of the
release build (runs/signoff-4.rst):

===============================  ==============================  ==============================
check                            release build (adf999b)         this build
===============================  ==============================  ==============================
targets, partition               5 of 5, SLVT 7.0%, 54.1%        5 of 5, SLVT 7.0% (2,074 of 29,757), 54.1%
targets, top                     7 of 7, SLVT 6.2%               7 of 7, SLVT 6.2% (2,284 of 36,950)
floorplan checks                 (not in the record)             25 and 52 checks, 0 missed
scan shift                       0 of 1,770 and 3,718 wrong      0 of 1,770 and 3,718 wrong
four-state reset check           4 of 4                          4 of 4
pin table                        doc/integration_pins.rst        written again, identical
hand-off views                   31 files                        the same 31 names, 14 min 50 s at -j 2
read-back, setup and hold        runs/handoff.rst                the same to 0.01 ps in every run timed
model against netlist, SS        6.2 ps (link), 17.6 ps (AHB)    6.17 ps, 17.60 ps
===============================  ==============================  ==============================

The handed-off constraints carry the release's clock arrivals (407.54 and
357.79 ps for ``core_clk`` at the top at SS, 239.33 and 206.22 ps in the
partition), and ``make check-handoff`` passed its outline, merged-stream,
stand-alone, pin-table and model checks. Its comparison with sign-off failed
for want of a sign-off report at three engines in this build. The worst slacks
it read (func SS setup +24.03 ps and hold +24.66 ps in the partition, +20.52
and +43.20 ps at the top, shift FF hold +5.53 and +14.81 ps) are those that
the release's read-back and sign-off gave.

``make gray-buses clock-skew`` at three engines gave the release build's
figures: 136.5 ps (write) and 127.8 ps (read) at worst with 8.7 ps of spread
at SS, ``core_clk`` to 27,780 registers in 433.8 ps with 34.6 ps of skew
(269.8 ps and 35.4 ps at FF), and the lane clocks 206.3 ps from the
partition pin with 7.2 ps of skew. ``flat-timing`` itself was not run again
at three engines.

Damaged inputs
--------------

At four engines:

* ``make ENGINES=4 check-bad-inputs``: 22 cases, 0 not caught (4 min 33 s),
  the same cases as at three engines on the derivative's layouts.
* The partition's eco netlist with the scan input of
  ``g_engine[0].u_context.back_active_q`` left open, given as
  ``SCAN_NETLIST_trk_lane_32``: chain 1 failed, 65 of 2,281 outputs wrong.
  The top's with the scan input of ``u_loop.u_arbiter.channel_q[0]`` left
  open: chain 17 failed, 65 of 3,766 outputs wrong.
* ``make ENGINES=4 flat-damaged``: all four cases failed as they should
  (9 min 41 s). The damaged ``u_lane2`` parasitics gave setup -2,910.4 ps
  and hold -273.2 ps, a write bus of 2,811.8 ps, a read bus with 433.8 ps of
  spread, ``core_clk`` skew of 125.6 ps and ``lane_clk2`` at 422.3 ps from
  the partition pin. Without the flat exceptions each lane crossing had 25
  endpoints without a max delay.
* ``make ENGINES=4 check-handoff-bad``: all nine cases failed as they should,
  on the partition's views and the partition's sign-off report of this run.
* ``make ENGINES=4 xcheck-rtl xcheck-gates
  XCHECK_PATCH=tests/cases/xcheck/dump_full_no_reset.patch``: both failed, the
  RTL with no dump beats and the gate-like form with ``u_lane0.dump_valid is
  unknown`` at 120,448 ps.

At three engines after the change, ``make check-bad-inputs`` caught all 22
cases (2 min 37 s), and the reset check's patch failed ``xcheck-rtl`` and
``xcheck-gates`` as before.

What failed or is open
----------------------

* The sign-off command ran only its slack and IR checks, on feed points that
  are not committed. Its slack checks passed, 36 of 36 items at each level.
* At three engines the damaged cases of the hand-off and of flat timing, and
  ``flat-timing`` itself, were not run again.
* ``signoff-own`` lists ``check-targets`` but not ``check-floorplan``, so the
  pin sides and the outline aspect are judged only when the floorplan check
  is run on its own.
