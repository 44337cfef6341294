Hand-off views and their read-back
==================================

``make handoff`` gathers the views for chip integration under
``build/handoff`` and then runs ``make check-handoff``, which reads every view
back. This record covers the release build, a clean checkout of commit adf999b
that ran ``make signoff`` and then ``make handoff`` on the eco layouts of both
levels (runs/signoff-4.rst). The damaged inputs that each check was seen to
fail on were run earlier, from commit c2c7861 on the routed layouts of
288205c.

Views
-----

* GDS of both levels (the top's stream holds the partition's), LEF of both
  levels, Liberty models at SS, TT and FF of both levels. The top's models
  are new, built one corner a session with the partition's models of that
  corner, like the partition's.
* The powered netlist of each level without fill, decap and tap cells, as
  layout versus schematic compares it, and the top and the partition's module
  in one file.
* Parasitics of each level, extracted once from the DEF with the kit's rules
  and written for SS, TT and FF. The kit has one rule set, so the three are
  equal.
* Constraints for each level, mode and corner (12 files) and
  ``MANIFEST.tsv`` with the sha256 and commit of every file (31 files).

Every view comes from the eco stage, which ``FINAL_STAGE`` names.

Stand-alone constraints
-----------------------

The project's constraints source sign-off's SDC procedures and count the port budgets
from the mean clock arrival at the registers (``at_mean_arrival``), which
gives a reference register in the routed tree. The generator runs the
project's constraints in the timer on the routed DEF and parasitics with
every constraint command and query wrapped, and writes each command back
with its query text. A port delay with a reference register gets that
register's arrival added (inputs) or subtracted (outputs): the late arrival
for ``-max`` and the early one for ``-min``, which is what the timer does with
the reference. For the top at SS in the release build::

    set_input_delay -clock core_clk -max 1017.54 [get_ports {nav_in_valid nav_in_data[*] nav_out_ready}]
    set_input_delay -clock core_clk -min 357.79 [get_ports {nav_in_valid nav_in_data[*] nav_out_ready}]
    set_output_delay -clock core_clk -max 202.46 [get_ports {nav_in_ready nav_out_valid nav_out_data[*]}]
    set_output_delay -clock core_clk -min -357.79 [get_ports {nav_in_ready nav_out_valid nav_out_data[*]}]

Two things had to match sign-off's session before the figures agreed, both
found on the layouts of 288205c:

* The generator reads the DEF, not the netlist. Read from a netlist, the
  partitions are cells like any other and their ``lane_clk`` pins count as
  registers of the top, so the top's lane budgets came out against a mean
  arrival of 69 ps. Sign-off sees the partitions as blocks, and the lane
  clocks reach no register of the top, so those budgets count from the pin.
* The flip-flop libraries are the flat timing's run-time copies. With the
  kit's own, a clock gate whose test enable is held at 1 passes no rising
  edge in the timer, so in shift the registers behind the engines' gate were
  untimed. The partition's shift hold at SS then read +27.51 ps against
  sign-off's +24.66 ps. With the copies it reads +24.66 ps.

Read-back
---------

Each handed-off constraint file is read in the timer on the handed-off
netlist and parasitics. It loaded without an error or warning in all 12
sessions. The worst slack is compared with sign-off's figure of the same mode
and corner (``build/signoff/LEVEL/report.json`` of the same build, tolerance
2 ps), and each port's worst slack with the one the generator measured under
the project's constraints (tolerance 1 ps).

=========================  ==============  ==============  ===============  ===============  ==========
run                        setup (ps)      sign-off        hold (ps)        sign-off         ports
=========================  ==============  ==============  ===============  ===============  ==========
trk_lane func SS           +24.03          +24.04          +24.66           +24.66           0.01 ps
trk_lane func TT           +120.47         +120.46         +15.66           +15.66           0.01 ps
trk_lane func FF           +167.40         +167.40         +8.42            +8.42            0.01 ps
trk_lane shift SS          +782.49         +782.49         +24.66           +24.66           0.01 ps
trk_lane shift TT          +806.42         +806.42         +15.66           +15.66           0.01 ps
trk_lane shift FF          +815.99         +815.99         +5.53            +5.53            0.01 ps
grafton_trk func SS        +20.52          +20.52          +43.20           +43.20           0.01 ps
grafton_trk func TT        +111.06         +111.06         +27.73           +27.73           0.01 ps
grafton_trk func FF        +159.50         +159.50         +14.81           +14.81           0.01 ps
grafton_trk shift SS       +357.09         +357.08         +43.20           +43.20           0.01 ps
grafton_trk shift TT       +493.99         +493.99         +27.73           +27.73           0.01 ps
grafton_trk shift FF       +569.08         +569.08         +14.81           +14.81           0.01 ps
=========================  ==============  ==============  ===============  ===============  ==========

