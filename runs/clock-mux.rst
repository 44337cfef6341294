Test clock mux and scan chains
==============================

The first placement of the partition missed core_clk by 165 ps, at paths that
started in the lane synchronizers and ended at scan inputs of core registers::

    Startpoint: u_fifo.u_read_sync.stage2_q[4]$_DFF_P_ (clocked by lane_clk)
    Endpoint: u_fifo.read_gray_q[4]$_DFF_P_ (clocked by core_clk)
      -164.75   slack (VIOLATED)

The chains were wrong, not the logic. The scan planner asks the timer for the
registers of each clock, and the timer's register query follows a clock
through the test clock mux whatever the case analysis on scan_mode says. Every
lane register therefore came back under both clocks and was linked twice, once
into a core chain and once into the lane chain, and the second link broke the
first chain. The core chains now leave out the lane registers, which gave
+16 ps at four engines.

The test clock mux has a second problem of its own. The RTL writes it as a
plain choice, and synthesis builds it as a hazard-free gate, as it does for
any clock, with the consensus term of both clocks::

    OA222x2 (.A1(!scan_mode), .A2(core_clk), .B1(scan_mode), .B2(lane_clk),
             .C1(core_clk), .C2(lane_clk))

With scan_mode held at 0 the gate passes only lane_clk, but the timer cannot
cut core_clk through the consensus term, so in the timing itself both clocks
reach all 571 lane registers. With the RTL as it stands, the placed partition
reports those 571 registers as doubly clocked and core_clk misses by 5,649 ps
at them. The place stage fails on it, as it should.

Every other run recorded here built the mux from two library cells, an
inverter on scan_mode and an AO22, the same way the clock gate wrapper
instantiates its library cell. Case analysis then cuts the unused clock at the
AO22, and both modes see one clock at each register. The hclk mux in the top
behaves the same.

.. list-table::
   :header-rows: 1

   * - mux
     - doubly clocked registers
     - core_clk WNS after placement (ps)
   * - written choice (RTL)
     - 571
     - -5,649
   * - inverter and AO22
     - 0
     - +40.8

The wrapper in the RTL still has to change, with a behavioural model of the
two cells for the simulations, before the repository's own runs match these.
