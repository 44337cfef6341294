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
