Dump burst
==========

The engine run of a block in which every channel dumps, without commands, at
3, 4 and 5 engines: runs with chosen epoch samples, how the longest were
found, and the bound that the interface gives (Meetings on one resource, row
"dumps from every engine of every partition in one slot").

Runs with one sample a slot
---------------------------

``tests/cases/make_cases.py --burst-epochs`` writes the burst case with the
first epoch of each channel on a chosen sample of block 30. In these runs
every engine of a slot had the same sample. Each case was run at five engines
by ``make ENGINES=5 test-dump-burst BURST_CASES=DIR`` (seed 4), and by the same
simulator command with ``+seed=1`` to ``+seed=16``, which move the loop
engine's 5-cycle frame against the block. The tree was commit 26289b1 with the
one-sample form of the option added.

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

Runs with samples chosen engine by engine
-----------------------------------------

An entry of ``--burst-epochs`` may also give one sample an engine, split by
``:``, engine 0 first. Each case below was run by the simulator command of
``make ENGINES=N test-dump-burst BURST_CASES=DIR`` with ``+seed=1`` to
``+seed=16``. The tree was commit c37191c. The figure is ``BLOCK_CYCLES``
after the burst block, as the bench prints it.

.. list-table::
   :header-rows: 1

   * - case
     - 3 engines (cycles)
     - 4 engines (cycles)
     - 5 engines (cycles)
   * - regular: in every partition slot 0 on sample 63 and, in slot k, engine
       (1 - k) mod ``ENGINES`` on sample 0 and the other engines on 63
     - 695 to 699
     - 835 to 839
     - 975 to 979
   * - longest found (samples below)
     - 795 to 799
     - 968 to 972
     - 1008 or 1023 (1008 to 1112, below)

``BLOCK_CYCLES`` holds 10 bits and reads 1023 for a run of 1023 cycles or
more, so the longest case at 5 engines reads 1023 at 14 of the 16 seeds and
1008 at the other two. A copy of the bench that printed each partition's stall
cycles (not kept) gave its partition 3 a run of 544 cycles plus its stalls:
1109 to 1112 cycles at 14 seeds and 1008 at seeds 11 and 13, which put the
loop engine's frames at the one phase of the five that runs shorter.

In every run all records (96, 128 or 160) equal the model's, and
``LOST_RECORDS``, ``DISCARDED_DUMPS`` and ``LANE_ERROR`` read zero. Where the
run is longer than 831 cycles, the bench then stops on its check that the
burst fits one block, as above.

In the regular case the engine that meets its next epoch on sample 0 is the one
that its partition's order serves last among the dumps of the slot before, in
every slot. The longest cases found have no such pattern. Their
``--burst-epochs`` arguments, four groups of eight entries, one group a
partition (the lines of an engine count joined without spaces):

.. code-block:: text

   3 engines:
     63:63:63,0:7:0,63:35:7,45:58:63,0:0:0,2:0:1,63:34:63,0:0:0/
     63:63:63,0:0:61,61:0:35,51:63:58,1:0:0,0:4:27,63:63:27,2:58:31/
     63:63:63,0:0:61,61:35:0,51:63:58,0:0:0,0:4:27,63:63:27,2:58:31/
     63:63:63,0:63:62,0:1:0,63:62:63,0:63:62,0:1:62,60:63:60,63:0:0
   4 engines:
     63:63:63:62,0:5:0:63,31:62:63:61,0:63:6:31,25:63:61:61,55:0:63:63,63:60:63:63,0:63:34:63/
     63:63:63:63,0:2:63:0,27:63:63:58,0:5:2:63,63:63:17:63,63:0:63:63,55:63:59:63,61:63:2:4/
     63:63:63:63,0:2:63:0,27:63:63:58,0:5:2:63,63:63:17:63,63:0:61:63,55:56:59:63,58:63:0:4/
     63:63:63:62,60:63:2:63,63:62:0:3,4:54:0:3,63:63:63:63,63:0:63:62,59:0:2:63,63:0:0:1
   5 engines:
     63:63:63:63:63,1:61:1:0:63,62:57:63:63:58,0:63:63:33:63,0:22:1:63:59,0:1:5:7:0,56:0:63:60:26,61:63:63:63:63/
     63:63:63:63:63,1:61:1:63:63,62:52:63:63:63,0:63:63:33:63,0:22:1:63:59,4:1:5:7:0,56:0:63:60:26,63:63:63:63:63/
     63:63:63:63:63,1:61:1:63:63,62:52:63:63:63,0:63:63:33:63,0:22:1:63:59,4:1:5:7:0,56:0:63:60:26,63:63:63:63:63/
     62:63:63:63:63,63:63:63:63:0,63:63:63:5:63,63:63:0:63:63,63:0:63:59:63,63:0:1:60:58,62:0:2:5:63,12:0:0:0:1

How the longest cases were found
--------------------------------

