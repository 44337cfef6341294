Supply grids, test controls and make signoff
============================================

After the second whole runs (``signoff-2.rst``) the partition missed only its
IR share and the top missed slew on its test controls and spacing at one
memory. Both levels' drop analyses were then still fed over all their pins.
This record covers the fixes, the feed points of the architecture, and
``make signoff`` from a clean checkout.

Feed points
-----------

``scripts/ir_sources.py`` writes the feed points from the partition's abstract
and the top's DEF. The top is fed at the bump sites, one for each supply every
50 um in both directions, each on the nearest M9 strap. The partition is fed
where the top's M8 straps cross its M5 pins. The sign-off configurations
include the generated files (``make ir-sources`` writes them again).

With these feed points and the old grids, the drop went up at both levels,
always at a memory:

=========================  ==============  ==============  =====================================
run (``--only ir``)        VDD             VSS             worst at
=========================  ==============  ==============  =====================================
partition, straps 5.4 um   2.15%           2.32%           west context memory (5.9, 38.0 um)
partition, straps 1.8 um   under 0.75%     0.795%          the same
top, old grid              2.94%           2.74%           link queue memory
=========================  ==============  ==============  =====================================

The partition's own cells stayed under 4.4 mV. Each memory carries several mW
in sign-off's analysis (its Liberty power plus the specification's SRAM power),
and with one pair of 0.12 um M5 straps every 5.4 um its current climbed a
single strap of each net to the feed points. We tried memory straps of their
own in a macro grid first, but those stay islands inside the partition, which
its own grid check rejects, so the partition's straps now stand every 1.8 um
(four or five of each net across each memory). The top's memories get their
own M5 straps every 1.08 um joined to M8, and the M8 pitch, which spaces the
partition's feed points, went from 10.8 to 7.2 um.

Test controls
-------------

The top's slew misses (up to 573 ps against 320 at SS) were all on nets that
``scan_mode`` drives through buffers and inverters. The placement's repair of
them, made with the case analysis lifted, did not hold after timing repair
rebuffered the net. A whole-design repair with the case analysis lifted at the
route stage added 2,900 to 6,800 buffers, so the route stage now repairs those
nets alone (``repair_test_controls``: 694 nets, about 130 buffers), with every
other net held by dont_touch. Sign-off's electrical check then passed at every
corner in both modes.

Spacing at the queue memory
---------------------------

The 471 M4 markers of the first top run were at the pin edge of the link
queue's 128x64 register file, whose view starts its M4 supply stripes 24 nm
from its signal pins. The router had reached those pins with a via straight
onto the pin. With the memory's own M5 straps the router reaches them along
M4, and the routing check passed (6 of 6 items).

Other fixes on the way
----------------------

* The partition's pin placer put ``dsk_take`` two tracks from ``core_clk``,
  whose wide clock wire then broke spacing at the top (10 router violations).
  The partition's pins now keep 0.6 um clear of ``core_clk``.
* Timing repair took the port buffer off ``core_rst_n`` (sign-off's
  ``port_buffers`` item). The input port nets are kept as built after port
  buffering.
* Hold missed by 4.9 ps at FF in shift (``ahb_hwdata[14]`` into the AHB write
  register), and in func by 0.16 ps, then 1.9 ps after the mesh change
  (``lane_data0[8]`` into ``u_lane0``). The global-route estimate reads those
  lane pins' hold 10 to 14 ps better than extraction (12.2 ps in the repair,
  1.7 ps extracted). The shift-mode hold stage's margin went from 8 to 20 ps
  and the route stage's from 8 to 25 ps (2,600 hold buffers). Slack then
  passed in both modes at every corner, with little to spare: setup +8.9 ps
  and hold +1.5 ps.
