Integration notes
=================

Grafton-TRK is handed to the chip as one hard macro, ``grafton_trk``, of
609.768 x 178.470 um. It holds the four partitions ``u_lane0`` to ``u_lane3``
(``trk_lane``, 138.402 x 75.870 um, all in R0) in a row along its south edge,
each beside the PHY of its lane. Ports and registers are in doc/interface.rst,
and the budgets behind the constraints are derived in doc/spec.rst.

Release 1.3 hands over the released tops, ``grafton_trk`` over ``trk_lane``
and ``grafton_trk_128`` over ``trk_lane_32`` (The 128-channel configuration,
below), in place of the ECO tops of release 1.2 (runs/eco1.rst) and under the
same module name. Their sources hold the event counter rule of release 1.2
(Event counters in the driver, below) and the mends of release 1.3
(runs/release-1.3.rst), and every level is laid out again.

Unless a line names another run, the figures below come from the release 1.3
build, a clean checkout of the release commit that ran ``make signoff`` and
then ``make handoff`` (runs/signoff-10.rst). In that run all four levels
ended SIGNOFF PASS, every check of the project's own passed and every view
was read back.

Hand-off views
--------------

``make handoff`` gathers every view of both configurations, ``grafton_trk``
and ``trk_lane`` into ``build/handoff/`` and ``grafton_trk_128`` and
``trk_lane_32`` into ``build/engines4/handoff/``, and then reads each one back
(``make check-handoff``, runs/handoff.rst). ``make handoff-configuration``
serves the configuration that ``ENGINES`` selects alone.
``MANIFEST.tsv`` lists every file with its sha256 and the commit of the
checkout that built it. The netlists, parasitics, constraints and the top's
models come from the last stage of both levels, which the make variable
``FINAL_STAGE`` names (``eco`` today), and so do the streams and the
partition's abstract.

.. list-table::
   :header-rows: 1

   * - view
     - files under build/handoff
     - notes
   * - layout
     - ``gds/grafton_trk.gds``, ``gds/trk_lane.gds``
     - the top's stream holds the partition's own stream; the memories are empty cells
   * - abstracts
     - ``lef/grafton_trk.lef``, ``lef/trk_lane.lef``
     - pins, obstructions and M9 (top) or M5 (partition) supply pins
   * - timing models
     - ``lib/grafton_trk_{SS,TT,FF}.lib``, ``lib/trk_lane_{SS,TT,FF}.lib``
     - one corner a session, from the functional constraints without driving cells
   * - netlists
     - ``netlist/grafton_trk.v``, ``netlist/trk_lane.v``, ``netlist/grafton_trk.flat.v``
     - powered, as layout versus schematic compares them, without fill, decap and tap cells; the flat file holds the top and the partition's module
   * - parasitics
     - ``spef/LEVEL_{SS,TT,FF}.spef``
     - extracted from the DEF with the kit's rules; the kit has one rule set, so the three corners' files are equal
   * - constraints
     - ``sdc/LEVEL.MODE.CORNER.sdc``, modes ``func`` and ``shift``
     - stand-alone, see below

The timing models and the abstract of the top are built like the
partition's: one corner a session, with the partitions' own models of that
corner. The model leaves out the exceptions that end inside the block (the
AHB bridge crossings), which only concern paths between registers. Port
timing that enters a partition rests on the partition's model, and every
memory path on the memories' typical-only views, so those arcs are
estimates. At the link and AHB ports the top's model reads within 5.3 ps
(link) and 8.3 ps (AHB) of the netlist at SS, always on the pessimistic
side.

Constraints
-----------

The handed-off constraints are written from the project's constraints by
``scripts/handoff/constraints.tcl`` on the routed layout, one file for each
level, mode and corner. They source nothing. Our port budgets count from the
mean clock arrival at the block's registers, so each port delay holds the
budget plus the routed clock arrival at the register nearest that mean, late
for ``-max`` and early for ``-min``. Output delays hold the budget less that
arrival. The clocks are propagated.

