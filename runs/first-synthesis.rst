First synthesis in the flow
===========================

The flow's synthesis (every register kept, all three threshold flavours at
the slow corner, the lane FIFO's border kept for its fence) counted these
cells at the first run of each level. They lie within 0.5% of the partition
counts behind the choice of ``ENGINES`` (``synth-engines.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - engines
     - cells
     - registers
     - cell area (um2)
     - estimate
   * - ``trk_lane``
     - 4
     - 33,076
     - 7,220
     - 5,914
     - 24,000
   * - ``trk_lane``
     - 3
     - 26,026
     - 5,688
     - 4,617
     - 24,000
   * - ``grafton_trk``
     - 3
     - 27,282
     - 7,399
     - 34,207 (with partitions and memories)
     - 16,000

At four engines the partition came out 38% over the estimate, and its core at
54% utilization grew to 148.9 x 80.4 um against the planned 126 x 68 um, which
would have widened the die by about 90 um. At three engines the count is 8%
over the estimate and the measured core is 131.7 x 71.0 um, close to the plan.
The top's count holds the partitions and memories as nine instances. Its own
logic is 70% over the estimate, mostly registers of the loop engine's pipeline
(7,399 in all).

Synthesis met 941 ps by its layout estimate at both levels (FLOW-040 with
3 ps and 2 ps to spare). SLVT cells stayed under 10% of the cells at every
later stage, against the limit of 28%.

The equivalence of the netlists with the RTL was not checked.
