Functional ECO 1
================

Release 1.2 changes the write rule of the three event counters (a write of V
subtracts V from ``LOST_RECORDS`` and ``DISCARDED_DUMPS``, down to zero, and
clears ``BLOCK_CYCLES`` unless it holds more than V) and sets ``ID`` to
0x4754_5202. The change sits in the top's core-side register block and the
AHB slave's read multiplexer. It is placed as an ECO on the signed-off routed
databases of both released tops, ``grafton_trk`` and ``grafton_trk_128``,
which become the levels ``grafton_trk_eco1`` and ``grafton_trk_128_eco1``.
The partitions are not touched.

How it is built
---------------

The RTL, document and testbench changes are one patch, eco/eco1.patch, which
``make`` applies to a copy of the sources in ``build/eco1/src``. The released
sources, constraints and layout scripts are unchanged, and ``make`` still
builds both released databases.

The ECO's build folder (``build/eco1``, and ``build/eco1/engines4`` for the
128-channel top) holds the ECO top under its base level's name, with links to
the released partition and the released placement, so that the released ECO
stage, stream and own checks run on it unchanged. Its stages are:

1. ``synth``: the patched top, synthesized as the released top is. This is
   ``files.synth`` of the ECO level, against which sign-off proves the final
   netlist.
2. ``rectify``: the patch logic, eco/eco1_rectify.sv, synthesized on its own
   for the least area against a 750 ps clock (constraints/eco1_rectify.sdc).
   It takes the released next-state nets of the changed registers and gives
   their new ones:

   * Under a write of ``LOST_RECORDS`` or ``DISCARDED_DUMPS`` the released
     next count is the event alone, so the patch selects the count minus the
     value written, down to zero, plus the event. One subtractor serves both
     counters, since a write reaches one of them.
   * Under a write of ``BLOCK_CYCLES`` the released next value is the longest
     run of the pair, so the patch keeps the count instead where it exceeds
     the value written and no run of the pair is longer.
   * A read of ``ID`` loads two low bits that change from 01 to 10.

