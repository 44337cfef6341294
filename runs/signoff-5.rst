make signoff of both configurations, the release 1.1 build
==========================================================

A clean clone of commit 10c7e45, with an empty build folder and the locked
limits beside it, ran ``make signoff`` on a 15-core machine. It rebuilt all
four levels from their sources and judged both configurations side by side,
each with seven cores for the sign-off command and four threads for the
layout tools. Continuous integration ran in another clone for the first 45
minutes of it.

Three levels ended SIGNOFF PASS, and the released configuration's own checks
all passed (``make signoff, trk_lane and grafton_trk: all steps passed``).
``grafton_trk_128`` failed ``ir``: its VSS drop read 2.30% against the top's
share of 2.25%, at ``u_lane0``'s supply pins, with every check that had
finished passing. Its partitions draw 42.0 mW each against 33.3 mW in the
release, through the same top grid. We stopped that run in its DRC and fixed
the grid in two steps, each rebuilt and judged whole in the same clone:

=========  ==========================================  ==============================================
commit     derivative top's M9 straps                  sign-off of ``grafton_trk_128``
=========  ==========================================  ==============================================
10c7e45    4.0 um, each net every 14.4 um (released)   FAIL ``ir``: VSS 2.30% (DRC not finished)
1e7e89b    6.0 um, each net every 14.4 um              FAIL ``drc``: 82 M9.W.5 markers (M9 wider than
                                                       4.0 um); ``ir`` VDD 1.76%, VSS 1.97%; the
                                                       other 28 checks passed
b7c038b    4.0 um, each net every 10.4 um              PASS, 29 checks; ``ir`` VDD 1.88%,
                                                       VSS 2.12%
=========  ==========================================  ==============================================

M8 is at the kit's widest (2.0 um), and its pitch sets the partitions' feed
points, so it was left alone. The other three levels were not run again:
the fixes change only the derivative top's grid, and the released top rebuilt
from the changed setup script into the same files. This is therefore not one
``make signoff`` of the final commit; that run is still to be made.

Verdicts
--------

======================================  ==================================  ==========================================
step                                    release (3 engines)                 128 channels (4 engines)
======================================  ==================================  ==========================================
sign-off, partition                     ``trk_lane`` PASS, 28 checks        ``trk_lane_32`` PASS, 28 checks
sign-off, top                           ``grafton_trk`` PASS, 29 checks     ``grafton_trk_128`` PASS, 29 (b7c038b)
own checks                              all pass                            all pass (b7c038b)
======================================  ==================================  ==========================================

Sign-off figures
----------------

=================================  ============  ============  ============  ================
figure                             trk_lane      grafton_trk   trk_lane_32   grafton_trk_128
=================================  ============  ============  ============  ================
setup, func SS                     +24.0 ps      +20.5 ps      +24.4 ps      +14.2 ps
hold, func FF                      +8.4 ps       +14.8 ps      +9.1 ps       +15.9 ps
hold, shift FF                     +5.5 ps       +14.8 ps      +9.1 ps       +15.9 ps
synthesized / placed cells         25,941 /      27,383 /      32,457 /      27,730 /
                                   29,757        36,950        37,415        36,734
utilization                        54.1%         52.9%         54.2%         56.2%
die area (goal)                    10,571 um2    109,134 um2   13,298 um2    122,449 um2
                                   (10,600)      (110,000)     (13,600)      (125,000)
IR drop VDD / VSS                  0.593% /      1.823% /      0.600% /      1.878% /
                                   0.580%        1.577%        0.570%        2.116%
power (estimate)                   33.3 mW       170.6 mW      42.0 mW       205.1 mW
mutants / control mutants          93.3% / 90%   96.7% / 100%  90.0% / 90%   96.7% / 100%
DRC judged / stock markers         0 / 25,678    0 / 109,073   0 / 24,449    0 / 130,597
=================================  ============  ============  ============  ================

The released levels' layouts are the same files as in release 1.0 (their
GDS, DEF and views compare equal to the release 1.0 build), and so are their
sign-off figures, except the mutants: the top's testbench now catches top 4
and 95 (``bench-engines4.rst``), so the released top reads 96.7% and 100%.

Worst paths of the derivative: partition setup
``g_engine[0].u_engine.stage3_negate_q[1]`` to ``accumulator_q[95]``. Top setup is a processor-link input, ``nav_in_data[61]``
to ``u_host.u_nav_in_skid.out_data_q[61]``, as in the released top. The top's
worst drop is at ``u_lane0``'s supply pins, 13.3 mV on VSS.

Mutants that survive: partition 13, 14, 90 and 107 at three engines, 13, 14,
17, 90 and 96 at four; at both tops only 13, which changes the deskew epoch
register only under the reset that also holds its readers
(``bench-engines4.rst``).

Own checks
----------

=====================================  ==========================  ==========================
check                                  release                     128 channels
=====================================  ==========================  ==========================
flat setup, func SS                    +10.9 ps                    +15.9 ps
flat hold, func FF / shift FF          +8.4 / +5.4 ps              +9.1 / +9.1 ps
deskew status to pop, flat SS          +44.0 ps                    +141.3 ps
core_clk insertion, skew (SS)          433.8 ps, 34.6 ps           458.2 ps, 18.4 ps
lane clock from partition pin (SS)     207.2 ps, 7.2 ps skew       184.3 ps, 5.3 ps skew
Gray buses, worst and spread (SS)      136.5 ps, 8.7 ps            147.7 ps, 33.9 ps
scan shift                             4 and 19 chains, 0 wrong    4 and 19 chains, 0 wrong
four-state reset check                 4 of 4                      4 of 4
floorplan checks                       25 of 25 and 52 of 52       27 of 27 and 52 of 52
targets                                5 of 5 and 7 of 7           5 of 5 and 7 of 7
IR sum VDD / VSS                       2.42% / 2.16%               2.48% / 2.69%
=====================================  ==========================  ==========================

The 128-channel figures are from the layouts of b7c038b. Every flat check
ends with no unconstrained endpoint, and every crossing between clocks has a
bounded delay and no hold check.

Hand-off
--------

``make handoff-configuration`` ran for each configuration in the same clone
after its sign-off. For the release configuration (at 1e7e89b, whose
released levels are those of 10c7e45) it gathered the 31 views and read every
one back: outlines of LEF, GDS and DEF equal, the merged stream with four
copies of the partition, 12 stand-alone constraint files, the pin table, and
the handed-off constraints within 0.01 ps of sign-off in every mode and
corner. For the 128-channel configuration (at b7c038b) the constraints of
``trk_lane_32`` in shift mode at FF did not finish: the session wrote the
constraint file and then stayed in its timing of the input ports for 15
minutes, twice, where the same step took about a minute at every other mode
and corner and at three engines. The other 11 of its 12 constraint runs and
the other views were written; the read-back of the 128-channel views was not
reached in this build. Tracing the session showed the search for the worst
path from the clock port ``core_clk`` walking the clock network. Commit
e09e8c2 leaves clock ports out of the port figures and their read-back, but a
third try then stayed on ``lane_clk``, which is no clock source in shift mode,
so the 128-channel read-back is still open. The read-back of an earlier
development layout of the derivative passed (``own-checks-engines4.rst``).


What was not run
----------------

* One ``make signoff`` of the final commit (above).
* The read-back of the 128-channel hand-off (above).
* DRC ran on the command's default sample of windows at every level.
* Flat timing counts the memories by their typical-only views, so paths into
  them are estimates at every corner.
