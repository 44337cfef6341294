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
     - the eight Gray pointer buses at SS and FF, with their table in
       ``FLAT_DIR/reports/gray.csv``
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

The figures below were read on the routed partition and top built at commit
288205c, the layout that ``signoff-3.rst`` signs off.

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
     - +3.1
     - 0
     - +24.7
     - 0
   * - func
     - FF
     - +140.2
     - 0
     - +8.4
     - 0
   * - shift
     - SS
     - +236.1
     - 0
     - +24.7
     - 0
   * - shift
     - FF
     - +496.1
     - 0
     - +5.6
     - 0

Sign-off of the same layouts read setup +23.9 ps in the partition and +8.9 ps
at the top, both at SS in func.

The deskew status crosses the top from one partition to the pop register of
every other in one cycle, and only the flat run times it whole. The worst such
path runs from ``u_lane1/u_deskew.ready_q`` to ``u_lane3/u_deskew.take_q`` and
meets with +201.8 ps at SS (+509.7 ps at FF). Its data path takes 640 ps of
the 941 ps cycle.

Flat against each level's sign-off
----------------------------------

We classify each flat path by the boundary it crosses and set it beside the
same path in the sign-off timing of each level, which ran on the same DEFs. A
path that crosses a partition pin is one path in flat timing and two halves in
sign-off. The partition's half ends at its port budget, and the top's half
starts or ends at the partition's timing view.

The ten worst setup paths at SS in func all run from a port to the top. They
are processor link inputs into the top's skid buffer. The top's sign-off reads every one of them
exactly 5.8 ps better. The partition has no part in them.

.. list-table::
   :header-rows: 1

   * - start
     - end (``u_host.u_nav_in_skid.``)
     - flat (ps)
     - top sign-off (ps)
   * - ``nav_in_data[59]``
     - ``out_data_q[59]``
     - +3.1
     - +8.9
   * - ``nav_in_data[30]``
     - ``out_data_q[30]``
     - +6.5
     - +12.3
   * - ``nav_in_data[6]``
     - ``out_data_q[6]``
     - +7.2
     - +13.0
   * - ``nav_in_data[33]``
     - ``out_data_q[33]``
     - +7.6
     - +13.5
   * - ``nav_in_data[21]``
     - ``out_data_q[21]``
     - +8.3
     - +14.1
   * - ``nav_in_data[15]``
     - ``out_data_q[15]``
     - +8.7
     - +14.5
   * - ``nav_in_data[58]``
     - ``out_data_q[58]``
     - +9.4
     - +15.2
   * - ``nav_in_data[12]``
     - ``out_data_q[12]``
     - +9.7
     - +15.6
   * - ``nav_in_data[43]``
     - ``out_data_q[43]``
     - +9.8
     - +15.6
   * - ``nav_in_data[10]``
     - ``out_data_q[10]``
     - +10.7
     - +16.5

The worst path of each other class:

.. list-table::
   :header-rows: 1

   * - class
     - worst flat path
     - flat (ps)
     - sign-off (ps)
   * - inside a partition
     - ``g_engine[0].u_engine.stage2_cosine_q[0]`` to ``stage3_in_phase_q[12]``
     - +35.6
     - +35.6 (partition)
   * - top only
     - ``u_loop.u_engine.count_q[0]`` to the loop-state memory (``wd_in[30]``)
     - +35.2
     - +35.2 (top)
   * - top to port
     - ``u_host.u_nav_out_skid.out_data_q[20]`` to ``nav_out_data[20]``
     - +94.4
     - +88.6 (top)
   * - partition to partition across the top
     - ``u_lane1/u_deskew.ready_q`` to ``u_lane3/u_deskew.take_q``
     - +201.8
     - +200.2 (top), +104.3 at ``dsk_ready`` (partition)

Paths inside one level read the same in flat and in that level's sign-off to
0.1 ps, so the extraction, the libraries and the derates agree. Every path
through a partition pin keeps at least +201.8 ps in flat timing, the deskew
handshake being the worst of them. The partition's own worst, ``core_rst_n``
into ``u_control.fill_valid_q`` at +23.9 ps, counts from the 565 ps port
budget, and the top delivers the reset well inside it.

