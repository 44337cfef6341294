Floorplan and target checks
===========================

Two scripts hold the layout of each level to the floorplan, scan and layer
targets of the specification. ``scripts/check_floorplan.tcl`` reads the DEF of
the placed level together with the flow's layer settings, and continuous
integration runs it on the partition. ``scripts/check_targets.tcl`` reads the
DEF of the routed level. Both read the kit's LEFs and the partition's abstract
in a plain OpenROAD session, print one line for each check with its figure
and target, and fail on any miss or on a check that cannot run.

.. code-block:: sh

    make check-floorplan-trk_lane      # in make ci
    make check-floorplan-grafton_trk
    make check-targets-trk_lane        # TARGET_STAGE=eco for the ECO's DEF
    make check-targets-grafton_trk
    make check-bad-inputs

Rules
-----

Most rules come straight from the specification. Three needed a number of
our own:

* Utilization is the area of cells, taps and macros without fill and decap
  over the core, as in the flow's summaries. The partition passes within 3
  points of 54%. The floorplan sizes the core for 54% from the synthesized
  cells at their scan size, and a level that drifts further should get a new
  core size. The top has no utilization target, and its figure is printed
  only.
* The outline passes when its aspect rounds to 3 (2.5 up to 3.5), since the
  specification asks for about three times as wide as tall.
* A memory's pin edge is found from its pins. The strip of rows 10 um deep
  along that edge, cut at the core's edge, must lie wholly under placement
  blockages. The share of the strip under cells is printed.

.. list-table::
   :header-rows: 1

   * - check
     - partition (place)
     - top (place)
     - route
   * - utilization
     - 54% +/- 3 points
     - printed
     - as after placement
   * - macro orientation
     - R0 or MY
     - R0 or MY, partitions included
     -
   * - keep-out at each memory's pin edge
     - 10 um
     - 10 um
     -
   * - pin sides
     - ``lane_*`` south in the middle third, ``core_clk`` north in the middle
       third, every other port north
     - ``ahb_*``, ``hclk``, ``hresetn`` west, ``scan_*`` east, ``nav_*`` and
       ``core_clk`` north in the middle third, ``lane_*`` south under
       ``u_lane<k>``, the rest north
     -
   * - lane fence
     - every ``u_fifo`` cell inside one fence that touches the south edge of
       the core and spans the lane pins
     -
     -
   * - partitions and outline
     -
     - ``u_lane0`` to ``u_lane3`` west to east in R0 on the core's south edge,
       channels at most 12 um, aspect 2.5 to 3.5
     - channels at most 12 um
   * - scan
     - every flip-flop a scan flip-flop, 4 complete chains, each scan
       flip-flop on exactly one
     - the same with 3 own chains, and chain 4k+j through chain j of
       ``u_lane<k>`` alone
     -
   * - layers
     - stage settings, pins, wires up to M5, supply up to M5
     - stage settings, pins, wires up to M7, supply on M8 and M9
     - the same on the routed wires
   * - SLVT share
     -
     -
     - at most 28% of the logic cells of the level

A chain is traced backwards from ``scan_out[N]`` through buffers, inverters,
any lockup latch and the scan flip-flops to ``scan_in[N]``, and at the top
through the partition's own chain. The layer settings are read from the
stage scripts of the level: every stage that places, builds a tree or routes
must set its layers, and no setting may reach above the level's top layer.

Results
-------

The checks ran on the layouts of the latest flow run of both levels, in
which the place stage stitches the chains with ``flow/scan.tcl``. Their
utilization and threshold flavours agree with the flow's own summaries.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, place
     - partition, route
     - top, place
     - top, route
   * - utilization
     - 56.2%
     - **57.9% (miss)**
     - 52.7%
     - 52.9%
   * - SLVT share
     -
     - 6.1% (1,813 of 29,583)
     -
     - 4.3% (1,707 of 39,312)
   * - highest signal layer (wires, pins)
     - none, M5
     - M5, M5
     - none, M5
     - M7, M5
   * - supply layers
     - M1 M2 M3 M5
     - M1 M2 M3 M5
     - M1 to M3, M5 to M9
     - M1 to M3, M5 to M9
   * - keep-outs (cells in the strip)
     - 4 of 4 at 10.0 um (1 to 2%)
     -
     - 5 of 5 at 10.0 um (1 to 2%)
     -
   * - lane fence
     - 36.0 x 16.5 um, 2,219 of 2,219 cells inside
     -
     -
     -
   * - scan flip-flops
     - 5,689, none plain
     -
     - 7,399, none plain
     -
   * - chains
     - 1,706, 1,706, 1,706 and 571
     -
     - 16 through the partitions, own 3,654, 3,654 and 91
     -
   * - channels
     -
     -
     - 10.0 um (3)
     - 10.0 um (3)
   * - outline aspect
     -
     -
     - 3.36 (591.0 x 175.8 um)
     -
   * - checks, missed
     - 25, 0
     - 5, 1
     - 52, 0
     - 7, 0