A cycle model of the dump path was written for the search and not kept: the
engines' position and stalls, the dump registers and the engine order, the
credit and its return, the loop engine's buffers, its round robin over the
partitions and its frames. It gave the engine run of every partition that the
simulator gave, at one of the five frame phases, in 70 runs: the regular case
at 3, 4 and 5 engines and the four cases of the first table with seeds 1 to 6,
and the longest cases found with seeds 1 to 6 at 3 and 4 engines and 1 to 16 at
5. The simulator's figures there came from the copy of the bench that printed
each partition's stall cycles. A simulated-annealing search over the sample of
every engine in every slot of all four partitions and over the frame phase ran
some 130 million cases at 3 and at 4 engines and 370 million at 5, from the
regular case, from random samples and from the longest case so far. At 3
engines two searches from random samples also ended at 799 cycles. At 4 engines
those from random samples ended at 933 to 967 cycles, and 972 came from one
that started at 967. At 5 engines the longest came from random samples, and six
later searches from it found nothing longer.

The engine that a partition sent last needs no cases of its own. After a
reset engine 0 counts as sent last. A partition that sent engine L last sends
its dumps in the order that a partition after a reset gives the same dumps
moved from engine e to engine e - L (mod ``ENGINES``), so every engine sent
last is a case from a reset with other samples. The same holds for the loop
engine's pointer over the partitions. The regular case after earlier dumps
(at 3, 4 and 5 engines 670 to 674, 815 to 819 and 925 to 929 cycles in the
model) is such a case.

Bound
-----

Timing of the dump path without commands, from the RTL:

* An epoch fills the engine's dump register on the engine step of its sample.
  A partition that is idle spends its credit in the next cycle. The three beats
  leave in that cycle and the next two, so the register is free 3 cycles after
  the spend, and the dump is in the loop engine's buffer 5 cycles after it.
* The loop engine takes a buffered dump on the last cycle of a frame, in turn
  over the partitions, so at the first frame end that sees it or at one of the
  next three, after other partitions ahead of it: at most 4 + 15 cycles after
  it is buffered, 24 after its spend.
* The credit is back 10 cycles after the take, and a partition that holds a
  dump spends it then. That dump is buffered 15 cycles after the take, on a
  frame end, so the next take comes 15, 20, 25 or 30 cycles after the one
  before.
* The partition sends the held dump of the first engine after the one that it
  sent last. Once a dump is held, at most one dump of each other engine is sent
  before it.

Holding time: let a dump be taken into its register at cycle c. If the
partition spent its credit 3 or more cycles before c and the credit is not yet
back, the dump sent then is taken by c + 21 and the next spend comes by c + 31.
Each later spend comes at most 30 cycles after the one before while this dump
is held, and this dump is at most the ``ENGINES``-th spend, so its register is
free by c + 31 + 30 (``ENGINES`` - 1) + 3 = c + 30 ``ENGINES`` + 4. If the
partition was idle or still sending at c, the register is free earlier.

Stall: the engine's next epoch comes at least 5 engine steps after c, from
sample 63 over the 4 cycles at the end of a slot to sample 0 of the next. A
cycle of the run is an engine step or a stall cycle, so with S(t) the
partition's stall cycles up to cycle t, a stall at that epoch ends by c + 30
``ENGINES`` + 4 and leaves S at most S(c) + 30 ``ENGINES`` + 4 - 5. A dump held
from slot s - 1 stalls only in slot s, and S(c) is at most the stall up to the
end of slot s - 1. Slot 0 cannot stall, because a channel's code epoch comes
once in about 1,280 blocks (a millisecond of GPS code) or more, so in a block
in which every channel dumps the blocks before hold no dump. So each of the 7
later slots adds at most 30 ``ENGINES`` - 1 cycles, and the engine run is at
most 544 + 7 (30 ``ENGINES`` - 1) = 537 + 210 ``ENGINES`` cycles: 1167, 1377
and 1587 at 3, 4 and 5 engines.

In the cycle model the longest holding time in the longest cases found was 82,
90 and 117 cycles, against 30 ``ENGINES`` + 4 (94, 124 and 154). The bound
takes every delay at its worst at once: a credit just spent at every capture,
every other engine ahead in the order, and three other partitions ahead at
every take. No case found meets them all.

The ring: a block's place in the ring is written again with the first sample
of the fourth block after it, 193 samples (about 2,505 cycles) after the
block's last sample. The engines release the place at the end of the block's
run, so a run shorter than that, such as one within the bound, does not
overrun the ring, and the blocks after it catch up by 287 cycles each.

Open
----

* The bound is not shown to be reached: the longest runs found are 799,
  972 and 1112 cycles against 1167, 1377 and 1587. We did not show that no
  case runs longer than those found.
* ``BLOCK_CYCLES`` holds 10 bits and reads 1023 for any run of 1023 cycles or
  more, so it cannot show the longest run found at 5 engines, nor runs up to
  the bound at 4 and 5.
* The search model and the search were not kept; the cases here are in no
  make target.
* The bench's check that a burst fits its block holds for the committed burst
  case only.