Cause
-----

The link budget is a ``set_input_delay`` of 610 ps from ``at_mean_arrival
core_clk``, the register whose clock arrival is nearest the mean over the
block's registers. The two analyses take that mean over different registers.
The top's sign-off sees the partitions only as timing views and leaves them
out, so its mean is over the top's own 7,308 registers. Flat timing sees the
20,472 registers inside the partitions as well, whose clock arrives later:

.. list-table::
   :header-rows: 1

   * - core_clk at SS, mean of early and late arrival
     - registers
     - mean (ps)
   * - top's own registers
     - 7,308
     - 410.3
   * - partitions' registers
     - 20,472
     - 417.0
   * - all, as flat timing takes them
     - 27,801 (memories included)
     - 415.2

The reference therefore moves from ``u_loop.u_engine.held_filtered_q[10]``
(late arrival 437.3 ps) in the top's sign-off to
``u_lane2/u_dump.held_data_q[593]`` (443.1 ps) in flat timing, and the link
inputs arrive 5.8 ps later. Everything else on the path is the same in both
reports::

                          top sign-off     flat
    reference clock, late    437.3 ps    443.1 ps
    port to D pin            221.8 ps    221.8 ps
    capture clock, late      382.3 ps    382.3 ps
    slack                     +8.9 ps     +3.1 ps

So the difference is neither a budget at the partition pins, nor the views'
clock latency, nor wire across the boundary. The specification counts the
link budget from a clock with this block's insertion delay, and that includes
the partitions' registers, so the flat reading is the right one and the top's
sign-off reads the link 5.8 ps too well. The output side moves the other way
(``nav_out_data`` +94.4 ps flat against +88.6 ps).

The partitions' registers sit 6.7 ps later on average than the top's own,
well inside the 30 ps skew target of the top's tree. At SS the top's registers
see core_clk at 428.0 to 451.3 ps (late) and the partitions' at 433.8 to
457.3 ps, with the partition pins reached at 197.2 to 205.2 ps.

Proposed fix
------------

The top's flow repairs setup at its route stage with a margin of 5 ps against
the top-only reference, which is 5.8 ps earlier than the block's. We propose
a route-stage setup margin of 12 ps in the top's flow (the 5 ps it has plus
the measured 5.8 ps, rounded up). It keeps every budget and uncertainty, and
it touches few paths: in the top's sign-off at SS only 15 endpoints are under
20 ps, all of them link inputs. If extraction reads these paths against the
route estimate as it did here (+8.9 ps against the 5 ps aimed for), the top's
own reading of the link will be +12 ps or more and flat timing +6 ps or more,
from +8.9 and +3.1 ps. A change to the constraints cannot do the same without
moving the budget, because the top's constraints cannot see the partitions'
registers. The route stage is outside the flat timing's files, so the change
is left to the owner of the top's flow, and it has not been tried.

Hold
----

Flat hold at FF is +8.4 ps in func and +5.6 ps in shift. Both are inside the
partition and read the same in the partition's sign-off (+8.4 ps at
``g_engine[2].u_engine.code_phase_q[16]``, +5.7 ps at
``u_fifo.u_read_sync.stage1_q[2]`` in shift).

.. list-table::
   :header-rows: 1

   * - class, func at FF
     - worst flat path
     - flat (ps)
     - sign-off (ps)
   * - inside a partition
     - ``g_engine[2].u_engine.code_phase_q[17]`` to ``code_phase_q[16]`` (scan input)
     - +8.4
     - +8.4 (partition)
   * - top only
     - ``u_code_fetch.issue_write_q`` to the pilot code memory (``we_in``)
     - +17.2
     - +17.2 (top)
   * - port to top
     - ``nav_in_data[52]`` to ``u_host.u_nav_in_skid.skid_data_q[52]``
     - +24.3
     - +18.0 (top)
   * - port to partition
     - ``scan_in[13]`` to ``u_lane3/g_engine[1].u_engine.stage2_sine_q[1]``
     - +33.2
     - +27.4 (top), +26.2 (partition)
   * - partition to top
     - ``u_lane0/u_dump.data_q[17]`` to ``gen_stage[0].u_dump_near.data_q[25]``
     - +35.4
     - +36.0 (top), +58.8 (partition)
   * - top to partition
     - ``gen_stage[2].u_update_near.data_q[15]`` to ``u_lane2/u_control.upd_data_q[15]``
     - +46.0
     - +45.8 (top), +11.6 (partition)
   * - lane pins
     - ``lane_data0[8]`` to ``u_lane0/u_fifo.storage_q[23][8]``
     - +141.5
     - +1.5 (top)

