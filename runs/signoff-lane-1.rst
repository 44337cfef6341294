First whole sign-off of the partition
=====================================

We ran ``signoff run signoff/trk_lane.toml`` whole on the first routed
partition (commit 7eb7d0a's layout, built before the deskew phase fix and
before the scan chains had their own script), to see the classes of misses
early. It took 12.5 minutes on 4 cores.

========================  ==============================================
check                     result
========================  ==============================================
placement, grid, macros   pass
routing, drc, lvs         pass (0 router violations, 0 DRC violations)
clocks, electrical, sdc   pass (core_clk insertion 221 ps, skew 18 ps)
constrained, exceptions   pass
slack                     fail: hold in shift at FF, -3.0 ps
equiv, rtl                fail: scan not declared as inserted
crossings                 fail: one unlisted crossing
bench and all that runs   error: the testbench did not build
it (coverage, mutants,
gatesim, power, ir)
goals, record             error: no bench figure; no runs/signoff.csv row
========================  ==============================================

Setup slack was +32.5 ps at SS and hold +7.8 ps at FF in the functional
mode. The hold miss is in shift at the fast corner, 25 endpoints over
3 ps in all, from ``lane_data[0]`` to the FIFO's storage flops. The flow
repairs hold in the functional mode only, where those inputs have the lane
clock; in shift the storage flops take core_clk through the test clock mux
and the inputs arrive with a zero minimum delay.

Causes and fixes that followed:

* The testbench did not build because the partition's configuration named
  only its own memory model, while its testbench is the top's. The top's
  three memory models are now listed there too.
* Equivalence compared the scan flops' next states with scan_en free. The
  scan ports and flops are now declared under ``[[inserted]]`` with scan_en
  and scan_mode held at 0.
* The FIFO's out-of-reset flag (``u_fifo.write_up_q``) crosses to core_clk
  through its own synchronizer and had no entry; it is listed now.
* Utilization was 57.98% against 54%; the core is now sized for the routed
  cells (53.9% on the next build).

Not yet mended: the shift-mode hold miss.
