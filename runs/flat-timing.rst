Flat timing across both levels
==============================

Sign-off times each level alone, and the top sees the partitions only through
their timing views. We therefore time the routed design flat: the top's routed
netlist and the partition's routed netlist under ``u_lane0`` to ``u_lane3``, in
one timer session a mode and corner. Each level has its own parasitics, the
partition's read four times with its instance path. The functional and shift
constraints are those of the top.

The parasitics come from ``scripts/flat/extract.tcl``, which extracts a routed
DEF with the platform's rule file and via resistances, as the layout flow does.
On the partition's DEF of a sign-off run, its output agreed with sign-off's own
parasitics in the resistance and capacitance of every net. The kit has one rule
set, so the same parasitics serve SS and FF.

The targets are:

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
   * - ``make flat-timing``
     - setup and hold in ``func`` and ``shift`` at SS and FF
   * - ``make gray-buses``
     - the eight Gray pointer buses at SS and FF
   * - ``make clock-skew``
     - core and lane clock insertion and skew at SS and FF
   * - ``make flat-all``
     - all three, failing at the end if any failed
   * - ``make flat-damaged``
     - every check on bad inputs, which must fail

They copy the routed DEFs and netlists of both levels from the build folder
first, and work in ``FLAT_DIR`` (``build/flat`` unless given). Each session
takes about 4 minutes and 2.7 GB, and the sessions of one target run side by
side. Most of the time goes into the top's constraints, whose port budgets
look up the mean clock arrival over all 30,000 registers once for each
interface.

Crossing exceptions
-------------------

The top's functional constraints name only the partition's ports, so the lane
FIFO's crossings are timed as synchronous paths unless the flat run bounds
them. Without the bounds, setup fails at SS by 714 ps (TNS -42,215 ps) at the
read pointer and the FIFO words, and hold by 112 ps at the write pointer::

     6 endpoints, worst  -713.5 ps, u_lane3/u_fifo.read_gray_q[*]$_DFF_P_/QN to u_lane3/u_fifo.u_read_sync.stage1_q[*]$_DFF_P_/D
    17 endpoints, worst  -379.8 ps, u_lane2/u_fifo.storage_q[*][*]$_DFFE_PP_/QN to u_lane2/u_deskew.head_q[*]$_DFF_P_/D
     6 endpoints, worst  -111.7 ps, u_lane3/u_fifo.write_gray_q[*]$_DFFE_PP_/QN to u_lane3/u_fifo.u_write_sync.stage1_q[*]$_DFF_P_/D

``constraints/grafton_trk.func.flat.sdc`` repeats the partition's four crossing
bounds under each instance path, with their reasons, and is read after the
top's functional constraints.

.. list-table::
   :header-rows: 1

   * - func, SS
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - unbounded crossing endpoints
   * - top's constraints alone
     - -713.5
     - -42,215.3
     - -111.7
     - 124
   * - with the flat exceptions
     - +19.8
     - 0
     - +14.9
     - 0

The timing check requires every path between two clocks to end at a max delay
bound, with no hold check:

.. list-table::
   :header-rows: 1

   * - crossing
     - endpoints
     - bounded
   * - ``lane_clk<k>`` to ``core_clk``, each lane
     - 26
     - 26
   * - ``core_clk`` to ``lane_clk<k>``, each lane
     - 6
     - 6
   * - ``hclk`` to ``core_clk``
     - 48
     - 48
   * - ``core_clk`` to ``hclk``
     - 34
     - 34

No endpoint is unconstrained and no register unclocked in either mode.

Setup and hold
--------------

The figures below are from the routed partition (29,583 cells) and top
(39,312 cells) of one flow run.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func
     - SS
     - +19.8
     - 0
     - +14.9
     - 0
   * - func
     - FF
     - +152.5
     - 0
     - +7.2
     - 0
   * - shift
     - SS
     - +261.7
     - 0
     - +1.7
     - 0
   * - shift
     - FF
     - +516.9
     - 0
     - -14.0
     - -479.7

The route stage of the same run, timing each level alone at SS, gave +37.5 ps
for the partition and +12.2 ps for the top's core_clk paths.

The deskew status crosses the top from one partition to the pop register of
every other in one cycle, and only the flat run times it whole. The worst such
path runs from ``u_lane3/u_deskew.ready_q`` to ``u_lane0/u_deskew.take_q`` and
meets with +175.3 ps at SS (+502.3 ps at FF). It spends 143 ps in the sending
partition up to its output buffer, 415 ps across the top up to the last gate
before the receiving partition, and 106 ps from there to the pop register,
against the budget of 250, 363 and 300 ps. The top takes more than its share,
as the top's placement record foresaw, and the partitions make up for it.

Hold in shift at FF
-------------------

The flat run misses hold in shift at FF at 47 endpoints, all of them AHB
inputs into the AHB slave's registers::

    32 endpoints, worst -14.0 ps, ahb_hwdata[*] to u_host.u_ahb.write_data_q[*]$_DFFE_PP_/D
    14 endpoints, worst -11.4 ps, ahb_haddr[*] to u_host.u_ahb.address_q[*]$_DFFE_PP_/D
     1 endpoints, worst  -2.1 ps, ahb_hwrite to u_host.u_ahb.write_q$_DFFE_PP_/D