The thin hold at the lane pins is a view of the top alone. Every register on
``lane_clk<k>`` sits inside a partition, so in the top's own timing
``at_mean_arrival`` finds none and the lane inputs' minimum delay counts from
the ideal clock edge, while the partition's timing view holds the data against
the lane tree's latency (66.4 ps of hold time at ``u_lane0/lane_data[8]``).
The top's route repair answered that with four hold buffers on
``lane_data0[8]``. In flat timing and in the partition's own constraints the
same budget counts from the lane tree's mean arrival (early arrival
140.6 ps at FF), so the pins hold with +141.5 ps and are not at risk. In
shift at FF no lane pin is among the endpoints under 40 ps. The partition's +0.6 ps at ``lane_data[1]``
in shift comes from its own port budget, and the top delivers the data later
than that budget assumes.

The shift-mode misses at the AHB inputs that the first flat run showed
(-14.0 ps) are gone since the top's shift-mode hold stage: the AHB inputs now
hold with +23.0 ps in flat timing at FF (+15.1 ps in the top's sign-off).

Gray pointer buses
------------------

All eight buses meet 850 ps and 120 ps at both corners. The table of this run
and the check on a bad input are in ``gray-buses.rst``.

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
     - 457.3
     - 29.4
     - 595, 100
   * - ``core_clk``
     - 27,780
     - FF
     - 286.3
     - 32.0
     - 595, 100
   * - ``lane_clk0`` to ``lane_clk3``, partition pin to its flip-flops
     - 571 each
     - SS
     - 206.1 to 207.7
     - 7.2
     - 350, 80
   * - ``lane_clk0`` to ``lane_clk3``
     - 571 each
     - FF
     - 129.7 to 130.9
     - 6.2
     - 350, 80

The top's tree reaches the partition pins at 197.2 to 205.2 ps at SS, against
the 300 ps planned for it, and the partition adds about 236 to 252 ps against
230. The spread from the earliest early arrival to the latest late one, which
adds the 5% derates, is 81.3 ps for core_clk and about 42 ps for the lane
clocks at SS. It is printed beside the figures and not judged.

Checks on bad inputs
--------------------

``make flat-damaged`` runs each check at SS in ``func`` with a damaged copy of
the partition's parasitics for ``u_lane2`` alone. The copy scales the
resistance and capacitance of four nets (``tests/cases/flat/damaged_nets.txt``):
the D net of bit 3 of the write pointer's first synchronizer stage by 200, the
D net of bit 1 of the read pointer's first synchronizer stage by 300, and one
core clock leaf and one lane clock leaf by 20. The crossing check also runs
without the flat exceptions. A case passes only if its check fails with the
expected miss:

.. list-table::
   :header-rows: 1

   * - case
     - finding
   * - setup and hold
     - setup -5,156.4 ps at the damaged write pointer bit, hold -420.3 ps at
       the FIFO words behind the damaged lane clock leaf
   * - Gray buses
     - ``u_lane2`` write pointer 4,488.2 ps with 4,357.6 ps spread, read
       pointer 317.7 ps with 198.4 ps spread (the spread alone)
   * - clocks
     - core_clk insertion 675.8 ps and skew 247.8 ps, ``lane_clk2`` 562.7 ps
       from the partition pin and skew 363.8 ps
   * - without the flat exceptions
     - 25 of 26 lane-to-core endpoints in each lane unbounded, with hold checks

Each case ended "failed as it should".

Not checked
-----------

* The typical corner, and any corner with a separate minimum or maximum RC,
  which the kit does not have.
* Gray buses and clock trees in shift, where every register is on core_clk.
* Clock arrival at the memories' clock pins.
* The proposed route margin, which needs a new top layout.