* The M5 to M8 via stacks put their V6 cuts 34 nm apart (115,458
  V6.S.1-2-3 markers on the sampled windows of the top's DRC). Their via
  arrays now take a cut pitch of 78 nm.
* In continuous integration the four-state reset check left out the netlist of
  both levels when the top had not been synthesized yet, with only a line in
  its log. There it now waits for both netlists. A clean clone ran ``.ci/run``
  with an empty HOME, on 3 cores of a machine busy with other runs, in 42
  minutes (exit 0, the reset check 4 of 4).

make signoff from a clean checkout
----------------------------------

``make signoff THREADS=8 SIGNOFF_CORES=8`` ran in a fresh clone of commit
288205c with an empty build folder. Both levels were rebuilt from their
sources; the partition's GDS came out bit for bit equal to the one in the
working build folder, and so did the top's.

Partition (``trk_lane``): **SIGNOFF PASS**, 28 checks passed (lock, placement,
grid, macros, size, structure, design, LVS, electrical, parasitics, slack,
corners, crossings, routing, equivalence, bench, exceptions, constrained,
clocks, sdc, rtl, power, IR, DRC, coverage, netlist simulations, mutants and
the goal). Not applicable: frozen, antenna, rebuilt, levels, faults and
record (its figures were written to runs/signoff.csv, not compared).

::

    SIGNOFF PASS trk_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS 0.023872 ns (at least 0), core_rst_n to u_control.fill_valid_q$_SDFF_PP0_/D
    slack hold/shift/FF 0.000647 ns (at least 0), lane_data[1] to u_fifo.storage_q[12][1]$_DFFE_PP_/D
    ir drop/VDD 0.59286 % (at most 0.75), 3.74 mV at g_engine[0].u_context.u_memory.u_macro (5.854, 38.016)
    mutants all 90 % (at least 85), 27 of 30 caught
    coverage lines 99.8 %, branches 98.3 %

Top (``grafton_trk``): **SIGNOFF OPEN**, 28 checks passed and DRC open, which
``signoff/pending`` lists. The ``levels`` check passed on the partition's run
above, and the lock was compared (the clone stood beside the project's shared
folder, as the working tree does).

::

    SIGNOFF OPEN grafton_trk (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    slack setup/func/SS 0.008878 ns (at least 0), nav_in_data[59] to u_host.u_nav_in_skid.out_data_q[59]$_DFFE_PP_/D
    slack hold/func/FF 0.001463 ns (at least 0), lane_data0[8] to u_lane0/lane_data[8]
    slack hold/shift/FF 0.015109 ns (at least 0), ahb_hwdata[6] to u_host.u_ahb.write_data_q[6]$_DFFE_PP_/D
    ir drop/VDD 1.5511 % (at most 2.25), 9.77 mV at u_lane1 (230.97, 39.15)
    ir drop/VSS 1.2322 % (at most 2.25), 7.76 mV at u_lane1 (230.778, 39.15)
    mutants all 90 % (at least 85), 27 of 30 caught; control 95 %, 19 of 20
    OPEN  drc          3 of 5 items passed, 2601 s
        fail rule/M6.W.2: 1873 of 'Max. vertical width of M6 : 640nm' at (120.18, 110.08) ...
        fail rule/V7.M7.EN.1: 501 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (125.77, 100.25) ...

Power is 170.6 mW at SS with the partitions' 33.3 mW each, of which about
25 mW is memory power: sign-off adds the specification's SRAM powers to the
kit views' own Liberty power. Both levels meet their IR shares with that
load.

Top DRC
-------

Both open rules sit in the M5 to M8 via stacks of the top's grid, which
join its own M5 straps, the memories' straps and the partitions' pins to M8.
Each stack's M6 pad is as tall as the 2.0 um M8 strap, against 640 nm
(M6.W.2), and with V6 cuts at a 78 nm pitch in both directions two columns of
V7 cuts no longer keep 11 nm of M7 around them (V7.M7.EN.1). In a scratch
layout outside the project (not committed), stacks of one column and at most
six rows of cuts (``-cut_pitch {0.2 0.078} -max_rows 6``) left DRC with no
judged marker on all 224 sampled windows (only the 12 rules that stock blocks
break too), and IR rose to 1.82% on VDD and 1.58% on VSS, still within the
share. Its flow reported setup +26.8 ps and hold down to +2.3 ps on
lane_clk2, less than the 3.6 ps by which sign-off read the lane pins' hold
worse than the flow, so a hold miss there is possible. That change is the next
step; it has not been through a whole run.

Own checks
----------

The own checks of ``make signoff`` ran on the same layouts, and all passed:

=========================  ====================================================
check                      result
=========================  ====================================================
flat timing                func SS setup +3.1 ps, FF hold +8.4 ps; shift FF
                           hold +5.6 ps; no unconstrained endpoint
Gray buses (8)             worst 136.5 ps, spread 8.4 ps (SS), against 850
                           and 120 ps
core_clk across levels     insertion 457.3 ps, skew 29.4 ps (SS)
lane clocks                207 ps from the partition pin, skew 7.2 ps (SS)
scan shift                 19 chains, 0 wrong outputs at both levels
four-state reset check     RTL, gate-level RTL, partition netlist, netlist of
                           both levels: 4 of 4
IR sum                     VDD 2.144%, VSS 1.812%, against 3%
targets                    partition 5 of 5, top 7 of 7
=========================  ====================================================

The whole ``make signoff`` took 104.5 minutes on 8 cores, with a scratch run
and a CI run beside it. It ended ``make signoff: all steps passed`` (the top's
OPEN verdict exits 0).
