CI time
=======

Continuous integration ran its steps one after another. The two sign-off runs
(lock, design, bench, coverage and mutants, one for each level) took three
quarters of the time, and the flow, the early runs and the tests waited for
them although nothing joins them. The mutants check sets the length of each
run, and while it runs the mutants, sign-off simulates one of them at a time,
so most of the cores that ``-j 8`` gave each run stood idle.

We now run the steps side by side under ``make -j 4 --output-sync=target``.
The two sign-off runs start first and share eight cores with the rest (3 for
the partition, 4 for the top, 2 for each early run). The flow with its early
runs, the equivalence proof, the reset check and the unit tests finish while
the sign-off runs are still going. Nothing is left out and nothing is run
twice by make. Both levels' bench and coverage checks simulate the same
testbench, but each is a check of its own level and stays.

Machine and load
----------------

Both runs were made from a clean clone with an empty HOME and the shared lock
folder beside it, on a 15-core machine that other work was using at the same
time. The load average was sampled every 30 s.

=========================  ==========================  ============================
run                        commit                      load average (min, median, max)
=========================  ==========================  ============================
before, serial             fc43896                     0.9, 21.3, 37.4
after, ``make -j 4``       afc6b53                     25.8, 36.1, 42.9
=========================  ==========================  ============================

The serial run stopped in the early run of the partition when the disk filled
up for a moment (``error writing "file4": no space left on device``). The steps
after it were then run in the same clone one after another. Their times below
come from that second part.

Times per step
--------------

Wall time of each step in seconds. In the parallel run a step's time is from
its own start to its own end.

==========================================  ==========  ==========  ==============
step                                        before      after       after, start
==========================================  ==========  ==========  ==============
partition synthesis to placement, modes     23          67          11
unit tests, model and vectors               16          12          0
equivalence of the placed netlist           15          25          91
four-state reset check (4 runs)             10          25          9 to 530
floorplan and scan check                    4           12          79
early run, partition (``-j 8``, ``-j 2``)   120         557         77
partition clock tree to abstract            123         198         115
top synthesis                               8           9           313
early run, top (``-j 8``, ``-j 2``)         86          208         322
sign-off CI run, partition (``-j 8``, 3)    541         1588        0
sign-off CI run, top (``-j 8``, 4)          705         1586        0
whole CI (before: sum of the steps)         1651        1588
==========================================  ==========  ==========  ==============

In the parallel run everything but the two sign-off runs was done after
634 s. The reset check of both netlists waited from 322 s to 530 s for a free
job slot, which cost nothing because the sign-off runs went on much longer.
The sign-off runs used 1,870 s (partition) and 2,732 s (top) of processor
time over 1,588 s, which is 1.2 and 1.7 cores on average.

Outcome
-------

On this machine the parallel run took 26.5 minutes against 27.5 for the
serial one, but at a median load of 36 against 21 on 15 cores, so the figures
do not compare directly. Every step passed in both (sign-off PARTIAL with all
checks that were asked for passing, test-units 33 of 33, reset check 4 of 4,
equivalence proved, floorplan 25 of 25).

Open points:

* The 20-minute aim was not shown on an idle machine. A later run of
  ``.ci/run`` from a clean clone of c44bb0c, with an empty HOME, took 16 min
  52 s and passed every step (test-units 36 of 36, lint 3 of 3, reset check 4
  of 4, both levels' bench, coverage and mutants passing). The machine then
  had a load of 14 to 20 on 15 cores, with the release build's sign-off using
  8 of them, so this is the time on a shared machine, not on 8 free cores.
* The early run of the partition took 557 s with 2 cores at this load. It is
  off the critical path, but on a machine where the sign-off runs are faster
  it may become the longest step, and then ``CI_EARLY_CORES`` should go up.
* The partition's abstracts are written one corner after another (31 s).
  They could run side by side, which is outside the CI blocks.
