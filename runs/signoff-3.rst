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
* Hold missed by 0.16 ps at FF in func (``lane_data1[8]`` into ``u_lane1``) and
  by 4.9 ps at FF in shift (``ahb_hwdata[14]`` into the AHB write register).
  The route stage's hold margin went from 8 to 12 ps and the shift-mode hold
  stage's from 8 to 20 ps, and slack then passed at every corner in both
  modes.
* The M5 to M8 via stacks put their V6 cuts 34 nm apart (115,458
  V6.S.1-2-3 markers on the sampled windows of the top's DRC). Their via
  arrays now take a cut pitch of 78 nm.
