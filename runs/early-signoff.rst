Early sign-off of the constraints
=================================

We ran ``signoff run signoff/LEVEL.toml --early`` on the placed DEF of each
level, which holds the constraints of both modes to the limits with ideal
clocks.

The first run failed ``exceptions`` on 2 of 16 exceptions at the partition and
10 of 22 at the top. Sign-off wants the reason right above each exception.
A comment above a group of exceptions counted for the first of them only, and
the case analysis of the shift mode had none. Each exception now has its
own comment, and the exceptions pass at both levels.

.. list-table::
   :header-rows: 1

   * - level
     - lock
     - placement (taps)
     - constrained
     - exceptions
     - sdc
   * - ``trk_lane``, first run
     - pass
     - pass
     - pass
     - 14 of 16 with a reason
     - fail
   * - ``trk_lane``
     - pass
     - pass
     - pass (19 of 19)
     - pass
     - fail
   * - ``grafton_trk``, first run
     - pass
     - pass
     - pass
     - 12 of 22 with a reason
     - fail
   * - ``grafton_trk``
     - pass
     - pass
     - pass (19 of 19)
     - pass
     - fail

``sdc`` still fails on the configuration, not on the constraints. No
``[[timing.port]]`` entry names the partition's ports, the scan ports of the
top, or the drivers and loads of any port, and no ``[[timing.clock]]`` entry
covers the copies of the test clock on ``lane_clk0`` to ``lane_clk3`` in shift
at the top. The budgets that such entries have to hold are those of the
constraints:

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input (ns)
     - output (ns)
   * - partition ports to and from the top's registers, scan ports
     - func
     - [0, 0.565]
     - [0, 0.565]
   * - ``dsk_pop``, ``dsk_take``, ``dsk_join`` / ``dsk_ready``, ``dsk_epoch``, ``dsk_level``, ``dsk_up``
     - func
     - [0, 0.613]
     - [0, 0.663]
   * - ``lane_data``, ``lane_epoch`` (both levels)
     - func
     - [0, 5.5]
     - 
   * - top scan ports
     - func
     - [0, 0.1]
     - [0, 0.1]
   * - every data port
     - shift
     - [0, 2.0]
     - [0, 2.0]
   * - ``lane_clk`` (partition) and ``hclk`` (top) as data
     - shift
     - [0, 0]
     - 

Every input is driven by BUFx4_ASAP7_75t_R and every output loaded with 10 fF.
