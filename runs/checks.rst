Placement checks
================

The place stage of each level ends with the checks that continuous
integration holds it to, and ``make modes-LEVEL`` repeats the constraint checks
in shift. Each check was seen to fail once on a damaged layout, made in a
separate session from the placed partition:

.. list-table::
   :header-rows: 1

   * - damage
     - finding
   * - a constraint on a register that the RTL does not have
     - ``func constraint matches nothing: get_cells u_fifo.no_such_register*``
   * - a context memory turned to R90 and moved off its place
     - ``is R90, not R0 or MY``, ``is not fixed``, ``leaves the core``
   * - the VDD pin of one scan flip-flop disconnected
     - ``supply pin .../VDD is unconnected``, ``supply VDD is not joined up``
   * - lane_rst_n without an input delay (first constraints)
     - two unconstrained endpoints at the reset synchronizers
   * - the RTL's test clock mux (``clock-mux.rst``)
     - 571 register clock pins with more than one clock

In each case the stage ended with an error and make stopped. The overlap of
two macros was not provoked.