.. list-table:: Clock arrival added to the port budgets (ps, late / early)
   :header-rows: 1

   * - level
     - clock
     - SS
     - TT
     - FF
   * - ``grafton_trk``
     - ``core_clk``
     - 448.6 / 394.3
     - 333.0 / 292.9
     - 267.0 / 235.4
   * - ``grafton_trk``
     - ``hclk``
     - 118.9 / 102.1
     - 87.8 / 75.9
     - 70.6 / 61.3
   * - ``trk_lane``
     - ``core_clk``
     - 242.8 / 209.6
     - 180.4 / 155.9
     - 144.8 / 125.7
   * - ``trk_lane``
     - ``lane_clk``
     - 194.7 / 168.3
     - 144.9 / 125.5
     - 116.7 / 101.6

The table gives the functional mode. In shift the register nearest the mean
is another one, and the arrivals differ by at most 1.0 ps. At the top the
lane clocks reach no register of its own (every lane register is inside a
partition), so the lane port budgets count from the clock pin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - insertion as built (SS)
   * - ``core_clk``
     - middle of the north edge
     - 941 ps
     - 436.1 to 475.4 ps from the pin to every register of the top and the partitions, 39.3 ps of skew (limit 595 and 100)
   * - ``lane_clk<k>``
     - south edge under ``u_lane<k>``
     - 12,218 ps
     - 269.7 to 273.8 ps from the top's pin, 203.2 to 205.1 ps from the partition's pin, 9.0 ps of skew (limit 350 and 80)
   * - ``hclk``
     - west edge
     - 4,000 ps
     - 111 ps mean arrival at the AHB registers

The ``core_clk`` and lane figures are from the flat timing of both levels
(``make clock-skew``), and the ``hclk`` figure from sign-off's timing of the
top. At FF the ``core_clk`` insertion is 295.7 ps with 35.1 ps of skew. All six
clocks are asynchronous to each other. Every crossing between them lies
inside the block and is bounded by its own constraints.

Port budgets and drivers
------------------------

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driving it and every output
with 10 fF of load.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget outside the block
   * - lane k
     - ``lane_data<k>``, ``lane_epoch<k>``
     - ``lane_clk<k>``
     - input 5.5 ns max, 0 min, from the clock pin
   * - AHB-Lite
     - ``ahb_*``, ``hresetn``
     - ``hclk``
     - input and output 2.0 ns max, 0 min
   * - processor link
     - ``nav_*``
     - ``core_clk``
     - input and output 610 ps max, 0 min
   * - scan, functional mode
     - ``scan_in``, ``scan_out``
     - clock of the chain
     - 100 ps max, 0 min
   * - scan, shift
     - ``scan_in``, ``scan_out`` and every other data port
     - ``core_clk`` at 10 ns
     - 2.0 ns max, 0 min

The link leaves about 330 ps inside the block, so every ``nav_`` pin meets a
register within about 20 um of it. The worst link path has +15.3 ps of setup
slack at SS in the top's sign-off (``nav_in_data[25]`` into the input skid
buffer).

Flat timing reads the same path at +8.2 ps, 7.1 ps worse than the top's own
sign-off. The link budget counts from the register whose clock arrival is
nearest the mean over the block's registers. The top alone sees only its own
registers and takes ``u_code_fetch.gen_queue[3].u_queue.entry_q[4]`` (late
arrival 448.6 ps), while the whole block's mean includes the partitions'
registers, whose clock arrives later, and flat timing takes
``u_lane2/u_dump.held_data_q[773]`` (455.7 ps). The rest of the path reads
the same in both. We take the flat figure as the link's margin, because the
budget is defined against the whole block's insertion delay. Note that the
top's handed-off constraints carry the top's own reference (448.6 ps in the
table above), so they give the top's reading. The offset changes with the
layout (runs/flat-timing.rst).