The last column is the largest difference of any port's slack from the
project's constraints (604 port figures at the partition, 684 at the top).
The top's rows see each partition through its timing model and every memory
through its typical-only view, so paths through them are estimates. Flat
timing (runs/flat-timing.rst) times the partitions whole.

The top's model is timed in a wrapper with the handed-off constraints of its
clocks and ports, and its slack at every link and AHB port is compared with
the netlist's. We set the tolerance at 1% of the port's clock period (9.4 ps
for the link, 40 ps for AHB) with the SS figures at hand. The model is
pessimistic at every corner:

======  ======================  ======================
corner  link, worst (ps)        AHB, worst (ps)
======  ======================  ======================
SS      -6.17                   -17.60
TT      -2.97                   -11.48
FF      -2.03                   -8.24
======  ======================  ======================

The LEF and GDS outlines of both levels equal the DEF die exactly (138.834 x
76.140 um and 611.496 x 178.470 um at the origin). The top's stream holds four
instances of ``trk_lane`` with the same 335,347 shapes as the partition's own
stream. The lane pin table of doc/integration.rst matches the eco DEF.

Ports left out of the port figures
----------------------------------

The release 1.1 build (``signoff-6.rst``, commit 7582fb5) leaves out of the
port figures, on both sides of the comparison, the clock ports of the
level's design file in every mode and the ports that ``set_case_analysis``
holds. These have no data path, and the search for the worst path from them
could walk the whole clock network. In the four-engine partition's shift
mode at FF, the searches from ``core_clk``, ``lane_clk`` and ``scan_mode``
each ran for over ten minutes, so that constraint run never ended. With them
left out it takes about a minute like the rest. The figures now cover 596
ports at either partition and 668 at either top, against 604 and 684 before.
The released configuration's read-back passes as before, and so does the
128-channel one. Since commit 108f7d8 the tops' timing models are written
from the handed-off parasitics, since the router's own extraction had left
the 128-channel top's model up to 13 ps off its netlist at the link ports
(``signoff-6.rst``).

First run in the release build
------------------------------

The first ``make handoff`` in the release build started before sign-off of
the top had finished, and it failed two checks. Every timing read-back of the
top ended in a miss, because the top's sign-off report was not there yet::

    handoff: timing grafton_trk.func.SS: sign-off figures: [Errno 2] No such file or directory: 'build/signoff/grafton_trk/report.json'  MISS

A check that cannot run fails, so this is the expected outcome. The pin table
missed as well, because the table committed at adf999b named the route DEF in
its header. Generated again from the eco DEFs, it differs in that line alone,
and every pin coordinate is unchanged. The partition's six read-backs, the
model comparison, the outlines, the merged stream, the manifest and the
stand-alone constraints passed in that run.

After sign-off had finished, ``make handoff`` was run again with the
regenerated table in the checkout. The views and the read-back sessions were
up to date, so only the comparisons ran, and every check passed::

    handoff: pin table: pass
    handoff: timing grafton_trk.func.SS: setup WNS +20.52 ps, sign-off +20.52 ps (tolerance 2.0)
    check-handoff: every view read back

Bad inputs
----------

``make check-handoff-bad`` feeds each check a damaged copy and passes only when
each fails with its expected line. These cases ran on the layouts of 288205c
and were not repeated in the release build:

