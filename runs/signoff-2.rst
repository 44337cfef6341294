Whole sign-off of both levels
=============================

After the shift-mode hold stage, the prefetch fixes and the capture rewrite,
both levels were rebuilt from a clean build folder and the sign-off command
run whole on each: the partition with 6 cores, the top with 4 while the
partition's run and a CI run shared the machine. The top's run also records
its figures in runs/signoff.csv.

Partition (``trk_lane``), run 2
-------------------------------

Every check but the IR drop and the record passed: placement, grid, macros,
routing (0 router violations), DRC and LVS, equivalence and the RTL comparison
(60 of 17,794 points rest on 20,000 random cycles), crossings, structure,
timing in both modes at SS, TT and FF (slack, clocks, electrical, sdc,
constrained, exceptions), power (33.4 mW), the bench, coverage, mutants, the
netlist simulations (``gatesim``, 20 of 20) and the goal (544 engine cycles a
block). The run took 47 minutes.

::

    SIGNOFF FAIL trk_lane (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_block_cycles=544 synth_cells=25946 die_area_um2=10571 core_area_um2=10119 cell_area_um2=4460.3 power_mw=33.363 period_ns=0.941 setup_slack_ns=0.040996 hold_slack_ns=0.009013

    FAIL  ir           0 of 2 items passed, 1880 s
            fail drop/VDD: 0.9881 % (at most 0.75), 6.23 mV at g_engine[0].u_context.u_memory.u_macro (5.854, 38.016)
            fail drop/VSS: 0.8554 % (at most 0.75), 5.39 mV at g_engine[0].u_context.u_memory.u_macro (5.854, 38.016)

The record failed because runs/signoff.csv has no partition row; both misses
are now in signoff/pending, so the next run should end OPEN rather than
FAIL. Against run 1, the hold miss in shift (-3.0 ps at FF) is gone, the crossing
of the FIFO's out-of-reset flag is listed, equivalence with the scan declared
as inserted passes, and utilization is 53.8%.

The drop peaks at the westmost context memory, next to the core's edge. Its
cause is not traced yet; the M5 straps and their feed points at that memory
are the first thing to look at.

Top (``grafton_trk``), run 1
----------------------------

Passed: size, placement, grid, design, crossings (after the bridge, reset and
FIFO entries), LVS, power, slack in both modes at every corner, corners,
equivalence, IR (1.02% on VDD and 1.27% on VSS against 2.25%, fed over the
M9 pins), clocks, sdc, constrained, exceptions, coverage, the bench, macros and
the netlist simulations (20 of 20). Failed:

::

    FAIL  structure    5 of 6 items passed, 41 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
    FAIL  electrical   7 of 13 items passed, 969 s
            fail slew/func/SS: 5 pins over; worst _35312_/A 0.672 ns (at most 0.32), _31050_/A 0.6141 ns (at most 0.32)
            fail slew/func/TT: 5 pins over; worst u_lane0/scan_mode 0.4364 ns (at most 0.2802), _35312_/A 0.4711 ns (at most 0.32)

The router's own checker found nothing, but sign-off's found spacing markers
on M4, all at one place:

::

    FAIL  routing      5 of 9 items passed, 2321 s
            fail rules/Metal_Spacing/M4: 262 in .../routing/violations.txt: VDD and _08774_ at 295.708 140.196 um, ...
            fail rules/Lef58SpacingEndOfLine/M4: 105 ...
            fail rules/Corner_Spacing/M4: 53 ...
            fail rules/Lef58EolKeepOut/M4: 51 ...

The VDD shape at x = 295.7 um is not traced yet.

``ahb_htrans[0]`` is unread by design (AHB-Lite needs only bit 1 to tell a
transfer from IDLE and BUSY) and is now listed with that reason. The slew
misses are open: the partition's ``scan_mode`` pin has a tighter limit in its
timing view than the top's repair allowed for, and two of the top's own nets
were left long. The top cannot pass ``levels`` until the partition's run
passes.

Not seen before landing: the rest of the top's run (DRC, mutants and the
record) was still going.