Resets
------

Each clock domain has its own active-low reset. ``core_rst_n`` and
``lane_rst_n<k>`` are synchronized by two flip-flops inside the block.
``hresetn`` is AHB-Lite's reset and has no synchronizer: it may fall at any
time, and it must rise in step with ``hclk``, within the AHB input budget, as
the bus's reset controller releases it. Every functional register resets
synchronously, so a reset takes effect only on clock edges:

* Each reset must stay low for at least three edges of its clock, with the
  clock running. ``lane_rst_n<k>`` is synchronized to both ``lane_clk<k>``
  and ``core_clk``, so both must run.
* From the first ``hclk`` edge at which ``hresetn`` is low the AHB slave
  holds ``ahb_hreadyout`` high, and it takes no transfer while ``hresetn`` is
  low. A master may start a transfer at the first ``hclk`` edge
  after the rise.
* The resets may be asserted and released in any order. Each one alone has
  the outcome that the interface (Resets) gives, also in mid-traffic.
* At power-up, release ``hresetn`` and ``core_rst_n``, wait until an AHB read
  of a core-side register ends OKAY (it ends with ERROR until the core is
  ready), then write the code memories and start the channels. The lane
  resets can be released at any time, and each lane joins at the next common
  epoch.

``nav_in_ready`` and ``nav_out_valid`` stay low while the core is in reset
and in the first cycle after it.

Event counters in the driver
----------------------------

A write to ``LOST_RECORDS``, ``DISCARDED_DUMPS`` or ``BLOCK_CYCLES`` removes
only what the driver read (Grafton-TRK interface, Event counters). The driver
writes back exactly the value it read:

* ``LOST_RECORDS`` and ``DISCARDED_DUMPS``: read V, add V to the total, write
  V. The total is exact, because the write removes only the events read and an
  event in the cycle of the write is still counted.
* ``BLOCK_CYCLES``: read V, keep the larger of V and the driver's maximum,
  write V. A longer run that ended after the read stays in the register for
  the next poll. A run not longer than V that ended in between is cleared
  without being read, but V already bounds it, so the maximum is still right.

Releases 1.0 and 1.1 cleared a counter on any write, so events between the
read and the write were lost. A driver tells the two rules apart by ``ID`` at
0x0000, which reads 0x4754_5202 for this rule and 0x4754_5201 for the earlier
one. A write of 0 leaves a counter as it is under this rule, so a driver must
not clear with it. A write of 0xFFFF_FFFF clears all three counters under
either rule.

Only one driver should write back a given counter, since two write-backs of
one read subtract it twice. If ``hresetn`` or ``core_rst_n`` falls between a
read and its write-back, the driver drops that write-back, reads the counter
again and writes back the new value. The error is then bounded by the value
of the dropped write-back. A core reset also restarts the counters from 0,
while the driver keeps its totals.

Test
----

In the ``shift`` mode ``scan_mode`` and ``scan_en`` are 1, ``core_clk`` runs
at 10 ns and the test clock muxes feed every lane tree and the ``hclk`` tree
from it. ``scan_mode`` also holds every reset released, ``hresetn`` included,
so the reset pins do nothing in shift.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - length
     - output
   * - 4k, 4k+1, 4k+2 (in ``u_lane<k>``)
     - ``core_clk``
     - 1,707 each
     - inverted
   * - 4k+3 (in ``u_lane<k>``)
     - ``lane_clk<k>``
     - 571
     - inverted
   * - 16
     - ``core_clk``
     - 3,684
     - as shifted in
   * - 17
     - ``core_clk``
     - 3,683
     - inverted
   * - 18
     - ``hclk``
     - 89
     - inverted

``scan_in[n]`` and ``scan_out[n]`` are on the east edge. The lengths and
senses are those of the chain report of each level's place stage
(``build/LEVEL/place/reports/scan_chains.rpt``). In the release build ``make scan-sim-LEVEL``
shifted through every chain of the final netlists of both levels with the
same lengths and no wrong output.

