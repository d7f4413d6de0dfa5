.. ===========================================================================
.. correlation_02.rst : estimate misses by class, and the attempts at each
.. ===========================================================================

=================================================================
Correlation 02: the estimates' misses by class, closure runs 9-15
=================================================================

1. Runs
=======

Release 1.0 (run signoff_05, the layout of closure run 8) missed the
specification's 5% on 22 of the 1,000 worst paths with the placement
estimate and on 3 with the global-route estimate. Seven layouts were made
after it, closure runs 9 to 15, each by the flow at eight threads (run 11
at six), which reruns every stage whose inputs changed, and each was judged
by ``make check-correlation``. Every
path that missed was then timed stage by stage under extraction and under
both estimates with ``checks/path_parasitics.tcl`` and
``checks/path_parasitics.py``, which also give each net's routed length by
layer, its vias, its Steiner and guide lengths and its coupling share. The
runs are listed below.

=======  ========================================================  ==========
Run      Change                                                    Values
=======  ========================================================  ==========
8        release 1.0 (signoff_05)                                  RC fit 02
9        fixed pin plan                                            RC fit 02
10       layer values fitted on run 9                              fit of 9
11       placement values from long nets, pin vias apart           fit of 10
12       a buffer after every delay cell that drives over 10 um    fit of 10
13       placement repeaters every 60 um instead of 100            fit of 12
14       layer values fitted on run 13                             fit of 13
15       layer values fitted on run 14                             fit of 14
=======  ========================================================  ==========

A second series, lane regions 1 to 6, was made in a separate build from the
commit and layer values of run 10 and did not go past global route
(section 4.4).

2. Classes and causes
=====================

The paths that missed on the release layout fall into the four classes
below. In every class a few nets of 30 to 160 um carry the error, and short
nets agree within a few percent.

==============================  =======  ======  ==========================================
Class                           Place.   Global  Cause
==============================  =======  ======  ==========================================
Ports through hold cells        6        0       weak delay cells and port buffers on long
                                                 nets; the pins stood up to 80 um from the
                                                 logic behind them
Bin table 3 to lane 3           3        3       a 154 um read net that the router moved
                                                 from the guide's M6 to M2 and M4 with 114
                                                 vias (5.02 against 2.47 kilohm)
Stub writer and reach masks     3        0       the placer put every lane's reach masks
                                                 in the east half, up to 270 um from their
                                                 lane; long vertical runs priced at twice
                                                 their resistance
Other long nets                 10       0       nets of 30 to 90 um in the middle band,
                                                 with 64 to 80% coupling, at 0.20 to 0.23
                                                 fF/um against the estimate's 0.183
==============================  =======  ======  ==========================================

The capacitance per um of routed wire rises with a net's length, from 0.155
fF/um on short nets to 0.191 fF/um on nets over 80 um, because the coupling
share rises from 36% to 61%. Over the macro rows, where a wire has few
neighbours, long nets extract at 0.12 to 0.14 fF/um. One value a direction,
which is all that the placement estimate takes, cannot follow both, and a
weak driver turns the difference into slew and into the next cell's delay.

3. Results
==========

The table below gives the paths over 5% and the worst error of each class,
placement estimate first and global-route estimate second, in each run.

=======  ============  =============  =============  =============  =============  ========  =======
Run      Ports         Table 3        Reach masks    Other          All            Setup     Hold
=======  ============  =============  =============  =============  =============  ========  =======
8        6 (-11.2%)    3 (-6.8%)      3 (+8.3%)      10 (-8.6%)     22 (-11.2%)    +28.56    +2.94
         0             3 (-8.7%)      0              0              3 (-8.7%)
9        10 (+12.4%)   0              3 (+6.6%)      8 (-8.2%)      21 (+12.4%)    +42.20    +4.93
         0             0              1 (+5.1%)      1 (+5.6%)      2 (+5.6%)
10       29 (+11.4%)   0              1 (-5.1%)      15 (-9.6%)     45 (+11.4%)    +31.40    --
         2 (-5.7%)     0              0              3 (-9.5%)      5 (-9.5%)
11       65 (+9.8%)    0              3 (+5.7%)      2 (-5.6%)      70 (+9.8%)     +25.73    --
         1 (+5.4%)     0              0              2 (+5.8%)      3 (+5.8%)
12       4 (-6.7%)     0              0              9 (-10.3%)     13 (-10.3%)    +22.77    --
         3 (-9.9%)     0              0              13 (+13.1%)    16 (+13.1%)
13       10 (-11.5%)   2 (-9.7%)      1 (-5.1%)      4 (-10.6%)     17 (-11.5%)    +32.74    --
         2 (-6.1%)     2 (-7.3%)      0              0              4 (-7.3%)
14       7 (+11.4%)    1 (-5.8%)      0              16 (-8.0%)     24 (+11.4%)    +44.89    +3.27
         2 (+8.0%)     0              20 (+6.7%)     1 (+5.7%)      23 (+8.0%)
15       8 (+6.7%)     0              5 (+9.4%)      23 (-9.7%)     36 (-9.7%)     +17.13    +4.76
         2 (+6.6%)     0              1 (+5.2%)      6 (+6.7%)      9 (+6.7%)
=======  ============  =============  =============  =============  =============  ========  =======

Setup is the worst slack at SS and hold the worst at FF, in ps. Runs 9, 14
and 15 were timed by sign-off's slack check and the release by the whole
sign-off. The release 1.1 run, signoff_06, rebuilt run 13's layout byte for
byte from a clean checkout, and its check gave run 13's figures again. The other runs' setup is the project's own timing of the same
extraction (``checks/extracted_slack.tcl``), and their hold was not timed.

