Top placement
=============

The first placement of the top missed core_clk by 132 ps, with 46 failing
endpoints and a TNS of -1,757 ps. The paths fell into three kinds:

* Wire: the deskew handshake from ``u_lane3/dsk_ready`` to
  ``u_lane0/dsk_take``, about 430 um across the top. The partition gives
  ``dsk_ready`` at 146 ps and takes ``dsk_take`` straight into a register, but
  the top spent 700 ps on the way, on BUFx2 repeaters that the electrical
  repair had put in (70 to 85 ps each).
* Placement: ``u_status_far`` of partition 3 to ``u_host.u_registers`` at the
  west end, 500 ps of logic and 300 ps of wire.
* Logic depth: the loop engine's multiplier product into the record and
  integrator registers, through a 142 ps clock-to-output under a heavy load
  and an adder chain.

None of these had seen timing repair, since the place stage stopped at the
electrical repair. With ``repair_timing -setup`` after it (at both levels),
the repeaters became SLVT BUFx3 to BUFx6 and the loads were split::

    u_lane3/dsk_ready (trk_lane)    150.62
    ...
    u_lane0/dsk_take (trk_lane)     602.53
      102.82   slack (MET)

.. list-table::
   :header-rows: 1

   * - place stage
     - core_clk WNS (ps)
     - TNS (ps)
     - failing
   * - electrical repair only
     - -131.9
     - -1,757
     - 46
   * - with timing repair
     - +19.0
     - 0
     - 0

The deskew crossing still takes 452 ps of the top against the 363 ps that the
specification's boundary budget gives it. It meets because the partition uses
150 ps of its 250 ps before ``dsk_ready`` and none of its 300 ps after
``dsk_pop``. The abstract's clock latency also costs this path 22 ps, the gap
between its early (214 ps) and late (236 ps) inner latency.

The flat timing of these paths across both levels was not checked.
