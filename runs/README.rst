Runs
====

Every figure below comes from the flow's own reports (``summary.rpt`` of each
stage under ``build/LEVEL/STAGE/reports``). Timing is at the slow corner (SS,
0.63 V, 100 C) with the constraints' 5% derates and uncertainties, and hold
after the clock tree at the fast corner as well. Placement figures rest on
estimated wires and ideal clocks, route figures on extracted wires. The top is
timed with the partition's abstract, so its figures are estimates for the
paths that enter a partition.

Area is that of the cells, taps and macros without fill, and utilization is
the same over the core. Overflow is the global router's count of tracks over the
derated capacity, all of which had free tracks left.

The runs in the table built the test clock mux from an inverter and an AO22
cell instead of the RTL's written mux (see ``clock-mux.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS core_clk (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2, utilization)
   * - lane-e4
     - place
     - -164.8
     - -1280
     - 9.0
     - 
     - 
     - 56.2%
   * - lane-e4-chains
     - place
     - +16.1
     - 0
     - 9.0
     - 
     - 
     - 56.2%
   * - lane-e4-route
     - route
     - 
     - 
     - 
     - 25
     - 61
     - 
   * - lane-e3
     - place
     - -18.1
     - -18.1
     - 5.9
     - 
     - 
     - 56.0%
   * - lane-e3
     - route
     - -5.1
     - -5.1
     - 6.8
     - 
     - 0
     - 58.1%
   * - top-e3
     - place
     - -131.9
     - -1757
     - 27.7
     - 
     - 
     - 52.7%
   * - top-e3-repair
     - place
     - +19.0
     - 0
     - 29.9
     - 
     - 
     - 52.7%
   * - top-e3-repair
     - route
     - -3.5
     - -4.7
     - 9.7
     - 
     - 0
     - 52.7%
   * - final, trk_lane
     - place
     - +40.8
     - 0
     - 19.0
     - 
     - 
     - 5270 (56.2%)
   * - final, trk_lane
     - clock
     - +27.5
     - 0
     - 8.6
     - 
     - 
     - 5383 (57.4%)
   * - final, trk_lane
     - route
     - +30.2
     - 0
     - 7.9
     - 7
     - 0
     - 5441 (58.0%)
   * - final, grafton_trk
     - place
     - +44.0
     - 0
     - 28.5
     - 
     - 
     - 54046 (52.9%)
   * - final, grafton_trk
     - clock
     - +10.3
     - 0
     - 8.0
     - 
     - 
     - 54170 (53.0%)
   * - final, grafton_trk
     - route
     - +44.2
     - 0
     - 5.9 (hclk)
     - 67
     - 0
     - 54336 (53.2%)
   * - scan, trk_lane
     - place
     - +46.3
     - 0
     - 20.4
     - 
     - 
     - 5271 (56.2%)
   * - scan, trk_lane
     - clock
     - +33.1
     - 0
     - 9.0
     - 
     - 
     - 5386 (57.4%)
   * - scan, trk_lane
     - route
     - +37.5
     - 0
     - 5.6
     - 64
     - 0
     - 5434 (57.9%)
   * - scan, grafton_trk
     - place
     - +61.9
     - 0
     - 30.6
     - 
     - 
     - 53886 (52.7%)
   * - scan, grafton_trk
     - clock
     - +25.2
     - 0
     - 9.1
     - 
     - 
     - 54022 (52.8%)
   * - scan, grafton_trk
     - route
     - +12.2
     - 0
     - 7.6 (hclk)
     - 60
     - 0
     - 54123 (52.9%)
   * - hold-stage, trk_lane
     - place
     - +29.2
     - 0
     - 8.6
     - 
     - 
     - 52.2%
   * - hold-stage, trk_lane
     - route
     - +30.7
     - 0
     - 9.0
     - 
     - 0
     - 5443 (53.8%)
   * - hold-stage, grafton_trk
     - place
     - +30.9
     - 0
     - 28.1
     - 
     - 
     - 56791 (52.9%)
   * - hold-stage, grafton_trk
     - route
     - +30.6
     - 0
     - 9.3
     - 
     - 0
     - 56833 (52.9%)
   * - grids, trk_lane
     - place
     - +48.4
     - 0
     - 7.1
     - 
     - 
     - 5293 (52.3%)
   * - grids, trk_lane
     - route
     - +15.8
     - 0
     - 8.3
     - 
     - 0
     - 5433 (53.7%)
   * - grids, grafton_trk
     - place
     - +66.1
     - 0
     - 25.6
     - 
     - 
     - 56993 (53.1%)
   * - grids, grafton_trk
     - route
     - +9.9
     - 0
     - 18.1
     - 
     - 0
     - 57095 (53.1%)
   * - eco, trk_lane
     - route
     - +15.8
     - 0
     - 8.3
     - 
     - 0
     - 5433 (53.7%)
   * - eco, trk_lane
     - eco
     - +21.7
     - 0
     - 8.5
     - 
     - 0
     - 5471 (54.1%)
   * - eco, grafton_trk
     - route
     - +25.6
     - 0
     - 14.9
     - 
     - 0
     - 56849 (52.9%)
   * - eco, grafton_trk
     - eco
     - +18.1
     - 0
     - 16.7
     - 
     - 0
     - 56875 (52.9%)
   * - eco1, grafton_trk_eco1
     - patch, ECO stage
     - +17.9
     - 0
     - 16.8
     - 
     - 0
     - 57035 (53.1%)
   * - eco1, grafton_trk_128_eco1
     - patch, ECO stage
     - +9.9
     - 0
     - 17.5
     - 
     - 0
     - 67990 (56.3%)
   * - release-1.3, trk_lane
     - route
     - +36.4
     - 0
     - -2.0
     - 
     - 0
     - 5408 (53.8%)
   * - release-1.3, trk_lane
     - eco
     - +16.5
     - 0
     - 10.9
     - 
     - 0
     - 5447 (54.2%)
   * - release-1.3, grafton_trk
     - route
     - +13.0
     - 0
     - 15.2
     - 
     - 0
     - 56739 (53.0%)
   * - release-1.3, grafton_trk
     - eco
     - +16.1
     - 0
     - 15.4
     - 
     - 0
     - 56761 (53.1%)
   * - release-1.3, trk_lane_32
     - route
     - +45.0
     - 0
     - 8.6
     - 
     - 0
     - 6907 (53.7%)
   * - release-1.3, trk_lane_32
     - eco
     - +37.7
     - 0
     - 11.4
     - 
     - 0
     - 6958 (54.1%)
   * - release-1.3, grafton_trk_128
     - route
     - +18.8
     - 0
     - 15.5
     - 
     - 0
     - 68174 (56.4%)
   * - release-1.3, grafton_trk_128
     - eco
     - +19.1
     - 0
     - 14.8
     - 
     - 0
     - 68224 (56.4%)

