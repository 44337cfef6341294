Design review
=============

The plan was reviewed against the requirements alone before design work began,
in three passes: ordinary operation, limits with errors and mode changes, and the
budgets. A second reading of the plan added cases C1 to C5, and the review of
the plan's 128-channel derivative added D1 to D5, and that of functional ECO 1
(release 1.2) E1 to E5. Each row gives the
failing case as found, its severity, what the design does about it and the test
or run that covers it. The status column gives the result of that test on the
design at the commit that last changed this table.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Packing four samples before one buffer write makes the first sample of a word wait three more pops (56 ns against 30.09 ns).
     - high
     - Each popped sample is written at once into its 16-bit field through the write mask; a block is ready at its 64th sample.
     - latency testbench (``make test-latency``), every sample position at random lane phases
     - passes: worst 17.86 ns against 30.09 ns
   * - R2
     - Capture register, separate FIFO write and two top register stages on the deskew path give about 34 ns.
     - high
     - Capture straight into the FIFO; status register, four-input AND across the top and pop register in one cycle; five core edges after the synchronizer phase (18.8 ns worst case).
     - latency testbench (``make test-latency``); flat timing of the ``dsk_`` paths at SS
     - passes: 17.86 ns at 3 and 4 engines; flat deskew status to pop +44.0 ps at SS at 3 engines and +141.3 ps at 4 (runs/signoff-6.rst)
   * - R3
     - A 32-chip window replaced whole correlates up to 80 samples against wrong chips at every window edge.
     - high
     - Ring of two 16-chip halves per code, chip number modulo 32, the vacated half refilled with 15 chips to spare; chip numbers wrap at 1023 and 4092.
     - engine unit testbench against the model (window crossings and code wrap, both systems, several spacings); bench case ``mixed``
     - passes: 246 engine slots and the mixed case bit for bit
   * - R4
     - Without the CS25 wipe the pilot prompt flips on 12 of 25 dumps and the fallback selects the corrupted pilot.
     - high
     - CS25 constant in the loop engine, 5-bit secondary index per channel, pilot sign corrected before the arctangent, data discriminator alone until the index is set.
     - loop unit testbench against the model over more than 25 dumps; ``make test-galileo-lock`` (outside continuous integration): four Galileo channels closed through the model's engine and loop engine over 61 dumps of 4 ms, replayed on the loop unit (runs/galileo-lock.rst)
     - passes: unit testbench over 26 CS25 chips; the Galileo run matches the model on all 245 records and holds every channel in lock over a 49-dump window (79 wiped dumps), phase error within 8.0 degrees, code error within 0.021 chip, no fallback. Without the wipe the RTL fails 214 records and 91 of 196 leave lock, and the model's own loops lose lock on 188 of 196 dumps. The channel engine's RTL and the top's paths are not in this run
   * - R5
     - One gamma and kappa pair with the pilot fallback on every channel hands GPS channels to pilot noise.
     - medium
     - Per-channel system bit; GPS uses the data arctangent alone; gamma and kappa apply to Galileo.
     - loop unit testbench; bench case ``mixed`` (GPS and Galileo records checked bit for bit)
     - passes
   * - R6
     - ``ENGINES`` = 5 gives 320 loop-state words against 256 and five context memories that do not fit.
     - medium
     - A channel number is the partition above the local channel. The local width, the stride per partition (32 at 3 and 4 engines, 64 at 5), the command's channel number (8 bits at 5) and the loop-state memories (two at 5) follow ``ENGINES``. Record channel fields stay 8 bits. The layout is built at 3.
     - ``make lint`` at ``ENGINES`` = 3, 4 and 5; synthesis of both levels at 3, 4 and 5, identical netlists at 3; ``make ENGINES=N test-bench-engines`` at 3, 4 and 5 (runs/synth-engines.rst)
     - passes: RTL elaborates and synthesizes at 3, 4 and 5, with identical netlists at 3; ``make ENGINES=N test-bench-engines`` gives 46 of 46 at 3, 4 and 5 (commit 1f081c8). At 5 the code fetch's refill queue of four had dropped requests when five engines end a slot (``burst`` and ``channels`` failed); its depth now follows ``ENGINES``
   * - R7
     - A lane that joins alone after a reset blocks every pop for 1 ms or deadlocks, and every FIFO overflows.
     - high
     - Common pop count since the last epoch; a joining lane is admitted only at the common epoch, where the joined lanes hold for it.
     - bench runs ``lanes`` (rejoin leading and lagging by 5 and 16 words); deskew unit testbench
     - passes (runs lanes, lead 16 and 5)
   * - R8
     - One stopped PHY clock or a missing or spurious epoch flag blocks every pop and loses all 128 channels.
     - high
     - Epoch flags count only where expected; drop at level 24; sticky errors and forced rejoin; discarded dumps of the dropped lane's blocks.
     - bench runs ``lanes`` (stopped lane, missing and spurious epoch flags); deskew unit testbench
     - passes (runs lanes)
   * - R9
     - Engines gated off until the first block never see the synchronous reset, so control outputs are X for up to 1 ms.
     - high
     - Gate enable is block active or reset; per-channel enable flags in registers, cleared by reset.
     - four-state simulation after reset; bench run ``core_reset``; partition unit testbench with its real engines (``trk_lane_gate_tb``): engine state after each core reset while gated, and writes while gated
     - passes: no unknown control output after reset; ``trk_lane_gate_tb`` finds every engine known and idle over 2870 gated cycles after three resets (one with the engines stalled at an epoch), and the writes that land in 68 gated cycles take effect or are refused as specified. With the reset term taken out of the gate enable it fails (engine 0 left running at its epoch), while the four-state check and the partition testbench still pass (runs/galileo-lock.rst)
   * - R10
     - A core reset also resets the AHB side of the bridge, so a waiting read completes OKAY with zero data.
     - medium
     - Only ``hresetn`` resets the AHB bus state, taken as AHB-Lite's reset without a synchronizer: the slave is in reset at every ``hclk`` edge at which it is low, with ``ahb_hreadyout`` high from the first such edge, and takes a transfer at the first edge after it rises. Core-ready bit; ERROR for core-side accesses while the core is not ready, in flight included.
     - bench run ``core_reset`` (a core reset, then three AHB resets, each with an access in flight). The AHB unit testbench and the top testbench drive ``ahb_hready`` from a bus model in which it is high whenever this slave was not selected in the previous address phase, and test transfers at the first and second ``hclk`` edge after ``hresetn`` rises
     - passes at 3 and 4 engines (bench runs ``core_reset`` and ``registers``, ``make test-units``): writes at the first and second edge after ``hresetn`` land, reads return the register, core-side accesses with the core in reset end with ERROR, a write whose address phase meets the fall of ``hresetn`` changes nothing, and ``ahb_hreadyout`` is high from the first edge in reset. The same cases fail on the RTL with the two-stage ``hresetn`` synchronizer (runs/release-1.3.rst). The earlier check fed the slave's ``ahb_hreadyout`` back as ``ahb_hready``, so it could not see these transfers
   * - R11
     - The loop-state memory between the code memories and the partitions needs a die 245 um tall (aspect 2.2).
     - high
     - All five top memories in one row across the strip; loop engine at the loop-state memory's pin edge; queue at the end by the link.
     - floorplan check script; the top's placement run
     - passes: outline 3.46, five memories in one row
   * - R12
     - Context memories turned to R90 lose the M5 crossings of their M4 supply pins.
     - medium
     - Every memory in R0 or MY, each context memory at the side of its engine column.
     - floorplan check script; sign-off macros and grid at the partition
     - passes: floorplan check, and sign-off macros and grid at the partition
   * - R13
     - One source per 50 um bump site puts the partition's memories alone over its 0.75% share.
     - medium
     - Partition IR sources at the top's M8 strap crossings (at most about 11 um apart); the top uses the bump sites.
     - sign-off IR at both levels and the sum of the two drops
     - passes: fed at the strap crossings and the bump sites, partition 0.593% (VDD) and 0.580% (VSS) against 0.75%, top 1.823% and 1.577% against 2.25%, summed 2.42% and 2.16% against 3% (runs/signoff-4.rst)
   * - C1
     - Coinciding code epochs: four dumps at once and four more one slot later exceed an iterative CORDIC, with no dump storage.
     - high
     - One pipelined CORDIC taking a vector a cycle, a dump every 5 cycles; one held dump per engine, one credit per partition; engines stall only when a held dump has not left by the next epoch. Without commands, the engine run of a block in which all 128 channels dump is at most 1377 cycles (972 the longest found, runs/dump-burst.rst), so it can exceed the 831-cycle block; the ring of four blocks absorbs that.
     - bench case ``burst`` (every channel's epoch in one block, every record checked)
     - passes: 96 dumps of one block at 3 engines and 128 at 4, every record bit for bit, engine runs of 551 and 627 cycles (sign-off bench, commit 4e6d62b)
   * - C2
     - After a short lane dropout a discarded Galileo dump leaves the secondary index behind, and a dump with invalid samples is accepted.
     - high
     - Invalid bit in the context, set by any marked block and cleared after the dump; invalid dumps reach the loop engine, which only advances the secondary index and the count.
     - loop unit testbench (invalid dumps); bench run ``dropout`` (lane 0 out between two Galileo dumps of every channel, then all lanes realigned)
     - passes: 24 invalid second dumps from lane 0 that count and advance the index, third dumps of all 96 channels equal across lanes and engines; a loop engine that skips the index step on invalid dumps fails the run
   * - C3
     - An update or refill writes a context word in the cycle the engine reads it, and the register file's read data is undefined.
     - high
     - The read is repeated in the next cycle when the addresses meet; the memory models return X on such a collision.
     - lane unit testbench of the context port; the macro models' X on collision in every bench run
     - passes: the partition's unit testbench meets 2 to 13 collisions a run
   * - C4
     - A start for a running channel is partly overwritten by the old context at write-back.
     - high
     - Start and stop writes land at once and drop the slot's write-back and dump when the channel is in the engine; a per-channel run flag tags dumps, updates and fills, and stale ones are dropped.
     - partition unit testbench; bench run ``restart`` (STARTs for running channels at random points of their slots)
     - passes: 132 restarts at random points of their slots, then every channel of each partition, each first record of the new run from cleared accumulators (commit 1f081c8, 3 engines); a write-back that ignores the restart fails the run
   * - C5
     - The plan does not say what happens when the measurement queue is full.
     - medium
     - The loop engine never waits; a record that does not fit whole is dropped and ``LOST_RECORDS`` counts it.
     - bench run ``link`` (``nav_out_ready`` held low)
     - passes (run link)
   * - D1
     - At 4 engines, when every channel dumps in one block, a partition has 4 dumps a 68-cycle slot but gets one taken every 20 cycles, so its engines stall.
     - high
     - None in the RTL. The stall is planned. In the bench's burst case the engine run grows to about 630 cycles and the last dump leaves by about cycle 710, inside the 831-cycle block. With other epoch samples, engine by engine, the run is at most 1377 cycles without commands, and runs of up to 972 cycles were found (runs/dump-burst.rst), longer than the block; the ring of four blocks absorbs that, and the blocks after it catch up by 287 cycles each.
     - bench case ``burst`` at 4 engines (128 epochs in one block, every record against the model, ``make ENGINES=4 test-dump-burst``); bench run ``workload`` at 4 engines
     - passes: no overrun, lost or discarded dump, 128 of 128 records equal to the model, engine run 627 cycles, last record 723 cycles after the block's last sample left the PHYs; ``workload`` gives ``FIGURE block_cycles 544`` (sign-off bench of grafton_trk_128, commit 4e6d62b)
   * - D2
     - The plan's outline at four engines was computed wrong: a 150 x 86 um partition gives a row of 654 x 186 um (3.5 to 1), and 1.27 times the released rule's area.
     - medium
     - Outline from the released rule at the four-engine synthesis, made taller: partition core 140.3 x 91.2 um (die 142.3 x 93.4 um), top die 625.5 x 195.8 um, 3.19 to 1.
     - own floorplan and target checks on ``trk_lane_32`` and ``grafton_trk_128`` (aspect, utilization, channels)
     - passes: partition 142.3 x 93.4 um at 54.2% routed utilization, top die 625.5 x 195.8 um, 3.20 to 1, channels 10.0 um (runs/signoff-6.rst)
   * - D3
     - The derivative's outline goal was left to its first full pass, although its size was known from synthesis.
     - medium
     - ``die_area_um2`` goals locked at 13,600 um2 and 125,000 um2.
     - sign-off ``goals`` at ``trk_lane_32`` and ``grafton_trk_128``
     - passes: 13,298 um2 (``trk_lane_32``) and 122,449 um2 (``grafton_trk_128``) (runs/signoff-6.rst)
   * - D4
     - The plan called the CORDIC iterative, about 16 cycles a vector, which cannot take a dump every 5 cycles.
     - low
     - Wording only: the specification and the RTL have a pipelined CORDIC that takes a vector each cycle.
     - bench case ``burst`` at 4 engines, with the link always ready
     - passes: 128 records in 650 cycles, one every 5.12 cycles and never closer than 5 (sign-off bench of grafton_trk_128, commit 4e6d62b)
   * - D5
     - The ``cells`` settings were read as a ceiling on placed cells, which the top (about 37,000 placed) would break at 32,000.
     - none
     - No fault: the sign-off command bounds the synthesized count at 1.5 times the setting.
     - sign-off ``size`` at ``trk_lane_32`` and ``grafton_trk_128``
     - passes: 32,457 synthesized cells against at most 72,000 (``trk_lane_32``) and 27,730 against at most 48,000 (``grafton_trk_128``) (runs/signoff-6.rst)
   * - E1
     - A driver written for release 1.1 clears ``LOST_RECORDS`` by writing 0. Under the new rule it reads 10, writes 0, two more records drop and the next read gives 12, so it counts 22 lost records for 12. A write of 0 to ``BLOCK_CYCLES`` keeps the longest run since reset.
     - high
     - ``ID`` reads 0x4754_5202 from release 1.2. The interface (Event counters) and the integration notes (Event counters in the driver) give the new rule and how a driver tells the two apart. The released bench's checks of the old rule change with the patch.
     - ECO bench: a write of 0 that leaves each counter, a write of 0xFFFF_FFFF that clears it, the new ``ID``
     - passes: a write of 0 leaves each counter, a write of 0xFFFF_FFFF clears it, ``ID`` reads 0x4754_5202, and the exact-count checks give 129 = 129 and 217 = 217 lost records (24 against 129 and 79 against 217 on the released RTL) (sign-off bench of both ECO levels, commit 118c616, runs/eco1.rst)
   * - E2
     - ``BLOCK_CYCLES`` reads 610, a 600-cycle run ends before the write-back of 610, the write clears and the 600-cycle run is never reported. About 5% of polls are exposed at 128 channels.
     - medium
     - No new register, since it would add clock sinks and scan flip-flops to the ECO. The interface states the outcome: a run not longer than the value read that ends between the read and its write-back is bounded by that value and is not reported again.
     - ECO bench: such a run between a read and its write-back, and a longer one that must be kept
     - passes: a stale write-back keeps the longer stalled run, shorter runs do not replace it, and 544-cycle runs between the read and the write-back are not reported again (run ``restart``, sign-off bench of both ECO levels, commit 118c616)
   * - E3
     - The frozen check keeps the clock tree but counts every added flip-flop, so the spare flip-flops fail it. A released ECO stage that repairs and legalizes the whole top can shift a released cell by one site and fail the placement check.
     - medium
     - The spare flip-flops, and any gate that the patch leaves driving nothing (none in this build), are listed under the frozen table's exceptions with the reason (signoff/LEVEL.frozen.toml, written from the patch stage's records). From the patch to the end of the released ECO stage every released cell, and every net that joins released cells alone, is locked or held by dont_touch; the patch stage fails if a released cell moved or changed size.
     - sign-off ``frozen`` at ``grafton_trk_eco1`` and ``grafton_trk_128_eco1``
     - passes: ``frozen`` 7 of 7 at both levels, 0 cells moved, resized or removed, the 29 spare flip-flops as listed exceptions (runs/signoff-8.rst)
   * - E4
     - A write-back in flight at an ``hresetn`` may or may not land, and software cannot tell. A core reset between a read and its write-back leaves a fresh count that the late write-back reduces by up to the value written.
     - medium
     - The interface's resets table states both outcomes, with the error bounded by the value written, and that software reads again after either reset before it writes back.
     - ECO bench: an ``hresetn`` and a core reset each between a read and its write-back, in mid-traffic
     - passes, with one limit: the write-back cut by ``hresetn`` landed in every run. After the core reset the bench checks the fresh count against the records it missed and the exact count that the stale write-back leaves (93 dropped against 88 read at 3 engines, 119 against 116 at 4, seed 5 in Verilator) (run ``core_reset``, sign-off bench of both ECO levels, commit 118c616, runs/eco1.rst)
   * - E5
     - The size was understated: spares at 1% are about 370 cells alone, and each counter's subtractor, floor and incrementer take 150 to 250 cells.
     - low
     - Restated as about 350 to 550 logic cells and about 370 spares, 2% to 2.5% of either top. The host region's free sites are checked against the new cells at the first ECO placement, and the ECO levels' goals hold the frozen check's cells added and removed to that estimate.
     - the ECO record: cells added and removed from the frozen check's figures, the host region's free sites from the patch stage
     - misses: 977 and 974 cells added against 900 (signoff/pending), of which the patch logic is 433 cells and the spares 377; the host region held 9,675 and 12,426 um2 of free sites for 45.4 um2 of patch logic (runs/eco1.rst, runs/signoff-8.rst)