4. Attempts
===========

4.1 Fixed pin plan (ports)
--------------------------

The release's port paths ran from pins that the pin placer had put up to
80 um from the logic behind them. With every stream over the logic or macro
that takes or drives it (run 9), the port nets are 1 to 7 um long, for
example ``proj1_ready`` at 6.3 um. The error moved to the delay cells
behind the ports: in run 11 a ``HB1xp67`` at the input buffer of
``proj1_ready`` drove 22 um to three loads, with 6.3 fF on the placement
estimate against 5.1 fF extracted, and took 85.9 ps against 73.5. That one
net gave 62 of run 11's 70 misses.

4.2 Delay cells buffered (ports)
--------------------------------

Hold repair puts its delay cells at the driver's end of a net. Every delay
cell that drives more than 10 um of net (by the box of its pins) now gets a
``BUFx2`` beside it, after hold repair at the tree stage, at global route
and in each ECO pass (``buffer_delay_cell_nets`` in ``flow/port_hold.tcl``).
Run 12 buffered 62 delay cells at the tree stage and one at global route.
The ``proj1_ready`` class fell from 62 misses to 1. What remains in the
ports class are the ``tpar_data`` outputs (INVx1 port drivers over 20 um on
M5 beside the supply straps) and the ``scan_out`` ports, whose chains end
in their band of the strip up to 300 um from the west edge.

4.3 Layer values fitted on the final layout
-------------------------------------------

The layer values were fitted on each layout and used for the next (runs 10
to 15), with two changes of method that RC fit 03 of the run records
describes. The placement values are fitted on nets of 10 um and more, with
the vias of pin access as a term of their own. Fitted with the length
alone, those vias had gone into the vertical resistance, which priced the
long M5 and M7 runs over the macro rows at twice their resistance (the
stub and reach-mask paths of class B in the diagnosis, +5 to +8%). On the
layout of run 9 this fit alone took the placement misses from 21 to 13,
fitted and judged on the same layout.
The global-route values leave out nets whose guides are over twice their
route. Between two fits the values still moved by up to 10.6%, so the
iteration did not settle within its 5% (RC fit 03).

4.4 Lane regions (table 3, reach masks)
---------------------------------------

Each lane's pair engine was held in its own slice by a placement region,
with lanes 2 and 3's bin tables turned to MY to face their lane. The
placer closes every region that holds cells to all other cells, whatever
its type, so the regions acted as fences. The results are given below, in
ps of setup at SS, against run 10 as the baseline. Run 1 stopped in global
placement (GPL-0301), because the lanes' logic without names had to fit
outside the slices.

========  ======================================  ========  ========  ========  ==========
Run       Regions                                 Place     Tree      Global    Overflow
========  ======================================  ========  ========  ========  ==========
base      none                                    +40.31    +4.88     +0.60     3
1         lane registers                          stopped   --        --        --
3, 5      lane logic, macros and new cells        -22.44    -31.33    -59.25    920
4         reach masks alone                       +4.16     -6.75     -8.09     1,668
6         as 5, tree buffers join their lane      -22.44    -21.46    -57.78    183
========  ======================================  ========  ========  ========  ==========

Whole-lane regions turn the long lane-internal nets into long nets between
each lane and the centre, where the outer bins, the crossbar and the
calculator stand: nets over 30 um rose from 4,508 to 6,026, and the
calculator moved from the west end into the centre. The tree builder's
buffers join no region, so all 709 stood outside the lanes and the clock
spread rose to 159 ps. Regions for the reach masks alone cost 8.7 ps at
global route, but lanes 0 and 1's other logic drifted 110 to 165 um from
their masks and global route overflowed on 1,317 edges. Neither variant was
kept. The mean place of each lane's readers therefore stays where the
placer puts it, and bin table 3's read net is long in some runs (13, 14)
and short in others (9 to 12).

4.5 Repeaters every 60 um (long nets)
-------------------------------------

Placement buffers nets longer than 60 um instead of 100 um (run 13). The
global-route misses fell from 16 to 4 and the placement misses rose from 13
to 17, within the spread that the runs show from one layout to the next.

4.6 Via resistance in the estimate (table 3)
--------------------------------------------

The global-route estimate already prices the guides' vias at the kit's
values (``set_layer_rc -via`` in ``flow/layer_rc.tcl``). On the release
layout, bin table 3's read net had 110 um more of M2 and M4 in its route
than in its guide, and about 90 vias more, so its resistance to the first
reader was 5.02 kilohm against 2.47 estimated. The difference lies in wire
and vias that the guides do not hold, so no via or layer value can price
them without pricing every other net's guides wrong. The same path in
lanes 0 and 1, whose readers stand 10 to 12 um from the table, is within
1%. No change was made to the estimate for this class.

5. What limits it
=================

From run 12 on, between 13 and 36 paths miss with the placement estimate
and between 4 and 23 with the global-route estimate, with the worst error
between 7 and 13%. Which nets miss changes from run to run, because a
layout's few longest nets decide it. Each miss comes from a long net whose
capacitance per um differs from the mean by 20 to 40% with its neighbours,
or from a net that the router moved to other layers than its guide, and
neither estimate can see either. The best run is 13, with 17 and 4
misses. The item stays in ``signoff/pending``.

6. Not checked
==============

The lane regions were judged at placement, tree and global route only,
with one placement seed. Runs 10 to 13 were not timed at FF, but run 13 was in its release run. The
cause of each class was read from the paths of the release layout and of
runs 11 and 12, and the later runs' misses were classed by their start and
end points alone.
