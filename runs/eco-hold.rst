ECO on extracted wires, hold at the lane pins and the grid's via stacks
=======================================================================

The clean sign-off of 288205c (``signoff-3.rst``) left the top open on DRC in
its grid's via stacks, with thin hold at the partitions' lane pins (top +1.5 ps
at FF, partition shift +0.6 ps) that the flow had covered with a hand-raised
margin of 25 ps at route. This record covers the cause of that hold gap, the
ECO stage that now repairs on extracted wires, and the via stacks. The runs
were made in the development build at commits dd605d7 to 1f081c8; the
sign-off figures of the release build are in ``signoff-4.rst``.

Hold at the lane pins
---------------------

The route stage repaired hold on the global-route estimate, and the gap to
extraction sat in the wire from the last buffer to the partition pin. The same
path in one session of the routed top of 288205c, first on the estimate and
then on the extracted SPEF read for the fast corner:

============================================  ================  ================
lane_data0[8] to u_lane0/lane_data[8], FF     estimate          extracted
============================================  ================  ================
port buffer ``input10224`` (delay)            39.5 ps           21.6 ps
last wire: load, slew at the pin              16.1 fF, 86 ps    13.2 fF, 29 ps
last wire (delay)                             25.5 ps           7.3 ps
data arrival                                  151.0 ps          115.1 ps
clock at ``u_lane0/lane_clk``                 46.2 ps           36.7 ps
partition model's hold time                   56.2 ps           65.7 ps
slack                                         +40.6 ps          +4.7 ps
============================================  ================  ================

The platform's layer resistances, which the estimate uses, read the long
wires into the partitions slow. That makes the data late, and the slow slew at
the pin also lowers the hold time that the partition's model asks (its table
falls with the data slew). Sign-off then read the same path at +1.5 ps, 3.2 ps
under our extraction; most of that lies in the port arcs (12.2 ps against
6.5 ps on the data port, 13.3 ps against 6.4 ps on the clock port). No margin
on the estimate tracks either difference.

ECO stage
---------

``flow/LEVEL/eco.tcl`` now follows route at both levels, and the views, the
stream, sign-off, flat timing and the layout checks take its database. It
extracts the routed level, reads the SPEF for the slow and the fast corner,
repairs hold in shift, then slew, setup and hold in the functional mode, with
a hold margin of 5 ps (the 3.2 ps above, rounded up) and a setup margin of
5 ps, routes the nets of every changed cell again and reports before and after
in both modes. Shift is read first, because only the first mode that a session
names takes over its corners; the second gets scenes of its own for the
after-report. The top's route-stage hold margin went back to 10 ps.

A first version read shift second and repaired the functional mode twice
(432 buffers for nothing), and one read the shift constraints before
``clock_tree_built`` was set, which put the inputs at ideal clocks and added
1,551 hold buffers against a false -177.7 ps. Both were caught in the
before-reports and fixed.

Flow figures (extracted, SPEF read per corner; hold at FF, setup at SS):

=========================  ==================  ===================
figure                     before the ECO      after the ECO
=========================  ==================  ===================
partition shift hold       +2.4 ps             +6.6 ps
partition func hold        +8.5 ps             +8.5 ps
partition func setup       +21.8 ps            +21.7 ps
partition cells            29,244              29,757 (54.1%)
top lane pins hold         +6.0 ps             +22.9 ps
top core_clk hold          +16.7 ps            +16.7 ps
top core_clk setup         +18.4 ps            +18.1 ps
top cells                  36,556              36,950
=========================  ==================  ===================

The top's ECO also added 288 buffers on nets whose slew only the extracted
wires showed. With the route margin at 25 ps instead of 10 the top ended with
38,917 cells and the same hold at the lane pins after the ECO, so the lower
margin saved 1,967 cells. Router violations after the ECO: 0 at both levels.

Sign-off's slack check on the development top (``--only`` without ir and the
testbench groups, partition views from the same build):

=====================  ================  =================
figure                 288205c           after the ECO
=====================  ================  =================
setup, func SS         +8.9 ps           +20.5 ps
hold, func FF          +1.5 ps           +14.8 ps
hold, shift FF         (pass)            +14.8 ps
lane pins, func FF     +1.5 ps           +18.5 ps
=====================  ================  =================

Flat timing on the same layouts: func SS setup +10.9 ps (was +3.1), func FF
hold +8.4 ps, shift SS hold +24.7 ps.

Flat setup
----------

``flat-timing.rst`` gives the ten worst flat paths. All are processor-link
inputs into ``u_host.u_nav_in_skid``, and flat timing read each 5.8 ps worse
than the top's sign-off. The link budget counts from the register whose clock
arrival is nearest the mean: the top alone sees only its own 7,308 registers,
flat timing also the partitions' 20,472, and the reference register moves from
a top register at 437.3 ps to a partition register at 443.1 ps. Flat timing is
the correct reading, since the specification counts the link from the whole
block's insertion delay. The top's own constraints cannot see the partitions'
registers, so this is not fixed at its cause; the ECO's setup repair on
extracted wires left +10.9 ps flat, and the 5.8 ps offset is stated in the
integration notes.

Via stacks of the top's grid
----------------------------

Stacks from M5 to M8 as wide as the 2.0 um M8 strap left M6 pads 2.0 um tall
(M6.W.2 allows 640 nm) and, at the 78 nm cut pitch that V6 spacing needs, V7
cuts outside their M7 enclosure (V7.M7.EN.1). ``add_pdn_connect`` now builds
each stack as one column of at most six cuts (``-cut_pitch {0.2 0.078}
-max_rows 6``) in all three grids of the top. In a scratch layout the deck left
no judged marker on the 224 sampled windows, with IR 1.82% (VDD) and 1.58%
(VSS) against the top's 2.25% share. The development run's first 22 windows
showed none of the two rules either; the rules that stock blocks break too
(AUX, LIG.S.4-5, M4.S.5 and others) stay as before. The whole run is in
``signoff-4.rst``.
