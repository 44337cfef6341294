Dump burst at five engines
==========================

The interface gave the engine run of a block in which every channel dumps, at
five engines and without commands, as at most about 830 cycles, with the
epochs of slot 0 on their slot's last sample and those of slot 7 on their
first as the worst case. Burst cases with other epoch samples ran longer, so
the row now gives a bound of 916 cycles and the runs below.

Runs
----

``tests/cases/make_cases.py --burst-epochs`` writes the burst case with the
first epoch of every channel of a slot on a chosen sample of block 30: eight
samples, one a slot, or four groups of eight, one a partition. Without the
option the cases are unchanged (``make engine-vectors`` and ``make ENGINES=4
engine-vectors`` compare them with the committed ones and pass). Each case was
run at five engines by ``make ENGINES=5 test-dump-burst BURST_CASES=DIR``
(seed 4), and by the same simulator command with ``+seed=1`` to ``+seed=16``,
which move the loop engine's 5-cycle frame against the block. The tree was
commit 26289b1 with the generator option added.

.. list-table::
   :header-rows: 1

   * - first epoch of each slot, slots 0 to 7
     - engine run, seed 4 (cycles)
     - engine run, seeds 1 to 16 (cycles)
   * - random, the generator's own burst case
     - 757
     - not run
   * - 63, 0, 0, 0, 0, 0, 0, 0 in every partition
     - 828
     - 825 to 829
   * - 63, 0, 63, 0, 63, 0, 63, 0 in every partition
     - 858
     - 855 to 859
   * - partition 3 as above, partitions 0 to 2 on 63, 5, 63, 5, 63, 5, 63, 5
     - 888
     - 885 to 889

Every run compared all 160 records with the model and read ``LOST_RECORDS``,
``DISCARDED_DUMPS`` and ``LANE_ERROR`` as zero. Where the run is longer than
the block, the bench then stops on its own check, which the committed burst
case meets:

.. code-block:: text

   [burst] burst block 30: 160 dumps, engine run 858 cycles, last record 962 cycles after the block's last sample left the PHYs
   BENCH FAIL 96477.300 ns [burst]: burst block ran 858 cycles, longer than the block

Bound
-----

An epoch fills the dump register of every engine of the slot, five in a
partition. The partition sends one dump at a time to its buffer in the loop
engine and the next one only after that buffer's credit has come back. The
loop engine takes a buffered dump at the end of each 5-cycle frame, in turn
over the partitions. A dump is therefore taken 6 to 10 cycles after its epoch
if no other partition waits, up to 15 cycles later if three wait ahead of it,
and a partition's later dumps follow at most 20 cycles apart, exactly 20
while all four partitions hold one.
The fifth dump leaves its register 13 cycles after the fourth is taken.

An epoch on a slot's first sample comes 5 cycles after one on the previous
slot's last sample and waits for that epoch's fifth dump, which is
6 + 3 x 20 + 13 - 5 = 74 cycles, plus up to 4 for the frame's phase and up to
15 for partitions ahead, at most 93. Eight slots hold at most four such pairs,
and the 131 cycles from one pair to the next are enough for the six dumps
then waiting to leave their registers.
The run is therefore at most 544 + 4 x 93 = 916 cycles. A chain of stalls over
more slots gives less, since each further slot adds five dumps (100 cycles)
against 68 cycles of samples, 32 cycles of stall against the 74 of a pair. With
slot 0 on its last sample and the others on their first, that gives
544 + 74 + 6 x 32 = 810 cycles, plus the first pair's wait for other
partitions and the frame's phase.

With one pattern in every partition, the four partitions' first dumps arrive
together, so one of them waits 15 cycles for the others in the first pair.
The stalls leave the partitions a frame apart, and each later pair waits the
74 cycles. This gives 544 + 15 + 4 x 74 = 855 cycles, plus the frame's phase,
as the seeds show (855 to 859 and 825 to 829). A copy of the bench that
printed each partition's stalls (not kept) showed partition 3 of the mixed
case waiting 93 cycles at its first pair and 84 at each later one, because
the other partitions' dumps keep it at one take every 20 cycles.

Open
----

* The longest run found is 889 cycles, against the bound of 916. A search of
  some 600 patterns of partitions 0 to 2, most near the mixed case, made with
  copies of the generator and the bench that were not kept, found nothing
  longer. We did not show that no pattern exceeds 889.
* The bench's check that a burst block fits its 831 cycles holds for the
  committed burst case only. The cases above are not part of any make target.
