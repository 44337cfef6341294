make signoff and make handoff from a clean checkout of adf999b
================================================================

This is the release build. A clean clone of commit adf999b, with an empty build
folder and the locked limits beside it, ran ``make signoff SIGNOFF_CORES=8
THREADS=8`` and then ``make handoff THREADS=4`` on a machine with 15 cores that
other runs shared. ``make signoff`` took 109.5 minutes (20:06 to 21:55) and
ended ``make signoff: all steps passed``.

Verdicts
--------

======================================  ===========================================
step                                    result
======================================  ===========================================
sign-off, ``trk_lane``                  SIGNOFF PASS, 28 checks passed
sign-off, ``grafton_trk``               SIGNOFF PASS, 29 checks passed
flat timing, both modes, SS and FF      8 of 8 pass, crossings and constraints pass
Gray buses                              16 of 16 pass
clock trees across levels               pass at SS and FF
scan shift, partition                   4 chains, 0 of 1,770 outputs wrong
scan shift, top with partitions         19 chains, 0 of 3,718 outputs wrong
four-state reset check                  4 of 4 pass
own targets                             partition 5 of 5, top 7 of 7
IR sum of both levels                   pass (VDD 2.416%, VSS 2.157%, limit 3%)
hand-off read-back                      every view read back (second run, below)
======================================  ===========================================

The not-applicable checks were frozen (no ECO configuration), antenna (the kit
has no antenna rules), rebuilt, faults and record, and ``levels`` at the
partition. ``signoff/pending`` is empty.

Sign-off figures
----------------

=================================  ===================  ===================
figure                             trk_lane             grafton_trk
=================================  ===================  ===================
setup, func SS                     +24.0 ps             +20.5 ps
hold, func FF                      +8.4 ps              +14.8 ps
hold, shift FF                     +5.5 ps              +14.8 ps
hold, func SS                      +24.7 ps             +43.2 ps
placed cells                       29,757               36,950
utilization                        54.1%                52.9%
die area (goal)                    10,571 um2 (10,600)  109,134 um2 (110,000)
IR drop VDD / VSS                  0.593% / 0.580%      1.823% / 1.577%
power (estimate)                   33.3 mW              170.6 mW
mutants (control)                  93.3% (90%)          93.3% (95%)
lines / branches covered           99.8% / 98.7%        98.5% / 97.3%
DRC judged / stock markers         0 / 25,678           0 / 109,073
router violations                  0                    0
=================================  ===================  ===================

Worst paths:

* partition setup, ``core_rst_n`` to ``g_engine[2].u_context.running_run_q``
* partition hold in func, ``g_engine[0].u_engine.accumulator_q[192]`` to
  ``accumulator_q[129]``, and in shift ``u_fifo.read_gray_q[2]`` to the first
  stage of its synchronizer
* top setup, ``nav_in_data[17]`` to ``u_host.u_nav_in_skid.out_data_q[17]``
* top hold, ``u_host.u_registers.code_data_q[243]`` to the data-code memory
  (an estimate: the memories have typical views only)

Power and IR drop are estimates, since the memories' power is their Liberty
power plus the specification's SRAM power, as in ``signoff-3.rst``. The top's
worst drop lies at ``u_lane1``'s supply pins, 11.5 mV on VDD.

Top DRC before and after
------------------------

=================  ==========================  ==============================
rule               288205c (``signoff-3``)     adf999b (this run)
=================  ==========================  ==============================
M6.W.2             1,873                       0
V7.M7.EN.1         501                         0
stock rules        176,207 markers, 13 rules   109,073 markers, 13 rules
IR, VDD / VSS      1.551% / 1.232%             1.823% / 1.577%
=================  ==========================  ==============================

The one-column via stacks (``eco-hold.rst``) cost 0.27 points of drop on VDD
and 0.35 on VSS, inside the top's share of 2.25%.

Hold margins left at FF
-----------------------

====================  ==================  ==================
where                 func                shift
====================  ==================  ==================
partition, sign-off   +8.4 ps             +5.5 ps
top, sign-off         +14.8 ps            +14.8 ps
top lane pins         +18.5 ps            (no lane clock)
flat timing           +8.4 ps             +5.4 ps
====================  ==================  ==================

The partition's shift hold went from +0.6 ps at 288205c to +5.5 ps, and the
top's func hold from +1.5 ps to +14.8 ps, with the ECO stage on extracted
wires.

Flat timing and clock trees
---------------------------

Flat setup at SS is +10.9 ps (it was +3.1 ps). The ten worst flat setup paths
are all processor-link inputs into ``u_host.u_nav_in_skid`` (``nav_in_data[17]``
+10.9 ps, ``[50]`` +12.2, ``[3]`` +12.6, ``[32]`` +12.6, ``[57]`` +13.4,
``[23]`` +13.8, ``[55]`` +13.8, ``[20]`` +13.9, ``[1]`` +14.1, ``[44]``
+14.2), port to top. The top's own sign-off reads the worst of them 9.6 ps
better, and all of it comes from the register that the link budget counts
from (``flat-timing.rst``): the top alone takes ``u_loop.u_engine.record_b[29]``
at 407.5 ps, flat timing ``u_lane2/u_dump.held_data_q[495]`` at 417.1 ps
(doc/integration.rst).

``core_clk`` reaches its 27,780 registers in 433.8 ps at SS with 34.6 ps of
skew (269.8 ps and 35.4 ps at FF), against 595 and 100. Each lane clock
reaches its 571 registers 204.6 to 207.2 ps from the partition pin with
7.2 ps of skew, against 350 and 80. The Gray buses read 136.5 ps (write) and
127.8 ps (read) at worst at SS, with at most 8.7 ps of spread
(``gray-buses.rst``).

Hand-off
--------

The first ``make handoff`` (12 minutes) ran while the top's sign-off was still
going and failed its timing read-back at the top, because the sign-off
figures it compares with were not there yet; it also found the committed pin
table out of date (its header named the route stage). ``make
integration-pins`` wrote the table again, and the second run read every view
back in 19 s: outlines of LEF, GDS and DEF equal at both levels, the merged
stream with four copies of the partition, 12 stand-alone constraint files, and
the handed-off SDC's WNS within 0.01 ps of sign-off's in every mode and corner
(``handoff.rst``). The manifest names the commit as ``adf999b+modified``,
since the clone then held the figures file that ``--record`` writes, the new
pin table and the pictures; these were committed after the run.

What was not run
----------------

* The top's DRC ran on 224 of its 1,116 windows and the partition's on 36 of
  112, as the command draws them by default; other seeds were not tried.
* Flat timing counts the memories by their typical-only views, so paths into
  them are estimates at every corner.
* The clean CI run of ``.ci/run`` was made on c44bb0c, a later commit with the
  same sources (``ci-time.rst``).
