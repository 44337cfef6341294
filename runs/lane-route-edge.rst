Partition routing at the edges
==============================

The first detailed route of the partition stopped at once on its memories::

    [ERROR DRT-0073] No access point for ...u_memory.u_macro/rdata_out[0]
    (fakeregfile_64x64). 832 pins have none ... 832 pins of blocks lie on no
    track of their layer

The floorplan had put each memory on the row and site grid, which leaves its
M4 pins between the M4 tracks. The floorplan now places the memories with
``place_macro``, which moves each onto the tracks of its pins, and then only
checks that they lie on the manufacturing grid.

The next route ended with 61 violations, all at the north edge (y = 82.6 um):
shorts and end-of-line spacing between the M5 pins of the top ports and the
M5 supply straps, which ran out to the die's edge. The straps now stop at the
core's edge, 1 um inside the die, and the pins keep four tracks apart.

.. list-table::
   :header-rows: 1

   * - route
     - violations
     - where
   * - straps to the die edge, pins two tracks apart
     - 61 (18 shorts, 16 spacing, 23 end of line, 4 area)
     - north edge
   * - straps to the core edge, pins four tracks apart
     - 0
     - 

The kit's DRC deck, which sign-off runs on the stream, was not run.
