Unit tests, equivalence and the reset check
===========================================

We run the project's own tests from make, in a build folder of their own
(``make BUILD_DIR=... TARGET``), with 4 threads at most. The commands that name
the simulator and the equivalence checker are in ``tools/``. The figures below
were taken on the RTL of commit 7eb7d0a, before the dump arbiter was changed.

Unit tests
----------

``make test-units`` runs the ten unit testbenches in four states, each with the
seeds 1, 2 and 3 (``TEST_SEEDS``), which go to the simulator and to the
testbenches that read ``+seed``. It also runs the reference model's self-tests
and regenerates the engine and loop vectors from the model, which must come
out equal to the files in ``tests/cases``. A run passes only on exit 0 together
with the testbench's own pass line. The target ends with
``test-units: N passed, N failed`` and fails if any run failed.

.. list-table::
   :header-rows: 1

   * - run
     - result (seed 1)
   * - ``trk_engine_tb``
     - 246 slots passed, 0 failed
   * - ``trk_lane_fifo_tb``
     - pass
   * - ``trk_lane_tb`` (stub engine)
     - pass, 1412 runs, 1671 dumps, 468 refills
   * - ``trk_mem_tb``
     - pass
   * - ``trk_loop_tb``
     - 1382 passed, 0 failed
   * - ``trk_host_ahb_tb``
     - 953 passed, 0 failed
   * - ``trk_host_link_tb``
     - 46735 passed, 0 failed
   * - ``trk_deskew_tb``
     - pass
   * - ``trk_code_fetch_tb``
     - pass
   * - ``trk_command_tb``
     - pass
   * - model self-tests
     - 33 tests, OK
   * - engine and loop vectors
     - regenerated files equal to the committed ones

All 33 runs passed, in 10.6 s serially and 3.1 s with ``-j4``. To see the
target fail we removed the sign correction from the accumulators in a copy of
``trk_engine.sv`` (``RTL_DIR`` pointing at the copy). The engine testbench then
reported 29 passed and 217 failed, and make ended with
``test-units: 12 passed, 1 failed``. With a simulator that cannot be started,
every simulation counts as failed (``3 passed, 10 failed``).

Equivalence
-----------

``make equiv-trk_lane`` proves the placed netlist of continuous integration
(``trk_lane/place/trk_lane.v``, scan flip-flops swapped in and chains stitched)
equal to the RTL of ``trk_lane``. Synthesis writes the reference, with the
partition's memories as black boxes that are compared at their pins. Scan is
held off (``scan_en`` and ``scan_mode`` at 0) and ``scan_out`` is taken off
the reference and off a copy of the netlist. Both ``core_clk`` and ``lane_clk``
are clocks, so glitches and crossings are left to sign-off. Only exit 0 passes.

.. list-table::
   :header-rows: 1

   * - netlist
     - verdict
     - time
   * - placed netlist of ``make ci-place``
     - equivalent (exit 0), 4 boxes compared at their pins, 1500 tap cells dropped
     - 10 s
   * - a copy with one ``AND2x2`` (``_24921_``) changed to ``OR2x2``
     - not equivalent (exit 1), first difference at a context memory's write address
     - 40 s

A first attempt against the netlist in the shared build folder failed with
``Found difference for PO: dsk_ready``. That netlist was older than the
deskew change that added ``u_deskew.phase_q``, which the checker listed as a
register without partner. The check is only meaningful on a netlist made from
the same RTL, which ``make ci`` gives.

Four-state reset check
----------------------

``make xcheck`` runs ``tb/xcheck/grafton_trk_xcheck_tb.sv`` on the whole
design. Every register starts unknown, and the testbench first checks that the
control outputs are indeed unknown. It then asserts every reset together,
releases them one after another, loads random codes for six GPS PRNs over AHB,
starts one channel on every engine column of every partition three chips
before its code epoch and opens the alignment with an epoch flag on every
lane. After 4000 core cycles it applies each reset alone in mid-traffic (the
core reset in the middle of a block), restarts the channels and runs again.
From the moment a reset has acted, ``nav_in_ready``, ``nav_out_valid``,
``ahb_hreadyout``, ``ahb_hresp`` and, at every partition port, ``dsk_ready``,
``dump_valid``, ``code_req_valid`` and all ``sts_`` outputs are checked on
every falling edge of their clock. A run fails on an unknown, on less than 8
blocks or no dump or record, and after 100 us of simulated time.

