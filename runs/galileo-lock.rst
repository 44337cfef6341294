Galileo channels in lock, and engine state after a gated reset
==============================================================

Galileo lock across CS25 periods (R4)
-------------------------------------

A Galileo dump integrates 4 ms, so a run in lock across one CS25 period needs
at least 100 ms of samples, far beyond what the top-level testbench can
simulate. We therefore close the loops in the reference model and replay them
on the loop unit. ``tests/cases/galileo/make_lock.py`` makes the samples of
four Galileo signals and runs each through the model's channel engine
(``engine_slot``, one block at a time, with refills written as they are asked
for) and the model's loop engine (``loop_dump``). Every frequency update goes
back into the context two blocks after the block of its dump, so the model's
carrier and code loops are closed. After dump 4 the generator sends the
SECONDARY command with the index of the next dump's primary period, as
software would once it has found the secondary code. The loop testbench then
takes the same 244 dumps, commands and expected records, and checks every
record and frequency update of the RTL bit for bit. Because each record must
equal the model's, the RTL's loop follows the same path as the model's loop.

The signal is the reference document's E1 OS model (Galileo L1 civil receiver
tracking loops' architecture, section II, eq. 2): BOC(1,1) data and pilot of
equal power, random 4 ms data symbols, and CS25 on the pilot. The primary
codes are the model's stand-in codes. The samples are computed in integers
from a rounded cosine table, so that the vectors do not depend on the
machine's floating point.

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - C/N0, noise
     - 48 dB-Hz, 3 LSB rms per component, 8-bit samples
   * - replicas
     - BOC(1,1), half early-late spacing 32 (1/8 chip)
   * - gains
     - PLL_GAL KI 4, KP 24; DLL_GAL KI 1, KP 24; gamma and kappa 0x80; FALLBACK 0x4000
   * - start
     - NCOs at the nominal rates, carrier off by -9 to +6 Hz and -0.12 to +0.20 cycle, code off by -0.18 to +0.15 chip
   * - run
     - 61 dumps a channel (one partial and 60 of 4 ms), SECONDARY after dump 4
   * - lock window
     - dumps 12 to 60, 49 dumps a channel, about two CS25 periods

A channel is in lock at a dump when all of these hold:

