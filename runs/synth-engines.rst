First synthesis of the partition: choice of ENGINES
===================================================

The partition was synthesized whole with the real channel engine, on the ASAP7
slow libraries at 941 ps, with the engine count at 4 (the plan) and at 3. The
figures are the synthesis tool's own counts of the mapped netlist, before
placement, scan and repair.

=======  ======  =========  =================  ==============================
ENGINES  cells   registers  cell area (um2)    slack at 941 ps (synthesis)
=======  ======  =========  =================  ==============================
4        32,972  7,220      5,909              +3.5 ps
3        25,965  5,688      4,616              +4.0 ps
=======  ======  =========  =================  ==============================

At 4 engines the split was: engines 16,204, context ports 8,958, dump registers
4,749, lane FIFO 2,241, control 1,055, the rest 860. The estimate of 24,000
cells per partition did not count the double context buffer of each engine
(the prefetched channel and the one being written back, 512 bits each besides
the engine's own working set) and the held dump of each engine (288 bits),
which are needed for the 68-cycle slot.

The rule is to set ``ENGINES`` to the value nearest 24,000 cells per partition,
so ``ENGINES`` is 3. The bank then tracks 96 channels, 24 per antenna, with 21
macros, and the block schedule stays at 544 of 831 cycles. Area savings in the
context buffers (clock gating per word instead of an enable multiplexer per bit)
would take both counts down by roughly 10% without changing the choice.
