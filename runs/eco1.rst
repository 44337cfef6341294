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
2. ``route`` (flow/eco1/patch.tcl), on a copy of the released top's final
   database:

   * Every released cell is locked, and from the cone copy on also held by
     dont_touch.
   * 31 spare clusters are added where the top's own cells are densest: 12
     cells and a tie cell each (two INVx2, two BUFx2, two NAND2x1, two
     NOR2x1, AOI22x1, AO22x1, XOR2x1 and DFFHQNx1), inputs tied low, outputs
     open, the flip-flop's clock tied too, so it is off the clock tree and the
     scan chains. The kit has no two-input multiplexer, so AO22x1 stands in for
     it.
   * The fan-in cones of the 76 changed registers (``lost_records_q``,
     ``discarded_dumps_q``, ``block_cycles_max_q`` and ``hrdata_q[1:0]``) are
     read from the patched netlist, from their D inputs back to registers,
     memories, partitions and ports. A cone gate whose function and inputs a
     released gate already has is taken from the database; the rest are
     copied under new names (``eco1_N``). Register names match between the
     netlists; gate and net names do not.
   * Each changed register's D input moves to its new cone, and gates left
     driving nothing are removed, backwards from the old D nets.
   * The new gates start at the mean place of their drivers and loads, settle
     between their cones' ends over 40 turns, and are legalized into free
     sites. The stage fails if a released cell moved or changed size.
   * Repair on placement estimates, with released cells and the nets that join
     released cells alone held by dont_touch, so only new cells and their nets
     are sized and buffered. Then the changed nets are routed incrementally.
3. ``eco``: the released ECO stage (flow/grafton_trk/eco.tcl) unchanged, on
   extracted wires, with the released cells still locked and held, then the
   locks are released (flow/eco1/eco.tcl).
4. ``gds``: the released stream script.

Sign-off configurations: signoff/grafton_trk_eco1.toml and
signoff/grafton_trk_128_eco1.toml, with the locked limits of their bases, the
released partition's views and sign-off run, and a ``[frozen]`` table
(signoff/LEVEL.frozen.toml, written by ``make eco1-frozen`` from the patch
stage's records and checked by ``make check-eco1-frozen``) that keeps ports,
pins, pin order, outline, placement and the clock tree, with the removed gates
and the spare flip-flops as its exceptions.

Development runs
----------------

These ran on the release 1.1 build (commit 108f7d8's layouts) with eight and
then seven threads, before the clean run below. Setup is the worst
``core_clk`` slack at SS after the ECO stage, on the router's extraction.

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

The clean run
-------------

``make signoff`` in a clean clone of 823c1a2 (``signoff-7.rst``) rebuilt both
ECO tops with four threads. The patch and ECO stages printed the same figures
as run eco1-f:

.. list-table::
   :header-rows: 1

   * - figure
     - ``grafton_trk_eco1``
     - ``grafton_trk_128_eco1``
   * - gates in the 76 registers' fan-in cones (patched synthesis)
     - 978
     - 1,007
   * - taken from the routed database / copied
     - 140 / 838
     - 141 / 866
   * - dead gates removed
     - 295
     - 302
   * - spare cells (31 clusters, with their tie cells)
     - 403
     - 403
   * - host region (box of the register block's cells), free sites against new gates
     - 287.7 x 78.8 um, 9,675 um2 free for 89.6 um2
     - 334.9 x 79.1 um, 12,426 um2 free for 90.6 um2
   * - cells added, moved or resized by the released ECO stage
     - 215
     - 286
   * - sign-off ``frozen``: cells added / removed / resized / moved
     - 1,933 / 295 / 0 / 0
     - 2,015 / 302 / 0 / 0
   * - nets rerouted
     - 2,533
     - 2,682

The host region is the box of every cell of the register block, which runs
along the north side of the memories, so its free sites are far more than
the new gates need; legalization still moved about 500 new gates more than 12
rows from their seeds, because the seeds gather where the counters and the
bridge's registers stand and the released cells fill those rows.

Cells added against the estimate. The goal of 900 cells is missed at both
levels and stands in signoff/pending. Of the 1,933 cells added at 96
channels, 838 are the copied cone gates, 403 the spares and their ties, and
the rest buffers, resized copies and remapped gates from the patch stage's
repair and the released ECO stage. The plan estimated 150 to 250 cells a
counter; the patched synthesis gives the cones of the two counters, the
compare and ``hrdata_q`` about 980 gates, against 371 in the released
synthesis. Taking the released gates that the new cones share was tried by
matching the released synthesis's signals by their logic (``signal
identities``): it found two more gates, since synthesis restructured every
cone around the new operators.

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
     - +0.0204
     - +0.0142
     - +0.0135
   * - func FF, setup
     - +0.1595
     - +0.1595
     - +0.1462
     - +0.1459
   * - shift SS, setup
     - +0.3571
     - +0.3567
     - +0.2978
     - +0.2973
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

The worst path through the new cells at SS is the one of
``block_cycles_max_q`` at both levels: from ``block_pair_q`` by the
partitions, through the released wire and the released ``block_max`` compare,
then the kept compare of the pair against the count and the clear select
(+18.7 ps at 96 channels and +9.9 ps at 128 on the router's extraction).

The released endpoints whose worst slack moved (``make eco1-endpoints``, on
each top's own final extraction, endpoints within 150 ps of a setup miss or
60 ps of a hold miss). At 128 channels 279 of 14,829 moved by 2 ps or more;
the largest:

.. list-table::
   :header-rows: 1

   * - check
     - endpoint
     - released (ps)
     - ECO (ps)
   * - setup
     - ``u_loop.u_engine.gain_q[13]``
     - 143.3
     - 52.3
   * - setup
     - ``u_host.u_registers.lost_records_q[29]``
     - 133.2
     - 58.9
   * - setup
     - ``u_host.u_registers.block_cycles_max_q[7]``
     - 76.0
     - 10.0
   * - setup
     - ``u_host.u_registers.epoch_time_q[46]`` (and its neighbours)
     - 137.8
     - 73.6
   * - hold
     - ``u_host.u_registers.cycle_count_q[7]`` (scan input)
     - 21.6
     - 58.2

The setup losses on released paths come from the new loads that the cones
put on the bridge's address and write-data registers and on the counters'
outputs, and from rerouted wires beside the new cells; none comes near a
miss. At 96 channels 253 of 14,715 moved by 2 ps or more; the largest losses are
the changed ``block_cycles_max_q`` bits themselves (from about 104 ps to 21
to 49 ps), then ``discarded_dumps_q[28]`` (131.6 to 85.9 ps), and the largest
gains ``discarded_dumps_q[29:31]`` and the scan inputs of the bridge's
write-data register (hold +24 to +30 ps).

The frozen table check (``make check-eco1-frozen``) passed on the clean
build at both levels, and was seen to fail when one removed gate was taken
out of the committed table::

    signoff/grafton_trk_eco1.frozen.toml differs from the build's, run make eco1-frozen
    9a10
    >   "_33580_",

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
simulator at 3 and 4 engines): 37 of 41 caught. The four survivors each need
an event in the same core cycle as a write, where both outcomes look the
same at the ports unless the bench knows the write's exact cycle:
``update-run-at-clear-lost``, ``lost-floor-event-lost``,
``discarded-floor-event-lost`` and ``discarded-write-event-lost`` (discards
come one or two at a time, and the last is caught for ``LOST_RECORDS``). The
target therefore fails, and the survivors are listed in runs/release-1.2.rst.
It was seen to fail on the released testbench, whose seven runs that pass on
the patched RTL miss all five mutants tried.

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