Records
-------

* ``synth-engines.rst``: the partition's cells at four and three engines, and
  the choice of three; both levels synthesized at 3, 4 and 5 engines, with
  the netlists at 3 unchanged.
* ``first-synthesis.rst``: cells of both levels at the flow's first synthesis,
  and the core size that follows.
* ``clock-mux.rst``: the test clock mux passes core_clk to the lane registers
  in the timer, and the scan chains that this broke.
* ``lane-route-edge.rst``: router violations at the partition's north edge and
  macro pins off the tracks.
* ``top-placement.rst``: the top's placement before and after timing repair,
  and the deskew path across the top.
* ``checks.rst``: the placement checks of continuous integration, each seen to
  fail on a damaged layout.
* ``checks-targets.rst``: the floorplan, scan and layer checks of the placed
  levels and the targets of the routed ones, with the partition's utilization
  over its tolerance after routing.
* ``early-signoff.rst``: sign-off's early run on the constraints of both
  levels.
* ``scan-chains.rst``: the chains stitched by place, their report, the shift
  simulation of both routed levels and its failure on a cut chain.
* ``tests.rst``: unit testbenches, equivalence of the CI netlist, the four-state
  reset check and the checksum-based rebuilds.
* ``flat-timing.rst``: flat timing of both levels, the eight Gray buses and the
  clock trees across levels.
