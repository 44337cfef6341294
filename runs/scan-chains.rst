Scan chains
===========

Every register is a scan flip-flop (SDFH) from the floorplan on. The place
stage of each level stitches the chains right after global placement with
``flow/scan.tcl``, checks them and writes
``build/LEVEL/place/reports/scan_chains.rpt``. ``make scan-sim-LEVEL`` then
shifts a pattern through every chain of the routed netlist.

Stitching
---------

The chains were already linked by procedures of the common flow file, but
nothing listed them, checked that each scan flip-flop was on exactly one, or
shifted data through them, and a synchronizer's first stage was only kept off
the end of a chain. We moved the stitching into its own script and changed it
as follows:

* Each domain's registers come from the timer. core_clk keeps only those that
  no lane or hclk clock reaches, because the register query follows a clock
  through the test clock mux whatever the case analysis says (all 571 lane
  registers of the partition also came back under core_clk).
* A synchronizer's first stage is linked straight to its own second stage, so
  in neither mode does it feed another register or a port, and no chain can
  end on it. The pair stays together through the ordering.
* A domain is cut into chains of equal register count by x, and each chain
  runs through bands of eight rows, alternately east and west.
* The tie cell and buffers that the RTL left on each scan output are removed.
* The stage fails when a scan flip-flop is on no chain or on two, a chain ends
  on a first stage, a register is under two clocks other than core_clk, or
  scan_en reaches a scan flip-flop inverted or not at all.

In sessions of their own that saved nothing, these checks were seen to fail
on the partition. A plan with the lane chain alone left 5,118 scan
flip-flops on no chain. One scan enable pin cut off and another put behind
an added inverter gave ``scan_en does not reach ...`` and
``scan enable of ... is inverted``.

The top's report takes the partition's rows from the partition's own report
and names their clocks by the top's ports:

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - length
     - inverted
     - behind the engine clock gate
     - links between gated and free
   * - 4k, 4k+1, 4k+2 (``u_lane<k>``)
     - core_clk
     - 1,706 each
     - no
     - 801, 560, 592
     - 666, 521, 525
   * - 4k+3 (``u_lane<k>``)
     - lane_clk<k>
     - 571
     - yes
     - 0
     - 0
   * - 16, 17
     - core_clk
     - 3,654 each
     - no
     - 0
     - 0
   * - 18
     - hclk
     - 91
     - yes
     - 0
     - 0

A scan flip-flop stores its scan input and drives the complement, so a chain
of odd length hands out the complement of what it took in. The repairs after
stitching built these scan_en trees::

    scan_en reaches 5689 scan flip-flops through 302 buffers and inverters, 9 deep, with a fanout of at most 45
    scan_en reaches 7399 scan flip-flops through 756 buffers and inverters, 24 deep, with a fanout of at most 24

Lockup latches
--------------

No chain leaves its clock domain, so none needs a lockup latch and none is
placed. The engines' gated clock needed a decision, since each core chain of
the partition passes 500 to 700 times between a gated and a free register. We
put no latch there either:

* The gate is the library's ICG on core_clk. In shift its test enable
  (scan_mode) holds it open, so the gated registers see every core_clk edge.
* The tree builder builds one tree through the gate, so the two sides differ
  by the skew within that tree, not by the offset between two trees.
* The SDFH's setup and hold checks on SI hold whatever SE is, so the
  functional timing already times every link and repairs its hold. After
  routing the worst hold slack at any SI pin was +5.6 ps (core_clk) and
  +14.1 ps (lane_clk) in the partition, +9.6 ps (core_clk) and +19.3 ps (hclk)
  in the top, at the fast corner with 8 ps of uncertainty.

Shift simulation
----------------