PHY-side pin order
------------------

The PHY of lane k is expected beside the south edge under ``u_lane<k>``. Its
19 pins sit in the middle of that partition's width, at a pitch of 0.96 um,
with the clock between the I and the Q byte so that no data pin is more than
nine pitches from it. The table below is written from the final DEF of both
levels by ``scripts/handoff/pin_order.py`` (``make integration-pins``), and
``make check-handoff`` fails when it no longer matches the DEF.

.. include:: integration_pins.rst

The other pins:

* ``ahb_*``, ``hclk`` and ``hresetn`` on the west edge.
* ``nav_*``, ``core_clk`` and ``core_rst_n`` within 70 um of the middle of the
  north edge, each ``nav_`` pin near its register.
* ``scan_*`` on the east edge.

Power
-----

The supply pins of the macro are its M9 straps, 4.0 um wide and repeating
every 14.4 um for each of ``VDD`` and ``VSS``, north to south over the whole
block. Under them an M8 mesh (2.0 um straps every 7.2 um for each net) joins
the top's own rails, its memories' M5 straps and the partitions' M5 pins
(0.12 um straps, a pair every 1.8 um). The chip must connect to every M9
strap.

We expect the chip's bumps at one site for each supply every 50 um in both
directions, ``VDD`` at (25 + 50i, 25 + 50j) um and ``VSS`` half a pitch
further east, each taken on its nearest M9 strap (``scripts/ir_sources.py``,
``signoff/grafton_trk.sources.toml``). The 3% static drop is shared as 2.25%
for the top and 0.75% inside a partition. The drops are estimates, because
the memories carry the specification's estimated powers:

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - share
   * - top (bump sites to the partition pins)
     - 1.860%
     - 1.532%
     - 2.25%
   * - partition (M8 crossings to its cells)
     - 0.661%
     - 0.577%
     - 0.75%
   * - sum
     - 2.52%
     - 2.11%
     - 3%

Sign-off's power at SS is 170.2 mW for the whole block, 33.3 mW of it in each
partition, about three quarters of it the memories' estimated power.

The 128-channel configuration
-----------------------------

The derivative is the same RTL at four engines a partition, 32 channels a
lane and 128 in all, numbered 0 to 127 without gaps. It is built with
``make ENGINES=4`` in ``build/engines4`` as two levels of its own:

.. list-table::
   :header-rows: 1

   * - level
     - module (cell in every view)
     - outline (um)
     - instances
   * - ``trk_lane_32``
     - ``trk_lane``
     - 142.506 x 93.690
     - ``u_lane0`` to ``u_lane3``, all in R0
   * - ``grafton_trk_128``
     - ``grafton_trk``
     - 626.184 x 196.020
     - the hard macro

The files are named after the level and the cells inside them after the
module, so a view of the derivative holds cells of the same names as the
released one. The two configurations must therefore never be read into one
library. The ports, clocks, modes and port budgets are those of the released
block above, and so are the supply grid, the bump pattern and the rules of
the handed-off constraints.

The figures of this section come from the same release 1.3 build
(runs/signoff-10.rst), in which both derivative levels ended SIGNOFF PASS,
every own check of the configuration passed and every hand-off view was read
back. The top's model reads within 2.6 ps (link) and 18.2 ps (AHB) of the
netlist at SS, on the pessimistic side.

``make ENGINES=4 handoff-configuration`` gathers the views under
``build/engines4/handoff`` and reads them back, and ``make handoff`` does the
same for both configurations side by side:

