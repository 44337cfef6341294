Integration notes
=================

These notes are for the chip team that places Grafton-TRK. Ports and registers
are in doc/interface.rst; the budgets behind the constraints are derived in
doc/spec.rst.

Hand-off views
--------------

``make grafton_trk`` builds both levels to GDS. The views for integration are:

.. list-table::
   :header-rows: 1

   * - view
     - file (under build/)
   * - GDS of the top, with the partitions merged
     - grafton_trk/gds/grafton_trk.gds
   * - netlist of each level
     - trk_lane/route/trk_lane.v, grafton_trk/route/grafton_trk.v
   * - partition abstract (LEF) and timing views at SS, TT and FF
     - trk_lane/abstract/trk_lane.lef, trk_lane/abstract/trk_lane_{SS,TT,FF}.lib
   * - parasitics of each level
     - flat/trk_lane.spef, flat/grafton_trk.spef (``make flat-timing``)
   * - constraints by mode
     - constraints/grafton_trk.func.sdc, constraints/grafton_trk.shift.sdc

The timing views of the partition are written one corner to a session, from
the partition's functional constraints without a driving cell on the clock
port, so that the fast view carries the fast clock-to-output.

Clocks and modes
----------------

``core_clk`` enters at the middle of the north edge and reaches every
register of the top and of the four partitions; the top balances its own
registers against the partitions' through the abstract's latency. Each
``lane_clk<k>`` enters on the south edge under partition ``u_lane<k>`` and
reaches only that partition. ``hclk`` enters on the west edge. All six clocks
are asynchronous to each other.

In the ``shift`` mode ``scan_mode`` and ``scan_en`` are 1, ``core_clk`` runs at
10 ns and the test clock muxes feed every lane tree and the ``hclk`` tree from
it. There are 19 chains, ``scan_in[n]`` to ``scan_out[n]``: chains 0 to 15 run
through the partitions (4k to 4k+3 in ``u_lane<k>``, chain 4k+3 on its lane
clock), 16 and 17 through the top's core registers and 18 through its ``hclk``
registers. Chains through a lane or ``hclk`` domain invert the data.

PHY-side pin order
------------------

The lane pins of lane k sit on the south edge directly under the lane pins of
``u_lane<k>``, on M5 at a pitch of 0.96 um, centred on the middle of the
partition. From west to east:

=====  ===================
index  pin
=====  ===================
0      ``lane_rst_n<k>``
1      ``lane_epoch<k>``
2..9   ``lane_data<k>[15]`` down to ``lane_data<k>[8]`` (I)
10     ``lane_clk<k>``
11..18 ``lane_data<k>[7]`` down to ``lane_data<k>[0]`` (Q)
=====  ===================

The clock sits between the I and Q bytes so that the data pins are at most
nine pitches from it. The PHY of lane k is expected beside the south edge under
its partition, so each lane's wires from the PHY are short and alike.

Other pins
----------

* ``ahb_*``, ``hclk`` and ``hresetn`` on the west edge.
* ``nav_*``, ``core_clk`` and ``core_rst_n`` within 70 um of the middle of the
  north edge, each ``nav_`` pin near its register.
* ``scan_*`` on the east edge.

Power
-----

The top's grid is an M8 and M9 mesh over the whole block (1.6 um straps, M8
every 7.2 um and M9 every 14.4 um for each net, M9 being the block's supply
pins), joined to its own rails and to the partitions' M5 straps. The chip's bumps are expected one for
each supply every 50 um in both directions. The block's static drop budget is
2.25% in the top's grid and 0.75% inside a partition.