The testbench (``tb/scan/scan_tb.sv``) takes the routed netlist of a level
with the kit's cell models, holds scan_mode and scan_en high and drives only
core_clk and the scan inputs. The functional inputs, lane clocks, hclk and
resets among them, are left open, so a chain that depended on one would show
X. It reads the chain report, shifts a random pattern of the longest chain's
length plus 64 bits into every chain, and checks every output after every
edge: X until the chain's length is reached, and from then on the bit that
went in that many edges before, complemented where the report says. The
simulator runs in four states from X without the cells' specify blocks. The
kit's models name the RVT cells only, so the make rule copies them under
each threshold flavour and gives flip-flop outputs 50 ps so that a register deep
in the zero-delay clock tree does not take its neighbour's new bit at the
same edge.

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - outputs checked a chain
     - result
     - run time
   * - ``trk_lane``
     - routed
     - 1,770
     - 4 passed, 0 failed
     - 0.9 s
   * - ``grafton_trk``
     - routed, with the routed partition
     - 3,718
     - 19 passed, 0 failed
     - 2.0 s

We then ran it on copies of the routed netlists with one scan connection
changed, giving the copy as ``SCAN_NETLIST_LEVEL``. Each run failed with exit
status 1 on the damaged chain alone:

.. list-table::
   :header-rows: 1

   * - copy
     - chain
     - finding
   * - partition, scan input of ``g_engine[0].u_context.back_active_q`` left open
     - 2
     - 65 of 1,770 outputs wrong, X from edge 1,706 on
   * - partition, the same scan input taken from the register before its predecessor
     - 2
     - 24 of 1,770 outputs wrong, the first a known bit after edge 1,705
   * - top, scan input of ``u_loop.u_arbiter.channel_q[0]`` left open
     - 17
     - 65 of 3,718 outputs wrong

::

    scan: chain 2 after edge 1705: scan_out 1, expected x
    scan: chain 2, 1706 registers, inverted 0: 24 of 1770 outputs wrong
    3 passed, 1 failed

Timing
------

Placed core_clk slack stayed well clear of the -47 ps limit at both levels.
The earlier figures are the final runs of the table, built from the old
stitching and a slightly older RTL (the partition has one register more now,
and the top's own logic changed), so the differences are not all due to scan.
The top's worst routed path runs from ``nav_in_data[29]`` into the link's
skid register, not along a chain.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - core_clk WNS before (ps)
     - after (ps)
   * - ``trk_lane``
     - place
     - +40.8
     - +46.3
   * - ``trk_lane``
     - clock
     - +27.5
     - +33.1
   * - ``trk_lane``
     - route
     - +30.2
     - +37.5
   * - ``grafton_trk``
     - place
     - +44.0
     - +61.9
   * - ``grafton_trk``
     - clock
     - +10.3
     - +25.2
   * - ``grafton_trk``
     - route
     - +44.2
     - +12.2

Sign-off
--------

We ran sign-off's crossings and rtl checks on the new layouts, with scan_en
and scan_mode held at 0 and the scan ports left out of the comparison:

.. list-table::
   :header-rows: 1

   * - level
     - crossings
     - rtl
   * - ``trk_lane``
     - pass, 6 of 6
     - pass, 7 of 7 (60 of 17,794 points on random cycles)
   * - ``grafton_trk``
     - fail, 88 functional crossings with no entry yet (resets, AHB bridge)
     - pass, 7 of 7 (32 of 23,843 points on random cycles)

No crossing that sign-off found runs along a chain. Sign-off does not search
the shift mode at all (``mode shift only shifts scan chains, and was not
searched``), and an entry limited to shift fails for that reason::

    fail other/lane_rst_n: lane_rst_n: matches no crossing that an earlier entry has not taken

so the configurations keep their crossing entries to the functional mode.

Not checked
-----------

* The simulation has no delays. It proves the links, their order, the lengths
  and the polarity, not the shift timing, which rests on sign-off's slack check
  in the shift mode.
* The flow's own shift constraint check cannot time the engine registers,
  because the timer passes no clock through a clock gate whose test enable is
  held at 1.
* An earlier sign-off run of the partition, on the previous layout, missed
  hold in shift at the fast corner by 3 ps from ``lane_data`` into the FIFO's
  data pins. That is not a scan path, but it shows that the flow repairs hold
  in the functional mode only.
* The top's scan_en tree is 24 buffers deep. Shift holds scan_en still, so
  its delay is not timed.