* ``signoff-lane-1.rst``: the first whole sign-off of the partition and the
  fixes that followed.
* ``signoff-2.rst``: the whole sign-off of both levels on the layouts with the
  shift-mode hold stage.
* ``signoff-3.rst``: the supply grids and feed points for the IR shares, the
  test controls' slew, and ``make signoff`` from a clean checkout.
* ``ci-time.rst``: the time of each CI step, run one after another and side
  by side.
* ``handoff.rst``: the hand-off views, their stand-alone constraints and the
  read-back of every view, with the damaged inputs that each check failed on.
* ``eco-hold.rst``: the cause of the hold gap at the lane pins, the ECO stage
  on extracted wires, the flat setup offset and the grid's via stacks.
* ``signoff-4.rst``: ``make signoff`` and ``make handoff`` from a clean
  checkout of adf999b, the release build: SIGNOFF PASS at both levels. Its
  layouts are the same files as the eco rows above.
* ``gray-buses.rst``: the eight Gray buses flat at SS and FF.
* ``galileo-lock.rst``: Galileo channels held in lock over two CS25 periods
  (review case R4) and the gated-engine bench (review case R9).
* ``release-1.0.rst``: what release 1.0 signs off, its exit criteria and what
  is weak or was not run.
* ``derivative-floorplan.rst``: the 128-channel derivative's outline, where the
  top's units land, the deskew region and the moved memory row that were
  tried and dropped, and the worst paths to ``u_lane0`` and ``u_lane3``.
* ``bench-engines4.rst``: the testbench at four engines, review case D1, the
  alignment run at four engines and the release's mutant survivors.
* ``own-checks-engines4.rst``: the project's own checks and the hand-off at
  four engines on a development build.
* ``signoff-5.rst``: ``make signoff`` and ``make handoff`` of both
  configurations from a clean checkout of 10c7e45, and the derivative top's
  grid fixes.
* ``signoff-6.rst``: ``make signoff`` and ``make handoff`` of both
  configurations from a clean checkout of the final commit, the release 1.1
  build.
* ``release-1.1.rst``: what release 1.1 signs off and what is weak or was not
  run.
* ``eco1.rst``: functional ECO 1 on both released tops, how the patch stage
  places the patch logic in front of the changed registers, the development
  runs of the first method (copied cones) and of the patch logic, and the
  figures of the clean run.
* ``signoff-7.rst``: ``make signoff`` and ``make handoff`` of all six levels
  from a clean checkout of 823c1a2, the first build of release 1.2 (copied
  cones).
* ``signoff-8.rst``: ``make signoff`` and ``make handoff``, each as one
  command, of all six levels from a clean checkout of 118c616, the release
  1.2 build (patch logic).
* ``release-1.2.rst``: what release 1.2 changes and signs off, and what is
  weak or was not run.
* ``signoff-9.rst``: ``make signoff`` of the four released levels from a
  clean checkout of 41cb101: both partitions passed, the 96-channel top failed
  on routing at the partitions' north edge and the queue memory, and the run
  was stopped for the floorplan's mend.
* ``signoff-10.rst``: ``make signoff`` and ``make handoff`` of release 1.3
  in clean checkouts of 241801a and of the release commit 7c54528: SIGNOFF
  PASS at all four levels, every own check passed and every view read back
  at 7c54528; at 241801a the read-back failed on the two pin tables alone.
* ``release-1.3.rst``: what release 1.3 changes, the eight faults with their
  tests, what has passed sign-off so far, and what is weak or was not run.
* ``dump-burst.rst``: the engine run of a block in which every channel dumps,
  at 3, 4 and 5 engines, with chosen epoch samples (the longest found 799, 972
  and 1112 cycles), how those cases were found, and the bound of
  537 + 210 cycles an engine (1167, 1377 and 1587).