The check runs in four forms:

* ``xcheck-rtl``: the RTL as written.
* ``xcheck-gates``: the RTL as synthesis elaborates it in a form that hands an
  unknown on as gates do. RTL simulation takes one arm of an ``if`` whose
  condition is unknown, which hides most unknowns.
* ``xcheck-lane``: the top's RTL around the synthesized partition netlist,
  with the kit's cell models.
* ``xcheck-netlist``: the synthesized netlists of both levels, where they
  exist.

.. list-table::
   :header-rows: 1

   * - design
     - rtl
     - gates
     - lane
     - netlist
   * - main branch
     - pass
     - fail
     - pass
     - fail
   * - main branch with the dump channel numbering corrected
     - pass
     - pass
     - pass
     - pass
   * - the same with ``tests/cases/xcheck/dump_full_no_reset.patch``
     - fail (no dumps)
     - fail
     - fail
     - not run

Each form takes 2 to 6 s, and the whole target about 5 s.

The failure on the main branch is a real fault. The dump arbiter numbers a
dump of partition p as channel ``p * LANE_CHANNELS + local``, that is
``24p + local`` at 3 engines, while the specification, the command unit and the
loop-state map use ``32p + local``. A dump of partition 1 to 3 therefore reads
the loop state of another channel. In the check that state was never
written, so ``discard`` went unknown, then ``upd_valid`` and ``record_valid``,
and the partitions' contexts after them:

.. code-block:: text

   12440491 ps: u_lane0.dump_valid is unknown (000000000x)
   11729565 ps: nav_out_valid is unknown (000000000x)

The plain RTL run passed, and of 12 dumps it gave only 3 records, those whose
wrong number happened to be a started channel. With the arbiter using
``32p + local`` every form passed and every dump gave a record (24 record
words after power-up). The loop unit testbench and its vectors use the same
``p * LANE_CHANNELS`` numbering and fail with that correction (42 passed,
1337 failed), so the fix has to change the arbiter, the loop vectors and the
model together.

The patch in ``tests/cases/xcheck`` removes the reset of the dump buffer's
full flags. It is applied to a copy of the RTL with
``make xcheck XCHECK_PATCH=tests/cases/xcheck/dump_full_no_reset.patch``. The
gate-like form then reported ``u_lane0.dump_valid is unknown`` from the first
block on, and the plain RTL form failed only because no dump left the
partitions. A partition netlist synthesized from the patched RTL failed as
well (``7039 passed, 1000 failed``).

We also tried the case of review R9, the engine clock gate closed during
reset (``gate_enable = step``). No form found an unknown output, in the RTL or
in a netlist synthesized from it. Each engine reloads its pipeline from the
context at the start of a slot, and the dump and refill outputs of an engine
are masked by the slot's keep flag until then, so this design does not depend
on the gate being open in reset. The gate stays open in reset as planned.

Content stamps
--------------

Each stage of the Makefile depends on ``inputs.sha256`` in its own folder,
which holds the sha256 sums of the stage's inputs and is rewritten only when a
sum changes. A new stamp takes the date of its newest input, so a build folder
made before the stamps keeps its stages. We tested this in a copy of the tree
with a build folder of its own:

.. list-table::
   :header-rows: 1

   * - change
     - date-based Makefile
     - stamps
   * - ``touch rtl/trk_engine.sv``, then ``make ci-place``
     - synthesis, floorplan, grid and placement redone (18.7 s)
     - nothing redone (1.0 s, the shift-mode check always runs)
   * - every RTL, flow, constraint and synthesis script touched, ``make all``
     - 
     - nothing redone (0.6 s)
   * - a comment added to ``rtl/trk_engine.sv``
     - 
     - synthesis redone, netlist unchanged, nothing after it (5.6 s)
   * - the accumulate changed in ``rtl/trk_engine.sv``
     - 
     - synthesis, floorplan, grid and placement redone (17.5 s)

