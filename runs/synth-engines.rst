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

Synthesis at 3, 4 and 5 engines
-------------------------------

Review case R6 asks that every engine count from 3 to 5 elaborate. At 5 it
did not, because the partition's channel ports were 5 bits wide and the
command unit split channel numbers at bit 5, so local channels 32 to 39 could
not be addressed (signoff/pending, ``engines_5``). The RTL now derives the
local channel width, the stride per partition, the command's channel number
and the number of loop-state memories from ``ENGINES`` (doc/spec.rst, sizes and
memories). At 5 engines the local number has 6 bits, the stride is 64 and a
second loop-state memory holds partitions 2 and 3.

We synthesized both levels at each count with the same flow as the layout,
from ``make ENGINES=N BUILD_DIR=B synth-trk_lane synth-grafton_trk``, which
writes into ``B/engines4`` or ``B/engines5``. At 3 the top reads the
partition's timing view from a finished layout of the frozen RTL. At 4 and 5
there is no partition layout, so the top takes the partition as a black box
without a timing view. The figures are the tool's own (``results.txt`` and
``cells.txt`` of each ``synth`` folder). The top's cells include the four
partition instances and its macros, and its area includes the macros but not
the partitions. The slack is synthesis' own estimate of the layout.

.. list-table::
   :header-rows: 1

   * - level
     - ``ENGINES``
     - cells
     - registers
     - area (um2)
     - macros
     - slack estimate (ps)
   * - ``trk_lane``
     - 3
     - 25,950
     - 5,689
     - 4,645.7
     - 4
     - +1
   * - ``trk_lane``
     - 4
     - 32,467
     - 7,221
     - 5,884.4
     - 5
     - +5
   * - ``trk_lane``
     - 5
     - 40,168
     - 8,769
     - 7,199.7
     - 6
     - 0
   * - ``grafton_trk``
     - 3
     - 27,786
     - 7,399
     - 12,734.7
     - 5
     - +4
   * - ``grafton_trk``, partition without timing view
     - 3
     - 26,637
     - 7,399
     - 12,659.2
     - 5
     - -98
   * - ``grafton_trk``
     - 4
     - 26,999
     - 7,495
     - 12,726.5
     - 5
     - -6
   * - ``grafton_trk``
     - 5
     - 27,899
     - 7,657
     - 14,192.0
     - 6
     - -106

At 3 the tool reports 34,203.1 um2 for the top, of which the four partitions'
views take 21,468.4. The top at 3 without the partition's view misses by
98 ps, as the top at 5 does, so the top's slack at 4 and 5 reflects the black
box and says nothing about the design. The top gains 96 registers at 4
engines and 258 at 5, mostly channel flags and wider channel numbers. At 5 it
has three ``fakeram_256x128`` (codes and two loop-state memories), and the bank
has 30 macros.

Engine count 3 unchanged
~~~~~~~~~~~~~~~~~~~~~~~~

We synthesized the frozen RTL (``git archive 7f9f7a7 rtl``, unpacked in
``F``) and the new RTL at 3 engines in separate build folders, both top runs
reading the same partition view::

    make BUILD_DIR=B0 RTL_DIR=F/rtl -o B0/trk_lane/abstract/trk_lane_SS.lib synth-trk_lane synth-grafton_trk
    make BUILD_DIR=B1 -o B1/trk_lane/abstract/trk_lane_SS.lib synth-trk_lane synth-grafton_trk
    cmp B0/trk_lane/synth/trk_lane.v B1/trk_lane/synth/trk_lane.v
    cmp B0/grafton_trk/synth/grafton_trk.v B1/grafton_trk/synth/grafton_trk.v

Both netlists are identical byte for byte, comments included (sha256
``895bff91...`` for ``trk_lane``, ``101b3749...`` for ``grafton_trk``). The new
run passes the engine count as a define, so the define path is covered too.

Checks at 3 engines
~~~~~~~~~~~~~~~~~~~

* ``make -j4 test-units`` ends with ``test-units: 33 passed, 0 failed``.
* All eleven runs of the top testbench that the design description lists
  (``workload`` to ``channels``, with their seeds) end with ``BENCH PASS``,
  built with Verilator from the RTL, the cell and macro models and
  ``tb/grafton_trk_tb.sv``. The ``workload`` run prints
  ``FIGURE block_cycles 544``.
* ``make lint`` (Verilator, ``-Wall`` less unused parameters) passes at 3, 4
  and 5. It fails at 2 and 6 on the elaboration check of the engine count,
  and on the frozen RTL with its package set to 5 engines, with three width
  warnings.

Not checked
~~~~~~~~~~~

* Nothing was laid out at 4 or 5 engines, and the layout stages refuse those
  counts.
* No testbench or model covers 4 or 5 engines yet. The top testbench, the
  model and the test generators still number channels with a stride of 32 and
  a 7-bit channel field, and the unit testbenches connect 5-bit channel
  ports. The command unit's testbench fails at 4 engines on the frozen RTL as
  on the new one. The command decoding at 5 engines was tried once with a
  throwaway bench (channels 39, 103, 167 and 231 reached their partition and
  local channel, and 40, 63 and 232 were refused), and the second loop-state
  memory has only been synthesized.
