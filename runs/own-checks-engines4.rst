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
shared with other runs. The sign-off command was not run on either
configuration, so the IR sum and the read-back's comparison with sign-off's
slack could not be made (below).

A fix in the Makefile was needed for every recursive make at four engines
and was applied in the working tree for these runs, not committed. The
Makefile appends ``/engines4`` to ``BUILD_DIR`` and exports it, so a sub-make
(``flat-all``, ``signoff-own``, ``check-handoff``) appended it a second time
and looked for ``build/engines4/engines4``. The append is now made only when
``BUILD_DIR`` does not already end in it.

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

Feed points
-----------

``scripts/ir_sources.py`` on the derivative's abstract and eco DEF gives 1,014
``VDD`` and 936 ``VSS`` points in a partition (78 straps across, crossed by
the M8 straps at 13 and 12 heights in the taller partition) and 52 ``VDD``
and 48 ``VSS`` bump sites at the top. The wider die takes a thirteenth column
of ``VDD`` sites at x = 625 um, 0.5 um inside the east edge, which moves onto
the last ``VDD`` strap at 615.08 um. These agree with the rule in
doc/spec.rst. The script now reads the partition's cell name from its
abstract. The files were written to a scratch folder and not committed, and
the committed ``signoff/*_32``, ``*_128`` sources files still hold the
released points (760 and 760 in the partition, 48 and 48 at the top).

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
===============================  ==============================  ==============================

Flat timing, the Gray buses and the clock trees were not run again at three
engines in this build. Their scripts changed only in the names of the files
they read, which are the same at three engines.

Damaged inputs
--------------

At four engines:

* ``make ENGINES=4 check-bad-inputs``: 22 cases, 0 not caught (4 min 33 s),
  the same cases as at three engines on the derivative's layouts.
* The partition's eco netlist with the scan input of
  ``g_engine[0].u_context.back_active_q`` left open, given as
  ``SCAN_NETLIST_trk_lane_32``: chain 1 failed, 65 of 2,281 outputs wrong.
* ``make ENGINES=4 xcheck-rtl xcheck-gates
  XCHECK_PATCH=tests/cases/xcheck/dump_full_no_reset.patch``: both failed, the
  RTL with no dump beats and the gate-like form with ``u_lane0.dump_valid is
  unknown`` at 120,448 ps.

What failed or is open
----------------------

* The sign-off command was not run on the derivative, so ``check-ir-sum`` and
  the read-back's comparison with sign-off's slack have no report to read
  and fail for that reason at four engines. The drops of the derivative are
  unmeasured.
* The damaged cases of flat timing and of the hand-off were not run at
  four engines, and none of the damaged cases at three engines after the
  change.
* ``signoff-own`` lists ``check-targets`` but not ``check-floorplan``, so the
  pin sides and the outline aspect are judged only when the floorplan check
  is run on its own.
