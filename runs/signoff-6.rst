make signoff of the final commit, the release 1.1 build
=======================================================

A clean clone of commit 7582fb5, with an empty build folder and the locked
limits beside it, ran ``make signoff`` and then ``make handoff`` on a 15-core
machine. ``make signoff`` rebuilt all four levels from their sources and
judged both configurations side by side, each with seven cores for the
sign-off command and four threads for the layout tools. It took 2 h 16 min,
and ``make handoff`` 24 min. Continuous integration of the same commit ran
in another clone, with an empty home folder, during the hand-off and passed
in 13 min 36 s.

All four levels ended SIGNOFF PASS, and every own check of both
configurations passed. ``make handoff`` read back every view of the released
configuration and every view of the 128-channel configuration but the top's
timing model, which missed its check at all three corners. Commit 108f7d8
writes the top's models from the handed-off parasitics (below). The same
clone pulled it and ran ``make handoff`` again, which rebuilt the tops'
models and read every view of both configurations back in 7 min 33 s. That
commit changes only the hand-off's top model script and its make rule, which
no sign-off level reads, so the sign-off above stands for it::

    SIGNOFF PASS trk_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grafton_trk: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS trk_lane_32: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grafton_trk_128: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff, trk_lane and grafton_trk: all steps passed
    make signoff, trk_lane_32 and grafton_trk_128: all steps passed
    check-handoff, trk_lane and grafton_trk: every view read back
    check-handoff, trk_lane_32 and grafton_trk_128: every view read back
    make handoff: both configurations read back

An earlier clean clone of commit f7582ad reached SIGNOFF PASS at both
partitions with the same figures, the mutants aside. We stopped it during
the tops' sign-off once the ``restart`` run's prefetch check (commit cd92368)
was ready, so that one commit carries the whole record.

Figures
-------

Every figure of the layouts, timing, power and IR drop equals that of
``signoff-5.rst`` (three levels at 10c7e45, ``grafton_trk_128`` at b7c038b):
the GDS and DEF of all four levels compare equal to that build's. The own
checks print the same lines, timings aside. The testbench changed, so the
mutants and the bench's time differ.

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
IR drop, worst net                 0.593%        1.823%        0.600%        2.116%
power (estimate)                   33.3 mW       170.6 mW      42.0 mW       205.1 mW
mutants / control mutants          93.3% / 95%   96.7% / 100%  90.0% / 95%   96.7% / 100%
lines / branches covered           99.8% /       98.6% /       99.8% /       98.6% /
                                   98.7%         97.4%         98.7%         97.4%
bench runs together                56.7 s        52.8 s        57.0 s        57.7 s
DRC judged / stock markers         0 / 25,678    0 / 109,073   0 / 24,449    0 / 130,597
=================================  ============  ============  ============  ================

Mutant 90, the context port's collision compare in engine 1, is now caught
at both partitions by the ``restart`` run (``bench-engines4.rst``), which
raises their control share from 90% to 95%. The survivors are 13 and 14 (all)
and 107 (control) at ``trk_lane``, 13, 14 and 17 (all) and 96 (control) at
``trk_lane_32``, and 13 at both tops, for the reasons given in
``bench-engines4.rst``.

The bench's runs took 53 to 58 s together, against 39 to 48 s in
``signoff-5.rst``. The sign-off command notes that over 40 s makes gate
simulation and mutants slow. Run one at a time, the twelve runs took about
the same before and after the new check (``bench-engines4.rst``), so we
put most of the difference down to the load of the two configurations
running side by side, without having proved it.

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

Hand-off
--------

Both configurations' stand-alone constraints were written in all 12 runs
each. The runs that had not ended before, ``trk_lane_32`` in shift mode at FF,
now take about a minute like the others, since the port figures leave out
clock ports and ports held by case analysis (commit eb08c43, ``handoff.rst``).
Every other read-back check passed in both configurations: the manifest, the
outlines of LEF, GDS and DEF, the merged stream, the stand-alone constraints,
the pin tables, and the handed-off constraints against sign-off in every
level, mode and corner.

The top's timing model is timed in a wrapper with the handed-off constraints
and compared, port by port, with the netlist's slack, within 1% of the
port's clock period. In the first ``make handoff`` the 128-channel top's
processor-link ports missed that tolerance (9.4 ps) at every corner: 177,
103 and 35 of 264 port figures at SS, TT and FF. Inputs read up to 12.7 ps
less setup slack and up to 13.1 ps more hold slack in the model than in the
netlist, and outputs the other way round, so the model was optimistic for
hold at the link inputs and for setup at the link outputs.

The path from ``nav_in_data[50]`` showed the cause. In the session that
writes the model, the clock reached ``u_host.u_nav_in_skid.out_data_q[50]``
16 ps earlier than in the handed-off netlist, and the first four buffers of
the ``core_clk`` trunk made most of it. That session took its parasitics
from the router's own extraction, while the handed-off parasitics, which
agree with sign-off, come from the open extractor. Read with the handed-off
parasitics, the trunk's delays agree with the netlist's to 0.1 ps beyond its
first buffer, whose input slew the constraints' driving cell sets. Commit
108f7d8 writes both tops' models that way.

=========================  =====================  =====================
link ports, model          first run              after 108f7d8
less netlist, worst
=========================  =====================  =====================
``grafton_trk_128`` SS     +13.1 ps (177 missed)  -1.5 ps
``grafton_trk_128`` TT     +11.2 ps (103 missed)  -1.9 ps
``grafton_trk_128`` FF     +10.5 ps (35 missed)   -0.4 ps
``grafton_trk`` SS         -6.2 ps                -5.2 ps
``grafton_trk`` TT         -3.0 ps                -3.5 ps
``grafton_trk`` FF         -2.0 ps                -2.9 ps
=========================  =====================  =====================

The AHB ports stay within their 40 ps (at most -14.0 ps). ``make ENGINES=4
check-handoff-bad`` then ran in the same clone on the new views, and each of
its nine damaged inputs failed with its expected miss, the model timed
against a link budget 50 ps off among them. The partitions'
own timing views, which the tops' layouts and sign-off use, still come from
the router's extraction, and sign-off's ``levels`` check passed on them.