A full ``make all`` with the stamps ran every stage of both levels to GDS in
2 min 50 s. An input that an include adds must go to the stage's stamp, as
``flow/scan.mk`` now does for ``flow/scan.tcl``. While it was still a
prerequisite of the place databases, touching it redid both place stages, and
only the stamps of the clock stages stopped the rebuild there.

Not checked
-----------

* The netlist forms of the reset check ran on synthesized netlists only, not
  on the placed or routed ones.
* The reset check starts GPS channels only, with the loop closed and zero
  gains, so Galileo channels, the pilot fallback and large loop updates are
  not covered by it.
* Equivalence covers ``trk_lane``. The top was not proved.

Mutant survivors
----------------

Sixteen mutants of the RTL survived the top testbench in sign-off. A survivor
gets a better test and the RTL stays as it is. We added the run
``+test=channels +seed=11`` to the bench of both designs. It feeds the four
lanes the same samples and starts the same channels in every partition, at
about 0.75 chip a sample so that each channel dumps every 21 blocks. It then
checks the following:

* Records of a local channel agree across the joined lanes, on the first run
  of the channel.
* ``BLOCK_CYCLES`` is exactly 544 while no stall can occur.
* After a STOP of every local channel 0, 3, 6 and so on, and a restart of
  channels 1, 4, 7 and so on, a stopped channel gives no record and the
  others give new ones. ``DISCARDED_DUMPS`` stays unchanged once the commands
  have landed, and a write clears it.
* While lane 0 is held in reset, every record from its partition is invalid,
  and each of its engines gives at least one.

Every mutant was applied by hand to a copy of the RTL and the new run was
started on that copy. Patches that mutate a single instance in sign-off
mutate the module here, except for the refill queue, which was mutated in
partition 2 only.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result of the new run
   * - 106
     - dump port: the invalid flag of the beat is never selected
     - fail, valid record from lane 0 while it is down
   * - 8
     - dump port: engine 2's held invalid flag read as 0
     - fail, the same
   * - 93
     - dump register: engine 0's held invalid flag stuck at 0
     - fail, the same
   * - 98, 107
     - dump register: invalid flag loaded on the inverse of the capture (engines 0 and 2)
     - fail, the same
   * - 94
     - dump register: engine 1's run flag never loaded
     - fail, no record from channel 8
   * - 93
     - control: channel 9's enable written by control writes to every other channel
     - fail, ``DISCARDED_DUMPS`` 9 after the commands had landed, expected 3
   * - 4
     - registers: a write never clears ``DISCARDED_DUMPS``
     - fail, 1 after the write
   * - 103
     - refill queue of partition 2: write index in the wrong order
     - pass, not caught

The run took under 1.2 s in the simulator with every register started at
zero. In four-state simulation from unknown registers the existing
``registers`` run fails (``nav_out_data`` unknown in its low 16 bits while
valid). We traced it to the run itself: it starts a channel whose code memory
was never loaded, so the chip window of the START (context word 7) is unknown
and so is the code error of its record. The design has no fault there, and
the sign-off bench, which starts registers at zero, passes; the run should
load the channel's codes first, which it does not yet. The remaining mutants are not caught by any test yet.
Mutants 14 and 95 change the block-cycle counter only above 1023 cycles or
at odd counts, and a block without stalls takes 544 cycles, which both
mutants still give. Mutant 9 removes partition 1 from ``BLOCK_CYCLES``, which
shows only when partition 1 has the longest run. Mutant 21 keeps one
accumulator of engine 1 across epochs, which only a bit-exact comparison
with the model from the second dump on can show. The two reset mutants in
mutant 13 change a synchronizer stage and the deskew epoch register only in
the first cycle of a reset, while the logic that reads them is held by the
same reset. Mutant 107 (``active_q`` stuck at 1) and mutant 90 (the context
collision) change only the timing of stalls and repeated reads.