* the true carrier phase error is within 15 degrees and the true code error
  within 0.05 chip (signal against replica at the end of the dump's block);
* the lock indicator cos(2 phi) of the prompt pilot, with the true CS25 chip
  wiped, is at least 0.8;
* the record has no fallback, the secondary index valid and the dump valid;
* the record's carrier error is within 2731 (15 degrees) and its code error
  within 4096, both in 2^16 a cycle.

The generator checks all four on every window dump and fails otherwise. The
testbench checks the last two on each RTL record of the window, from the
record alone.

Results
~~~~~~~

``make BUILD_DIR=... test-galileo-lock`` took 2 min 16 s with ``THREADS=4``
(8 min of processor time, nearly all in the model's engine).

::

    trk_loop_tb: 196 records checked for lock, 0 out of lock, carrier error within 1194, code error within 2160
    trk_loop_tb: 245 passed, 0 failed
    test-galileo-lock: 2 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - channel
     - start offsets
     - in lock from dump
     - wiped dumps in window
     - phase error
     - code error
     - lock indicator
     - record carrier, code error
   * - 3
     - +6.0 Hz, +0.08 cycle, +0.15 chip
     - 4
     - 20 of 49
     - within 7.97 deg
     - within 0.021 chip
     - at least 0.926
     - 1194, 2012
   * - 44
     - -9.0 Hz, -0.12 cycle, -0.12 chip
     - 4
     - 20 of 49
     - within 5.88 deg
     - within 0.021 chip
     - at least 0.950
     - 1047, 2160
   * - 81
     - +3.0 Hz, +0.20 cycle, +0.08 chip
     - 9
     - 20 of 49
     - within 6.01 deg
     - within 0.021 chip
     - at least 0.958
     - 988, 2086
   * - 118
     - -4.5 Hz, -0.04 cycle, -0.18 chip
     - 5
     - 19 of 49
     - within 6.21 deg
     - within 0.020 chip
     - at least 0.947
     - 768, 1866

No window record fell back to the pilot alone. The per-dump figures are
written to ``tests/galileo/lock_table.txt`` in the build folder. Channel 81
across the first wiped chips of its window::

    channel dump index wiped phase_deg code_chip indicator carrier_error code_error fallback
    81      11   11    0     -5.04     0.0042    0.987     -1175         -370       0
    81      12   12    1     -2.31     0.0056    0.983     -988          1128       0
    81      13   13    0     0.37      -0.0040   0.969     468           -1450      0
    81      14   14    1     -0.88     0.0052    0.997     -210          -664       0
    81      15   15    0     -0.30     0.0091    0.995     672           1302       0
    81      16   16    1     -2.26     -0.0015   0.985     -80           886        0

Bad inputs
~~~~~~~~~~

We ran the target twice more. First on a copy of the RTL without the pilot
wipe (``tests/cases/galileo/no_cs25_wipe.patch`` applied to a copy under the
build folder, ``RTL_DIR`` pointing at it), and then with the model's loop
wiping with an all-zero secondary code (``GALILEO_CS25=0000000000000000000000000``),
which closes the model's loops without the wipe.

.. list-table::
   :header-rows: 1

   * - input
     - generator (model loops)
     - loop unit replay
   * - as committed
     - 0 of 196 window dumps out of lock
     - 245 passed, 0 failed; 0 of 196 records out of lock
   * - RTL without the wipe
     - unchanged
     - 31 passed, 214 failed; 91 of 196 out of lock, carrier error up to 32692
   * - model's loop without the wipe
     - 188 of 196 out of lock, phase error up to 174.8 deg, 9 fallbacks
     - 31 passed, 214 failed; 168 of 196 out of lock

The first differing record of the RTL without the wipe::

    ERROR: cycle 578: channel 118 record 769800060b13f79c 0000006903333202, expected 76980006fb13f79c fffffea903333202

The unwiped model loop shows the failing case of R4 itself: the pilot error
steps by half a cycle on the wiped chips, F' follows it past FALLBACK and the
carrier loop is pulled around to about 180 degrees. The loop unit testbench of
continuous integration also fails on the RTL without the wipe (1055 passed, 320
failed).

What this run does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The channel engine's RTL. The dumps come from the model's engine, which the
  engine unit testbench compares slot by slot with the RTL (246 slots), but
  never over a 4 ms integration.
* The paths of the top: the dump buses and credits of real partitions, the
  START and SECONDARY commands from the processor link, the frequency updates
  back to the partitions and the code refills, whose timing the generator
  takes as fixed (updates after two blocks, fills at once).
* The RTL's own trajectory after a difference. The replay feeds the model's
  dumps, so once a record differs the run can only report the difference.
* Signal effects beyond the model: front-end filtering, changing Doppler,
  weak signals, and the search for the secondary code, whose phase the
  generator gives.

The top-level testbench does not cover sustained lock at all. Its cases run
for 6,400 samples (``mixed``) or 300 blocks (the workload), about 0.08 ms and
0.23 ms, so each Galileo channel gives at most one dump, from a start just
before its code epoch. No loop closes over successive 4 ms dumps there, and
the secondary index never meets more than one CS25 chip.

Engine state after a gated reset (R9)
-------------------------------------

The engines run on a gated clock, open while the sequencer steps and in core
reset. Without the reset term a reset that comes while the gate is closed
never reaches the engines, and they keep whatever state they had. No port
shows it: a stale engine's dump is masked by the slot's keep flag until a
channel is started, and the partition testbench runs a stub engine. The
four-state reset check of the top passes on the mutated RTL too, because its
first core reset comes at power-up (see below) and its second in the middle of
a block, where the gate is open.

``tb/unit/trk_lane_gate_tb.sv`` runs the partition with its three real
engines. The lane stays in reset and pops come every 13 cycles, so the engines
run their slots on zero samples in invalid blocks. From the end of each core
reset to the first slot start the sequencer is idle and the gate is closed,
and the bench asserts on every cycle that each engine's running, done, stage
valid, epoch and refill registers and its four control outputs are known and
0. It resets the partition three times: at power-up, with the engines stalled
at an epoch (the dump credit held while three channels of engine 0 reach their
epochs in one block) and in mid-slot with the gate open. Before the first
block it lands starts, a start left disabled, a stop, and frequency updates
and fills with the right and the wrong run flag, all with the gate closed, and
checks the enable flag and the eight words that each channel's first slot
receives. After the stalled reset no dump may leave until a channel is started
again.

.. list-table::
   :header-rows: 1

   * - RTL
     - trk_lane_gate_tb (seeds 1 to 3)
     - trk_lane_tb, four-state reset check
   * - as frozen
     - pass: 2873 cycles checked after 3 resets, 2870 of them gated; 68 cycles with a write landing while gated; 72 first slots
     - pass
   * - gate enable without the reset term (``tests/cases/gate/gate_without_reset.patch``)
     - fail, 2493 errors, all after the stalled reset
     - pass (``make xcheck-rtl xcheck-gates XCHECK_PATCH=...`` and ``unit-trk_lane-1``)
   * - frequency update without the run check (``tests/cases/gate/update_without_run_check.patch``)
     - fail, 1 error
     - not run

::

    ERROR 9110010: engine 0 not idle after reset 2: running, done, stage valids, epoch, refill 1011110, outputs 0110
    ERROR 1433030: channel 12 word 1 is e6f6c9d8d40760f1, expected 80000000e29f4bfc

Engine 0 is left running with its pipeline full and its epoch and dump
outputs high, and engines 1 and 2 are left running. The power-up reset passes
on the mutated RTL as well. In four-state simulation the sequencer's state is
unknown in the first cycles of reset, the gate passes an unknown edge, the
simulator takes it as a rising edge and the engines are reset anyway. The
stalled reset is therefore the case that shows the hazard.

Not checked here: the netlist with the library's clock gate, joined lanes with
real samples, and ``ENGINES`` other than 3. The engines' data registers are not
reset by design and are not asserted on.