=====================================================  =====================================================================
damaged input                                          line that failed
=====================================================  =====================================================================
partition LEF one site wider                           ``LEF ... 138.888 76.140 um, 0.0540 um from the die  MISS``
partition stream shifted by 1 um                       ``GDS 1.000 0.000 139.834 76.140 um, 1.0000 um from the die  MISS``
constraints with ``source /opt/signoff/sdc.tcl``       ``trk_lane.func.SS.sdc line 1: source /opt/signoff/sdc.tcl  MISS``
sign-off setup figure 10 ps higher                     ``setup WNS +23.88 ps, sign-off +33.87 ps (tolerance 2.0)  MISS``
sign-off hold figure left out                          ``sign-off has no hold_slack_func_SS_ns  MISS``
budgets from the clock pin (procedures taken out)      ``dump_valid max: -88.60 ps, source constraints +150.90 ps  MISS``
model timed with the link input budget 50 ps later     ``nav_in_valid max: model -29.22 ps, netlist +24.33 ps  MISS``
a changed and an unlisted file in the hand-off folder  ``sdc/trk_lane.func.SS.sdc differs from its listed sha256  MISS``
pin table with one coordinate changed                  ``pin table: differs from the DEF  MISS``
=====================================================  =====================================================================

The case without the mean arrival is the naive hand-off of our constraints:
the partition's setup WNS went to -147.77 ps and its hold WNS to -169.05 ps,
and 596 port figures moved by up to 239.5 ps, the core clock's late arrival.

Run time
--------

In the release build, from an empty hand-off folder with every stage built
by ``make signoff``, the first ``make handoff`` took 12 min 4 s with four jobs
while ``make signoff`` was still running beside it: 7 min 35 s for the views
and 4 min 28 s for the read-back. Each of the 12 constraint sessions reads the DEF and
the parasitics and then measures every port, which took about 2 minutes. The
second run, with nothing to rebuild, took 19 s.

On the copied build of 288205c the same target had taken 14 min 53 s on a
machine shared with other runs (load about 18 on 15 cores).

In development a run ended when the disk filled up under other runs: two
constraint sessions failed while writing, and left their port tables cut
short beside constraint files that make took as built. Every session now writes under a
temporary name and renames its outputs last.

Release 1.2
-----------

Release 1.2 hands over the ECO tops with the released partitions. ``make
handoff`` now gathers them in the ECO's build folder (``build/eco1/handoff``,
and ``build/eco1/engines4/handoff``), where the ECO top stands under its
base level's name beside a link to the released partition, so the views, the
read-back and every check are those of the released configurations. In the
release 1.2 build of 118c616 (runs/signoff-8.rst) ``make handoff`` ran both
configurations side by side in the clone that had just run ``make signoff``,
in 15 min 48 s:

.. list-table::
   :header-rows: 1

   * - configuration
     - result
   * - 96 channels, ``grafton_trk_eco1`` over ``trk_lane``
     - every view read back: 21 checks pass; the model within 5.2 ps of the
       netlist at the processor-link ports (SS), and the top's read-back SS
       setup +20.71 ps against sign-off's +20.71 ps
   * - 128 channels, ``grafton_trk_128_eco1`` over ``trk_lane_32``
     - every view read back: 21 checks pass; the model within 1.5 ps of the
       netlist at the processor-link ports (SS), and the top's read-back SS
       setup +13.27 ps against sign-off's +13.27 ps

The manifest names the commit as ``118c616...+modified``, since ``make
signoff`` records its figures in runs/signoff.csv of the clone, the only file
that differed from the commit. The earlier build of 823c1a2
(runs/signoff-7.rst) ran the two configurations as ``make
handoff-configuration-eco1`` one after the other.

The damaged inputs of ``make check-handoff-bad`` were not run again on the
ECO views.

Not checked
-----------

* DRC and LVS, which sign-off runs on each level's layout and which passed
  at both levels in the release build. The powered netlists were not
  compared with the handed-off streams here.
* Pins of the LEF against the streams, and the LEF's obstructions.
* The top's model at the lane, scan and reset ports, and in the shift mode.
  The model leaves out the exceptions that end inside the block, which do
  not touch the ports.
* The damaged inputs above, which were not run again on the release build.
* The manifest's commit is that of the checkout which ran ``make handoff``. In
  the release build it is the full hash of adf999b with ``+modified``
  appended, because ``make signoff`` had written ``runs/signoff.csv`` in the
  checkout and the pin table had been generated again there. Neither file is
  an input of a view.