3. ``route`` (flow/eco1/patch.tcl), on a copy of the released top's final
   database:

   * Every released cell is locked, and from the patch on also held by
     dont_touch.
   * 29 spare clusters are added where the top's own cells are densest: 12
     cells and a tie cell each (two INVx2, two BUFx2, two NAND2x1, two
     NOR2x1, AOI22x1, AO22x1, XOR2x1 and DFFHQNx1), 377 cells or 1% of the
     top's, inputs tied low, outputs open, the flip-flop's clock tied too, so
     it is off the clock tree and the scan chains. The kit has no two-input
     multiplexer, so AO22x1 stands in for it.
   * The patch logic's cells are copied under new names (``eco1_N``). Its
     ports name the routed nets they join (a table in the script): the output
     pins of the changed registers, of the bridge's access registers, of the
     block pair, the event registers and the registered core reset, the
     released D nets of the 76 changed registers (``lost_records_q``,
     ``discarded_dumps_q``, ``block_cycles_max_q`` and ``hrdata_q[1:0]``),
     and the AHB ports. ``scan_mode`` is taken from the branch of its buffer
     tree nearest to the AHB reset synchronizer. Each changed register's D
     input then moves to the patch's output. The released next-state logic
     stays in use, so nothing is removed.
   * The new cells start at the mean place of their drivers and loads, settle
     over 40 turns, and are spread by incremental global placement at a
     density of 0.6 with every released cell and the spares locked, then
     legalized into free sites. The stage fails if a released cell moved or
     changed size.
   * Repair on placement estimates (slew and load with the released
     placement's 20% margin, setup with 20 ps in hand, hold with 10 ps), with
     released cells and the nets that join released cells alone held by
     dont_touch, so only new cells and their nets are sized and buffered.
     Then the changed nets are routed incrementally.
4. ``eco``: the released ECO stage (flow/grafton_trk/eco.tcl) unchanged, on
   extracted wires, with the released cells and nets still held, then the
   locks are released (flow/eco1/eco.tcl).
5. ``gds``: the released stream script.

Sign-off configurations: signoff/grafton_trk_eco1.toml and
signoff/grafton_trk_128_eco1.toml, with the locked limits of their bases, the
released partition's views and sign-off run, and a ``[frozen]`` table
(signoff/LEVEL.frozen.toml, written by ``make eco1-frozen`` from the patch
stage's records and checked by ``make check-eco1-frozen``) that keeps ports,
pins, pin order, outline, placement and the clock tree, with the spare
flip-flops as its exceptions (and any gate that the patch leaves driving
nothing, none in this build).

Development runs
----------------

The first method copied the fan-in cones of the changed registers from the
patched synthesis into the routed database, took the released gates that
the cones shared, and removed the gates left driving nothing. Its runs
below ran on the release 1.1 build (commit 108f7d8's layouts) with eight
and then seven threads. Setup is the worst ``core_clk`` slack at SS after
the ECO stage, on the router's extraction.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, 96 / 128 channels (ps)
     - what it showed
   * - eco1-a
     - first patch, first cone copy
     - -310.7 (route stage)
     - hold -309 ps on the port paths: the patch stage read the constraints
       without the clock-tree flag that the released stages set, so port
       latencies were wrong. Set as in the released stages.
   * - eco1-b
     - as a, flag set
     - -105.8 / -202.0
     - ``block_cycles_max_q`` behind a new compare of the count against the
       write value, in series with the released compare; counters -75 ps from
       the address decode through the subtractor and the event's incrementer.
       Repair added about 870 buffers and remapped gates.
   * - eco1-c
     - RTL: clear selected last, carry-save subtraction; gates settle between
       their cones' ends
     - -48.7 / -255.8
     - at 128 channels ``block_pair_q`` stands up to 200 um from the counters,
       and the released wire takes 250 to 370 ps before the compare
   * - eco1-d
     - patch-stage repair margin 30 ps
     - -33.5 / -258.9
     - the long wire is released and held, so sizing alone cannot close it
   * - eco1-e
     - RTL: three compares side by side for ``BLOCK_CYCLES``
     - -1.3 / -31.2
     - synthesis folded the two new compares back into one behind
       ``block_max``
   * - eco1-f
     - RTL: both compares kept as nets
     - +17.9 / +9.9
     - sign-off slack, frozen, equivalence, LVS and routing passed on this
       layout at both levels

The first method in a clean run
-------------------------------

``make signoff`` in a clean clone of 823c1a2 (``signoff-7.rst``) gave
SIGNOFF OPEN at both ECO levels on the goal of cells added alone. The
patched synthesis's cones of the 76 registers held 978 and 1,007 gates, of
which 140 and 141 were taken from the routed database and 838 and 866
copied; 295 and 302 dead gates were removed; repair and the released ECO
stage added about 700 more, and the 31 spare clusters with their ties 403.
Sign-off counted 1,933 and 2,015 cells added against the goal of 900.
Matching the released synthesis's signals by their logic found two more
gates to take, since synthesis restructured every cone around the new
operators.

Patch logic
-----------

The second method, the one built now, leaves the released next-state logic
in place and puts the patch logic in front of the changed registers' D
inputs (How it is built, above). These runs ran on a copy of the 823c1a2
build with four threads. Cells added are counted from the DEF against the
released top's, which is sign-off's figure where both were read.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - patch cells
     - cells added, 96 / 128
     - setup, 96 / 128 (ps)
     - what it showed
   * - eco1-g
     - patch logic, event from the released D net's low bit, placed by seeds
       and legalization, setup repair aiming at 30 ps
     - 428
     - 1,238 / -
     - +18.0 / -
     - 253 cells moved over 12 rows; 433 repair cells, 104 of them the
       released ECO stage's on released nets next to the reroute
   * - eco1-h
     - incremental global placement; the nets of released cells held through
       the released ECO stage
     - 428
     - 1,133 / -
     - +18.8 / -
     - 8 cells moved over 12 rows; the worst path ran through the released
       write decode into the event's carry (1,095 ps at the adder)
   * - eco1-i
     - events from their registers; patch logic against 750 ps
     - 482
     - 1,027 / 1,009
     - +18.0 / +0.0
     - equivalence failed on 74 registers: the host's reset is the registered
       ``top_rst_n_q``, not the synchronizer's output
   * - eco1-j
     - reset from ``top_rst_n_q``
     - 461
     - 1,074 / 1,037
     - +18.0 / +14.1
     - equivalence and frozen pass at both levels. A sign-off run at 128
       channels found two pins over the slew limit (0.3346 ns against 0.32)
   * - eco1-k
     - patch logic for area; slew and load repaired with the released
       placement's 20% margin
     - 444
     - 994 / 975
     - +18.0 / +14.1
     - slew at 128 channels 0.3794 ns: ``scan_mode`` came from the port's
       first buffer, 560 um away, to an inverter that the flow does not time
       because the case analysis holds it
   * - eco1-l
     - ``scan_mode`` from the branch of its buffer tree nearest to the AHB
       reset synchronizer; setup repair aiming at 20 ps
     - 444
     - 1,084 / 1,037
     - +1.8 / -1.9
     - the event register of the link queue stands 200 um away, and its five
       buffers lead into the adder's low bit
   * - eco1-m
     - the events' 350 ps arrival given to the patch logic's synthesis
     - 433
     - 1,039 / 1,044
     - +12.9 / +11.1
     - sign-off's frozen, equivalence, electrical, slack and LVS pass at both
       levels (setup +21.0 and +13.4 ps, hold +14.8 and +15.9 ps)
   * - eco1-n
     - the write data and the block pair taken from the branch of their
       released buffer trees nearest to the counters and the kept run
     - 433
     - 977 / 974
     - +18.0 / +14.1
     - sign-off's frozen, equivalence, electrical and slack pass at both
       levels; this is the build of the clean run below

Tried and left: a placement density of 0.9 (1,070 at 96 channels), no
patch-stage repair of slew (1,074), setup repair without buffers (1,130),
setup repair by rebuilding logic first (1,159), the patch logic against 850
and 941 ps (1,008 and 1,032), one adder with a zero detect instead of the
subtractor and incrementer (997 to 1,028), setup repair aiming at 5 ps with
eco1-m (997 / 1,033, setup +6.7 / +9.9 ps) and with eco1-n (972 / 978), and
the cells that feed one group of registers alone placed among those registers
(1,130 / 1,097, setup -7.8 / -0.6 ps).

The clean run
-------------

``make signoff`` in a clean clone of 118c616 (``signoff-8.rst``) rebuilt both
ECO tops with four threads. The patch and ECO stages printed the figures of
run eco1-n:

.. list-table::
   :header-rows: 1

   * - figure
     - ``grafton_trk_eco1``
     - ``grafton_trk_128_eco1``
   * - patch logic, synthesized alone for area against 750 ps
     - 433 cells
     - 433 cells
   * - spare cells (29 clusters, with their tie cells)
     - 377
     - 377
   * - host region (box of the register block's cells), free sites against the patch logic
     - 287.7 x 78.8 um, 9,675 um2 free for 45.4 um2
     - 334.9 x 79.1 um, 12,426 um2 free for 45.4 um2
   * - cells added, moved or resized by the released ECO stage
     - 46
     - 71
   * - sign-off ``frozen``: cells added / removed / resized / moved
     - 977 / 0 / 0 / 0
     - 974 / 0 / 0 / 0
   * - cells added: patch logic (some remapped by repair), spares, repair
     - 415, 377, 185
     - 392, 377, 205
   * - nets rerouted
     - 952
     - 990

Cells added against the estimate. The goal of 900 cells is missed at both
levels by 77 and 74 cells and stands in signoff/pending. The patch logic is
433 cells, inside the plan's 350 to 550 logic cells, and the spares are 377,
1% of the top's cells as the plan's about 370. The rest are the buffers, hold
cells and remapped gates with which the patch stage and the released ECO
stage meet timing and slew: the patch reads the bridge's write data 45 um
from the counters, the block pair across 200 um of the host region, and two
event registers about 200 um away, and the goal leaves room for 90 such
cells. The runs above show how far placement, repair settings and other forms
of the logic moved the count (972 to 1,159); none came under 900. The host
region's free sites are about 200 times the patch logic's area.

Timing of the released top and the ECO top, from sign-off (ns):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``grafton_trk``
     - ``grafton_trk_eco1``
     - ``grafton_trk_128``
     - ``grafton_trk_128_eco1``
   * - func SS, setup
     - +0.0205
     - +0.0207
     - +0.0142
     - +0.0133
   * - func FF, setup
     - +0.1595
     - +0.1596
     - +0.1462
     - +0.1460
   * - shift SS, setup
     - +0.3571
     - +0.3569
     - +0.2978
     - +0.2976
   * - func FF, hold
     - +0.0148
     - +0.0149
     - +0.0159
     - +0.0159
   * - shift FF, hold
     - +0.0148
     - +0.0149
     - +0.0159
     - +0.0159
   * - func SS, hold
     - +0.0432
     - +0.0432
     - +0.0407
     - +0.0407

The worst setup path through the new cells at SS, on the router's extraction
at the patch stage, runs at 96 channels from ``lost_records_q[0]`` through the
count's select and the subtractor into ``discarded_dumps_q[26]`` (+26.6 ps),
and at 128 channels from ``block_pair_q[11]`` through its released buffers,
the pair's compare against the kept run and the keep select into
``block_cycles_max_q[8]`` (+23.4 ps). The worst hold path through them is
+58.5 and +59.9 ps.

The released endpoints whose worst slack moved (``make eco1-endpoints``, on
each top's own final extraction, endpoints within 150 ps of a setup miss or
60 ps of a hold miss). At 96 channels 171 of 14,742 moved by 2 ps or more, at
128 channels 233 of 14,845; the largest:

.. list-table::
   :header-rows: 1

   * - level
     - check
     - endpoint
     - released (ps)
     - ECO (ps)
   * - 96
     - setup
     - ``u_host.u_registers.lost_records_q[26]``
     - 141.2
     - 31.6
   * - 96
     - setup
     - ``u_host.u_registers.discarded_dumps_q[26]``
     - 135.6
     - 26.9
   * - 96
     - hold
     - ``gen_stage[0].u_status_far.data_q[5]`` (scan input)
     - 30.3
     - 54.6
   * - 128
     - setup
     - ``u_host.u_registers.lost_records_q[29]``
     - 133.2
     - 49.1
   * - 128
     - setup
     - ``u_host.u_registers.read_data_q[6]`` (and bits 13 and 14)
     - 146.4
     - 89.1
   * - 128
     - setup
     - ``u_host.u_registers.block_cycles_max_q[8]``
     - 74.0
     - 23.4
   * - 128
     - hold
     - ``u_host.u_bridge.access_address_q[0]`` (scan input)
     - 29.6
     - 55.1

The largest losses are the changed registers themselves, whose next state
now passes the patch logic. Of the released paths, the read data of the
register block loses up to 57 ps at 128 channels from the new loads on the
counters' and the block's outputs and the reroute beside the new cells; none
comes near a miss.

The frozen table check (``make check-eco1-frozen``) passed on the clean
build at both levels, and was seen to fail on the development build when one
spare flip-flop was taken out of the committed table::

    signoff/grafton_trk_eco1.frozen.toml differs from the build's, run make eco1-frozen
    11a12
    >   "spare_12_dffhqn_0",

Tests, failing first
--------------------

The exact-count checks of the patch's testbench were run first on the released
RTL, where they fail (Verilator, ``+keep_going``):

.. list-table::
   :header-rows: 1

   * - engines
     - ``LOST_RECORDS``: written back plus left, against the bench's count
     - ``DISCARDED_DUMPS``
   * - 3, released RTL
     - 24 against 129
     - 2 against 8
   * - 4, released RTL
     - 79 against 217
     - 6 against 16
   * - 3, patched RTL
     - 129 = 129
     - 8 = 8
   * - 4, patched RTL
     - 217 = 217
     - 16 = 16

The new checks sit in the existing runs, so the bench keeps twelve: the
polling write-backs and the discard count in ``link``, the ``ID``, the
``BLOCK_CYCLES`` boundary and the floor at zero in ``registers``, the stale
and late ``BLOCK_CYCLES`` write-backs in ``restart``, an ``hresetn`` and a core
reset between a read and its write-back in ``core_reset``.

Mutants of the changed lines (``make eco-mutants``, eco/mutants.txt, in the
simulator at 3 and 4 engines): the top testbench alone catches 37 of 41. The
four that it misses each need an event in the same core cycle as a write:
``update-run-at-clear-lost``, ``lost-floor-event-lost``,
``discarded-floor-event-lost`` and ``discarded-write-event-lost``. The
register block's unit testbench below catches them, so the target passes
with 41 of 41. It was seen to fail on the released testbench, whose seven
runs that pass on the patched RTL miss all five mutants tried.

Event and write in one core cycle
---------------------------------

The top testbench cannot tell those four apart from the patched RTL. A write
reaches the register block as a one-cycle pulse through the bridge's
synchronizer, with about 4.25 core cycles to each ``hclk`` cycle, and the
bench sees only the transfer's end some 12 ``hclk`` cycles later. A dropped record or a discarded
dump is raised by the loop engine and the queue in a cycle that shows at the
ports only as a missing record. A floored write removes whatever the count
held in its own cycle, so no sum of the values written can account for an
event in that cycle, and a run that ends in the cycle of a ``BLOCK_CYCLES``
write sits in the block's pair for that one cycle of 544. A calibrated
timing would be a prediction of two internal latencies that the bench cannot
confirm without reaching inside the design, which sign-off does not allow.

We therefore added a unit testbench of the register block to the patch
(``trk_host_registers_tb``). It drives the access and event inputs cycle by
cycle and checks every counter read against its own model of the interface's
rule. The directed part covers a write of 0, 1, 17, 39, 40, 41, 1000 and
0xFFFF_FFFF over a count of 40 with an event in the write's cycle, in the
cycles around it, of the other counter or none, writes over 0, and
``BLOCK_CYCLES`` writes on both sides of 300 (whole 32-bit values included)
with a run in the pair at the write, one cycle earlier or one cycle later. The
random part then meets each kind of write with an event at least 20 times
(at seed 1, 248 and 202 floored writes and 352 and 372 others for the two
counters, 469 clears and 167 keeps with a run).

``make eco-mutants`` now runs it at three seeds beside the top testbench's
twelve runs, and ``make test-eco1-units`` runs it with the host's other two
patched unit testbenches in continuous integration.

.. list-table::
   :header-rows: 1

   * - mutant
     - top testbench
     - unit testbench, first failure
   * - ``update-run-at-clear-lost``
     - passes
     - write of 300 over 300 with a run of 1: reads 0, expected 1
   * - ``lost-floor-event-lost``
     - passes
     - write of 41 over 40 with an event: reads 0, expected 1
   * - ``discarded-floor-event-lost``
     - passes
     - write of 41 over 40 with an event: reads 0, expected 1
   * - ``discarded-write-event-lost``
     - passes
     - write of 0 over 40 with an event: reads 39, expected 41
   * - release 1.1 clear rule
     - fails (exact counts)
     - write of 0 over 40 with an event: reads 1, expected 41

All 37 mutants of ``trk_host_registers.sv`` fail the unit testbench, and
``make ECO_JOBS=3 eco-mutants`` gave 41 of 41 caught at 3 and 4 engines in 8
min 10 s. The four above are caught by the unit testbench alone. It was seen
to fail on a scratch list with a mutant that swaps the operands of one compare
(``SURVIVED`` at both engine counts, exit 1).

The core reset case now also checks exact values. The link is held after the
reset until more records have dropped than the value read before it, and the
count must equal the records the bench missed. The stale write-back must then
leave exactly the difference. At seed 5 that is 93 dropped against 88 read at
3 engines and 119 against 116 at 4 engines in Verilator, and the released
clear rule fails it (reads 0, expected 5).
