Gray pointer buses
==================

Each lane FIFO moves its 6-bit Gray write pointer from ``lane_clk`` to
``core_clk`` and its Gray read pointer back, each into the first stage of a
two-stage synchronizer. That makes eight buses for the four partitions. The
specification bounds every bus by a ``set_max_delay`` of 850 ps without clock
latency and allows at most 120 ps between its bits.

We time the buses flat, with the routed netlists of both levels and each
level's own extracted parasitics in one timer session a corner. Each bit is
timed from its pointer register to its synchronizer stage. The path starts at
the launching clock pin, so the worst arrival is the clock-to-output and wire
delay that the bound counts, and the spread is the worst bit less the best.
A bit that is not bounded by the max delay, or that reaches the synchronizer
of another bit, counts as a miss, and so does a bus with a missing bit.

``make gray-buses`` runs SS and FF side by side, writes one table a corner
and joins them into ``FLAT_DIR/reports/gray.csv``. It fails if any bus misses
either limit.

Results
-------

The table was read by ``make signoff`` (its ``flat-all`` step) on the release
build, a clean checkout of commit adf999b (``signoff-4.rst``). On the layout of
288205c the read pointers' spread was 8.4 ps at SS and 3.6 ps at FF, and the
rest was the same. All four
partitions are the same routed block with the same parasitics, so the four
lanes give the same figures.

.. list-table::
   :header-rows: 1

   * - bus
     - SS worst (ps)
     - SS spread (ps)
     - FF worst (ps)
     - FF spread (ps)
     - verdict
   * - ``u_lane0`` write pointer
     - 136.5
     - 5.9
     - 63.6
     - 2.7
     - pass
   * - ``u_lane0`` read pointer
     - 127.8
     - 8.7
     - 59.0
     - 3.8
     - pass
   * - ``u_lane1`` write pointer
     - 136.5
     - 5.9
     - 63.6
     - 2.7
     - pass
   * - ``u_lane1`` read pointer
     - 127.8
     - 8.7
     - 59.0
     - 3.8
     - pass
   * - ``u_lane2`` write pointer
     - 136.5
     - 5.9
     - 63.6
     - 2.7
     - pass
   * - ``u_lane2`` read pointer
     - 127.8
     - 8.7
     - 59.0
     - 3.8
     - pass
   * - ``u_lane3`` write pointer
     - 136.5
     - 5.9
     - 63.6
     - 2.7
     - pass
   * - ``u_lane3`` read pointer
     - 127.8
     - 8.7
     - 59.0
     - 3.8
     - pass

Each bus has 6 bits, and the limits are 850 ps for the worst bit and 120 ps
for the spread at both corners. The worst bus keeps more than 700 ps of the
bound and more than 100 ps of the spread.

Check on a bad input
--------------------

``make flat-damaged`` reads a damaged copy of the partition's parasitics for
``u_lane2`` alone (``tests/cases/flat/damaged_nets.txt``). For the buses it
scales the resistance and capacitance of two nets: the D net of bit 3 of the
write pointer's synchronizer by 200, which breaks both limits, and the D net
of bit 1 of the read pointer's synchronizer by 300, which breaks
the spread alone. The case passes only if the check fails with a miss on both
buses of ``u_lane2``.

``make flat-damaged`` on this layout::

    gray: SS      u_lane2 write     6     4488.2      130.6     4357.6  MISS
    gray:   worst bit 4488.2 ps over 850 ps
    gray:   spread 4357.6 ps over 120 ps
    gray: SS      u_lane2 read      6      317.7      119.4      198.4  MISS
    gray:   spread 198.4 ps over 120 ps
    gray: failed as it should

The other six buses read as in the table above, and the table of the bad run
(``FLAT_DIR/bad/gray/gray.csv``) carries both misses. With the read pointer
bit scaled by 60 and then 180 the bus stayed inside the spread limit (29.6
and 99.4 ps), and the case failed with "the check failed without the expected
miss" until the factor was raised to 300.

Not checked
-----------

* The typical corner, and the shift mode, in which every register runs on
  ``core_clk`` and the bounds do not apply.
* The second synchronizer stage, whose input is a register of the same
  clock and is covered by ordinary setup and hold.