In shift these registers take core_clk through the hclk test clock mux
(``u_host.u_hclk_mux``), and their clock arrives at 250 ps (late). The input
delays count from the register that stands for the mean arrival, whose early
arrival is 218 ps. With a minimum input delay of 0 and 30 ps from the pin to
the register, the hold check fails. The top's flow repairs hold in the functional mode only, which
leaves these inputs without hold buffers. This is not a flat effect: the top
timed alone with the partition's FF view and the same parasitics misses the
same path by 18.7 ps. The fix belongs to the top's flow (hold repair with the
shift constraints, or hold buffers on these inputs). Until then the miss stays
open and ``make flat-timing`` fails on it.

Gray pointer buses
------------------

Each bus is timed from its pointer register to the first synchronizer stage
without clock latency, as its ``set_max_delay -ignore_clock_latency`` counts
it, so the worst bit is the clock-to-output and wire delay. The spread is the
worst bit less the best. The paths lie inside the partition, so the four
partitions give the same figures.

.. list-table::
   :header-rows: 1

   * - bus (every ``u_lane<k>``)
     - SS worst (ps)
     - SS spread (ps)
     - FF worst (ps)
     - FF spread (ps)
   * - write pointer, ``u_fifo.write_gray_q`` to ``u_fifo.u_write_sync.stage1_q``
     - 135.2
     - 4.2
     - 62.7
     - 2.1
   * - read pointer, ``u_fifo.read_gray_q`` to ``u_fifo.u_read_sync.stage1_q``
     - 122.3
     - 22.2
     - 56.9
     - 10.3

All eight buses meet 850 ps and 120 ps at both corners, with at least 714 ps
and 97 ps to spare.

Clock insertion and skew
------------------------

Insertion is the late arrival of the rising edge at a flip-flop's clock pin,
counted from the ideal edge at the top's pin, so the modelled driver of the
pin is included. Skew is the spread of the late arrivals over the flip-flops
of one clock. Memory clock pins are left out. A lane clock's insertion from
the partition pin is taken from the output of the top's buffer that drives
that pin, so the top's few microns of wire count against the partition.

.. list-table::
   :header-rows: 1

   * - clock
     - flip-flops
     - corner
     - insertion (ps)
     - skew (ps)
     - limit (ps)
   * - ``core_clk``, top pin to the top and all partitions
     - 27,780
     - SS
     - 425.9
     - 25.8
     - 595, 100
   * - ``core_clk``
     - 27,780
     - FF
     - 262.9
     - 26.6
     - 595, 100
   * - ``lane_clk0`` to ``lane_clk3``, partition pin to its flip-flops
     - 571 each
     - SS
     - 177.1 to 179.3
     - 6.3
     - 350, 80
   * - ``lane_clk0`` to ``lane_clk3``
     - 571 each
     - FF
     - 110.2 to 111.9
     - 6.0
     - 350, 80

At SS the top's own flip-flops see core_clk at 400.1 to 414.1 ps and the
partitions' at 400.2 to 425.9 ps. The top's tree reaches the partition pins
at 184.0 to 190.2 ps, against the 300 ps planned for it, and the partition
adds about 235 ps against 230. From the top's lane clock pins the lane
flip-flops see 239.7 to 243.6 ps.

The spread from the earliest early arrival to the latest late one, which adds
the 5% derates, is 75.0 ps for core_clk and 37.9 ps for the lane clocks at SS.
It is printed beside the figures and not judged.

Checks on bad inputs
--------------------

``make flat-damaged`` runs each check at SS in ``func`` with a damaged copy of
the partition's parasitics for ``u_lane2`` alone. The copy scales the
resistance and capacitance of three nets (``tests/cases/flat/damaged_nets.txt``):
the D net of bit 3 of the write pointer's first synchronizer stage by 200, and
one core clock leaf and one lane clock leaf by 20. The crossing check also runs
without the flat exceptions. A case passes only if its check fails with the
expected miss:

.. list-table::
   :header-rows: 1

   * - case
     - finding
   * - setup and hold
     - setup -1,346.6 ps at the damaged pointer bit, hold -764.8 ps at the
       FIFO words behind the damaged lane clock leaf
   * - Gray buses
     - ``u_lane2`` write pointer 1,671.7 ps, spread 1,540.7 ps
   * - clocks
     - core_clk insertion 627.2 ps and skew 227.1 ps, ``lane_clk2`` 775.7 ps
       from the partition pin and skew 602.7 ps
   * - without the flat exceptions
     - 25 of 26 lane-to-core endpoints in each lane unbounded, with hold checks

Not checked
-----------

* The typical corner, and any corner with a separate minimum or maximum RC,
  which the kit does not have.
* Gray buses and clock trees in shift, where every register is on core_clk.
* Clock arrival at the memories' clock pins.
* The partitions' timing views against the flat figures.