The partition grows from 56.2% after placement to 57.9% after routing, so
``check-targets-trk_lane`` fails::

    check: MISS  utilization                                    57.9%                                    54% +/- 3 points
    check: targets of trk_lane after route: 5 checks, 1 missed

The growth is the clock trees and the hold buffers of the later stages, on a
core that the floorplan sized for 54% before any of them. A core with about
7% more area (57.9 / 54) would bring the routed partition back to 54%. The
miss stays open until the floorplan sizes the core for the routed cells.

Damaged inputs
--------------

``make check-bad-inputs`` makes each damaged input afresh from the good
layouts of ``build/`` with ``tests/cases/checks/damage.tcl``, runs the check on
it and passes only when the check fails with the expected lines. All 22 cases
failed as expected (3 minutes):

.. list-table::
   :header-rows: 1

   * - case
     - damage
     - line of the check
   * - utilization-high
     - the top 50 of the partition's 503 rows removed (a fifth of the core's
       height)
     - ``utilization 69.3%``
   * - memory-turned
     - a context memory in R180
     - ``orientation g_engine[1]... R180``
   * - keepout-missing
     - the sample buffer's blockage removed
     - ``keep-out u_sample_buffer.u_macro west, 10.0 um, 0% blocked``
   * - partition-pins-moved
     - ``lane_clk`` north, ``core_clk`` to a corner, ``dsk_pop`` south
     - ``pins lane_* 18 of 19``, ``pins core_clk 0 of 1``,
       ``pins to the top 281 of 282``
   * - pin-above-M5
     - ``dsk_pop`` on M6
     - ``signal pins at or below M5 on M5 M6``
   * - fifo-cell-outside
     - one pointer register moved out of the fence
     - ``lane fence ... 1 out``
   * - plain-flop
     - one pointer register back to a plain flip-flop
     - ``scan flip-flops 5688 scan, 1 other``
   * - chain-cut
     - the scan input of one register cut
     - ``scan chain 3 178 registers, ends on an undriven net``,
       ``own scan chains, complete 3``, ``scan flip-flops on a chain 5296 of 5689``
   * - signal-layer-setting
     - the route stage allowed M6
     - ``signal layer settings signals up to M6``
   * - layer-setting-missing
     - the clock stage without a layer setting
     - ``signal layer settings ... unset in clock.tcl``
   * - layout-missing
     - no DEF
     - ``no layout at ...``
   * - channel-wide
     - ``u_lane3`` 6 um east
     - ``channel u_lane2 to u_lane3 16.0 um``
   * - partitions-swapped
     - ``u_lane0`` and ``u_lane1`` exchanged
     - ``partition row u_lane1 u_lane0 u_lane2 u_lane3``
   * - outline-tall
     - die half as tall again
     - ``outline aspect 2.24``
   * - top-pins-moved
     - one pin of each group off its side, ``lane_clk0`` under ``u_lane1``
     - a miss in each of the six pin checks of the top
   * - partition-chain-cut
     - ``u_lane2/scan_in[1]`` cut
     - ``scan chain 9 through u_lane2 chain 1, 0 registers, ends on an
       undriven net``
   * - supply-grid-setting
     - the M9 stripes of the grid on M7
     - ``supply grid settings stripes on M1 M2 M5 M7 M8``
   * - mesh-M9-missing
     - the M9 supply wires removed
     - ``supply wires on M1 M2 M3 M5 M6 M7 M8``
   * - slvt-high
     - every third RVT or LVT cell of the routed partition made SLVT
     - ``SLVT share 37.4%``
   * - wire-above-M5
     - one signal wire on M6 in the routed partition
     - ``signal wires at or below M5 ... 1 above``
   * - wire-above-M7
     - one signal wire on M8 in the routed top
     - ``signal wires at or below M7 ... 1 above``
   * - channel-wide-routed
     - ``u_lane3`` 6 um east in the routed top
     - ``channel u_lane2 to u_lane3 16.0 um``

Open points
-----------

* The partition's utilization after routing misses its tolerance (above).
* Sign-off's routing check also holds the signal wires to the top layer of
  each level. The routed layer check here repeats that judgement, and adds
  the supply on M8 and M9, which sign-off does not ask for.
* Not checked: that a channel between partitions holds nothing but cells and
  wires, the clock domain of each chain (the chain report of the place stage
  gives it), and the PHY-side pin order of the partition.
