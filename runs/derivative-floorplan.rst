Floorplan of the 128-channel derivative
=======================================

The derivative lays out the frozen RTL at four engines as ``trk_lane_32`` and
``grafton_trk_128`` with the released scripts. Only the partition's
proportions and the top's partition level differ (``setup.tcl`` of each
module). All runs below are from ``make ENGINES=4`` on the development build,
``THREADS`` 4 for the partition and 8 for the top.

Partition
---------

The released sizing rule (cells and scan growth times 1.09 plus macros, at
54%) gives 4,738 um2 of cells, 526 um2 for scan and 1,170 um2 of memories at
four engines. With the core made taller, 91 by 140, the core comes to
140.3 x 91.2 um and the die to 142.3 x 93.4 um (13,290 um2, against the
13,600 um2 goal). The fourth engine column and its context memory follow
from the same script: engines 0 and 1 have their memories at the west side of
their columns in MY, engines 2 and 3 at the east side in R0, pins toward the
engine. The lane fence (2,238 cells, 36.0 x 16.5 um) and the pins keep their
released places.

======================================  ==============  ==============
``trk_lane_32``                         place           eco
======================================  ==============  ==============
core_clk setup WNS, SS estimate         +23.9 ps        +17.6 ps
core_clk hold WNS, FF estimate          +19.4 ps        +9.1 ps
cells                                   35,129          37,414
utilization (cells, taps, macros)       52.4%           54.2%
SLVT share                              7.9%            7.4%
======================================  ==============  ==============

Scan chains: three core chains of 2,217, 2,217 and 2,216 registers and a lane
chain of 571. The whole flow to GDS took 2 min 8 s.

Top
---

Four partitions of 142.3 um in a row with 10 um channels under the 100 um
strip give a die of 625.5 x 195.8 um (122,479 um2 against the 125,000 um2
goal, 3.19 to 1).

In the pictures of the released top its logic seems to sit west of the
middle, with the east third of the strip empty, which would make the refill
and dump wires of ``u_lane3`` the longest. We measured where the
registers of each unit land (mean position of the named registers after
global placement; the middle of the row is at x = 307.5 um in the released top
and 312.8 um in the derivative):

==========================  ================  ===================  =========================
unit                        released top      derivative, as       derivative, row moved
                                              released             100 um east
==========================  ================  ===================  =========================
loop engine                 304.4             317.6                401.9
dump arbiter                347.9             366.3                410.3
code fetch                  314.0             290.4                226.3
deskew                      161.5             153.9                181.0
host                        164.3             169.8                257.2
==========================  ================  ===================  =========================

The loop engine, the dump arbiter and the code fetch already stand over the
middle of the row with the released arrangement. What lies west of the middle
is the host, beside the AHB pins, and the deskew controller, which follows it.
The empty east part of the strip is the space east of the loop engine. Moving
the memory row 100 um east took the loop engine and the arbiter 90 um east of
the middle, so that trial was dropped.

The deskew controller's position matters for the deskew status path, which
runs unregistered from every partition's ``dsk_ready`` through a four-input
AND to every ``dsk_pop``. A second trial held the deskew registers in a region
over the middle of the row. ``make lane-paths`` reports the worst path between
the top's registers and each partition, into and out of each partition's
stage registers, and from any ``dsk_ready`` to each partition's ``dsk_pop``,
at SS with placement estimates:

==========================  ===========  ===========  ===========  ===========  ===========
path, slack in ps           released     derivative   derivative   derivative   derivative
                            top, eco     place        eco          place,       eco,
                                                                   deskew       deskew
                                                                   region       region
==========================  ===========  ===========  ===========  ===========  ===========
into stages of u_lane0      +200.7       +146.0       +122.0       +222.1       +165.9
out of stages of u_lane0    +201.1       +274.5       +227.4       +239.1       +169.1
into stages of u_lane3      +207.6       +188.5       +149.5       +153.3       +134.0
out of stages of u_lane3    +207.3       +168.6       +100.8       +188.6       +108.0
deskew status, worst        +37.4        +143.1       +129.1       +85.5        +129.0
top core_clk setup WNS      +18.1        +52.0        +31.2        +33.3        +16.8
==========================  ===========  ===========  ===========  ===========  ===========

The region left the deskew status path where it was after the ECO (+129.0
against +129.1 ps) and the top's worst path 14 ps worse (a link input), so the
derivative keeps the released arrangement. The deskew status path stands
about 90 ps better than in the released top, where its worst case, from
``u_lane0`` back to ``u_lane0``, had +37.4 ps in this estimate and +44.0 ps in
flat timing at sign-off. No extra pop register is needed.

These figures are estimates from placement parasitics; the sign-off and flat
timing of the same layouts are in the sign-off record of the derivative.