.. list-table::
   :header-rows: 1

   * - view
     - files under build/engines4/handoff
   * - layout
     - ``gds/grafton_trk_128.gds``, ``gds/trk_lane_32.gds``
   * - abstracts
     - ``lef/grafton_trk_128.lef``, ``lef/trk_lane_32.lef``
   * - timing models
     - ``lib/grafton_trk_128_{SS,TT,FF}.lib``, ``lib/trk_lane_32_{SS,TT,FF}.lib``
   * - netlists
     - ``netlist/grafton_trk_128.v``, ``netlist/trk_lane_32.v``, ``netlist/grafton_trk_128.flat.v``
   * - parasitics
     - ``spef/LEVEL_{SS,TT,FF}.spef``
   * - constraints
     - ``sdc/LEVEL.MODE.CORNER.sdc``, modes ``func`` and ``shift``

The port budgets count from the mean clock arrival as in the released block,
so the handed-off port delays carry these arrivals (functional mode):

.. list-table:: Clock arrival added to the port budgets (ps, late / early)
   :header-rows: 1

   * - level
     - clock
     - SS
     - TT
     - FF
   * - ``grafton_trk_128``
     - ``core_clk``
     - 445.6 / 391.4
     - 329.8 / 290.8
     - 263.9 / 233.6
   * - ``grafton_trk_128``
     - ``hclk``
     - 125.9 / 108.1
     - 93.2 / 80.4
     - 74.7 / 65.0
   * - ``trk_lane_32``
     - ``core_clk``
     - 240.5 / 207.6
     - 178.3 / 154.1
     - 142.4 / 123.9
   * - ``trk_lane_32``
     - ``lane_clk``
     - 165.5 / 141.6
     - 122.3 / 105.1
     - 97.9 / 84.9

Clocks as built (flat timing at SS):

.. list-table::
   :header-rows: 1

   * - clock
     - insertion and skew
     - limit
   * - ``core_clk``
     - 431.7 to 464.8 ps from the pin to every register of the top and the partitions, 33.1 ps of skew
     - 595 and 100 ps
   * - ``lane_clk<k>``
     - 240.7 to 241.9 ps from the top's pin, 174.5 to 175.4 ps from the partition's pin, 6.7 ps of skew
     - 350 and 80 ps

The scan chains keep their numbers and domains. Their lengths and the sense
of their outputs change:

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - length
     - output
   * - 4k, 4k+1, 4k+2 (in ``u_lane<k>``)
     - ``core_clk``
     - 2,218 each
     - as shifted in
   * - 4k+3 (in ``u_lane<k>``)
     - ``lane_clk<k>``
     - 571
     - inverted
   * - 16
     - ``core_clk``
     - 3,732
     - as shifted in
   * - 17
     - ``core_clk``
     - 3,731
     - inverted
   * - 18
     - ``hclk``
     - 89
     - inverted

The chain report of each level's place stage gives the lengths and senses of
the build at hand, and ``make ENGINES=4 scan-sim-LEVEL`` checks them on the
final netlists.

The PHY-side pins keep their order and pitch. They stand in the middle of
each wider partition, so their x differs from the released block's:

.. include:: integration_pins_128.rst

Power is fed as in the released block, with one change: the partitions draw
42.0 mW each against 33.3 mW, and through the released grid the top's VSS
drop read 2.30% against its 2.25% share. The derivative's M9 straps of each
net therefore stand 10.4 um apart instead of 14.4 (``flow/grafton_trk``,
``setup.tcl``), with the same 4.0 um width and the same M8 straps, so the
partitions' feed points are unchanged. The bump rule gives the wider die a
thirteenth column of ``VDD`` sites, so the top has 52 ``VDD`` and 48 ``VSS``
feed points, each moved onto the nearest M9 strap of its net. In a partition
the top's M8 straps cross the taller M5 pins at 13 heights for ``VDD`` and 12
for ``VSS`` (1,014 and 936 points). Sign-off gave these drops, at the
workload's power:

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - share
   * - top (bump sites to the partition pins)
     - 1.847%
     - 2.127%
     - 2.25%
   * - partition (M8 crossings to its cells)
     - 0.637%
     - 0.584%
     - 0.75%
   * - sum
     - 2.48%
     - 2.71%
     - 3%
