Sign-off 9: commit 41cb101 from a clean checkout
================================================

One clean clone of commit 41cb101, with its build folder under /var/cache,
ran ``make signoff`` from 17:17 on 15 cores: seven for each sign-off run and
four threads for the layout tools in each configuration. Both partitions
passed. The 96-channel top failed on routing, and the run was stopped at
20:00, during the 128-channel top's sign-off and the 96-channel own checks,
once the cause was found, so that the floorplan could be mended. ``make
handoff`` was not run.

The layouts of all four levels took 5 minutes. The partitions' sign-off ran
from 17:22 to 18:29 (96 channels) and 18:39 (128 channels), beside a
development run of continuous integration on the same machine.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``trk_lane``
     - SIGNOFF PASS, 28 checks
     - setup +23.8 ps, hold +10.2 ps (both modes); 29,386 placed cells; IR 0.661%; mutants 93.3%, control 95.0%; lines 99.8%, branches 98.3%
   * - ``trk_lane_32``
     - SIGNOFF PASS, 28 checks
     - setup +46.2 ps, hold +10.8 ps (both modes); 37,844 placed cells; IR 0.637%; mutants 90.0%, control 95.0%; lines 99.8%, branches 98.7%
   * - ``grafton_trk``
     - SIGNOFF FAIL, 28 checks pass, routing fails
     - setup +13.9 ps, hold +14.3 ps; 39,385 placed cells; IR 1.825%; mutants 96.7%; lines 98.8%, branches 97.6%
   * - ``grafton_trk_128``
     - not judged: the run was stopped
     -

From the report of ``grafton_trk``::

    FAIL  routing      5 of 8 items passed, 2925 s
            fail rules/Lef58SpacingEndOfLine/M4: 1 ... VSS and _08829_ at 294.845 139.596 um
            fail rules/Metal_Spacing/M4: 2 ... _08829_ and inst:u_host.u_queue.u_memory.u_macro at 294.818 139.596 um
            fail rules/Short/M5: 23 ... _08098_ and inst:u_lane0 at 77.196 76.859 um ... and 20 more
    SIGNOFF FAIL grafton_trk (not signed off): 28 passed; failed: routing

The router's own report at the route stage held the same 27 markers; the
development build of the same commit made byte-identical DEF files and had
not been checked for them.

Cause
-----

* The M5 shorts lie at the partitions' north edge (y = 76.95 um), where the
  top's wires reach the partitions' M5 pins. The release 1.3 partition is
  75.87 um tall (76.14 in release 1.2), so with the partitions on the core's
  south edge at 1.08 um their north edge stood 42 nm above an M4 track (the
  tracks have a 12 nm offset and a 48 nm pitch). In the release 1.2 top it
  stood 24 nm above one and in the 128-channel top 6 nm, both clean.
* The M4 faults are the link queue memory's ``rdata_out[0]``. The nearest M5
  track outside its pin edge was 40 nm away, so the router took a track 8 nm
  inside the edge, whose via's M4 broke end-of-line spacing to the memory's
  VSS pin.

Mend (commit 241801a)
---------------------

The top's floorplan starts the core whole rows higher until the partitions'
north edge is at most 30 nm above an M4 track, and moves the queue memory east
by whole sites until an M5 track lies at most 24 nm outside its pin edge. The
96-channel core rises one row (die 609.768 x 178.470 um), and both queues
move. The partitions do not change: their DEF, stream and timing views are
byte-identical to this run's. Global and detailed routing of both tops then
end with no violation (flow reports), and a clean clone of 241801a passed
sign-off at every level (``signoff-10.rst``).
