.. ===========================================================================
.. rc_fit_03.rst : layer values fitted on each layout in turn
.. ===========================================================================

================================================================
RC fit 03: layer values fitted on each layout, closure runs 9-15
================================================================

1. Runs
=======

``make rc-fit`` was run on the final layout of each of closure runs 9 to
15, and each fit's values were used for the next run, so that the values
are fitted on a layout that they made. The iteration was to end when no
value moved by 5% or more between two fits. Each fit took about 2 min on 4
threads. The values of ``flow/layer_rc.tcl`` for release 1.1 are the fit of
run 12, with which the final layout, run 13, was made.

2. Method
=========

Two changes were made to ``flow/fit_layer_rc.py`` during the series.

* From the fit of run 10 on, the placement values are fitted on the 11,700
  or so nets whose Steiner tree is 10 um or more, whose wire delay counts,
  and the resistance takes the via stacks of pin access as a term of its
  own for each pin (55 ohm a pin in every fit). The estimate leaves that
  term out, since a path passes only two of them. Fitted with the length
  alone, the stacks had gone into the vertical value, 0.0565 kilohm/um
  against 0.025 now, which priced the long M5 and M7 runs at twice their
  resistance.
* From the fit of run 13 on, the global-route values leave out the nets
  whose guides are over twice their route, 145 on run 13. The ECO's
  incremental global routes leave overlapping guides on a few nets, up to
  six times the route, and with them in the fit the capacitance of M2, M5
  and M7 came out below zero.

3. Values
=========

The fitted values are listed below, in kilohm and fF per um. The column
of a run holds the fit on its layout, and the next run used them.

======  ==  =========  =========  =========  =========  =========  =========
Layer       Run 9      Run 10     Run 12     Run 13     Run 14     Run 15
======  ==  =========  =========  =========  =========  =========  =========
M2      R   0.0265     0.0231     0.0243     0.0253     0.0280     0.0307
M2      C   0.1813     0.1933     0.1916     0.1906     0.1780     0.1832
M3      R   0.0366     0.0376     0.0387     0.0370     0.0375     0.0360
M3      C   0.1283     0.1256     0.1222     0.1246     0.1252     0.1324
M4      R   0.0185     0.0172     0.0172     0.0177     0.0190     0.0190
M4      C   0.1730     0.1785     0.1759     0.1750     0.1707     0.1723
M5      R   0.0239     0.0238     0.0236     0.0227     0.0233     0.0228
M5      C   0.1476     0.1515     0.1503     0.1477     0.1441     0.1519
M6      R   0.0123     0.0122     0.0122     0.0128     0.0123     0.0120
M6      C   0.1587     0.1599     0.1603     0.1669     0.1656     0.1600
M7      R   0.0190     0.0185     0.0186     0.0181     0.0173     0.0176
M7      C   0.1494     0.1565     0.1510     0.1536     0.1516     0.1559
Horiz.  R   0.0201     0.0168     0.0167     0.0176     0.0177     0.0185
Horiz.  C   0.1930     0.1948     0.1937     0.1989     0.1946     0.1985
Vert.   R   0.0590     0.0254     0.0256     0.0243     0.0248     0.0247
Vert.   C   0.1360     0.1394     0.1343     0.1355     0.1318     0.1363
======  ==  =========  =========  =========  =========  =========  =========

The run 9 column has the former placement method and run 11 was not
fitted, since run 12 differs from it only after placement. The largest
move between a fit and the values that its run used is given below.

=======  ==========  ================  =====================================
Run      Values of   Largest move      Next largest
=======  ==========  ================  =====================================
12       run 10      +5.2% (M2 R)      +3.6% (vertical C)
13       run 12      +5.5% (horiz. R)  -5.2% (vertical R)
14       run 13      +10.6% (M2 R)     +7.3% (M4 R)
15       run 14      +9.9% (M2 R)      +5.8% (M3 C)
=======  ==========  ================  =====================================

4. Result
=========

The iteration did not settle within 5%. Every value but M2's resistance
stays within about 7% of its mean over the series, and moves up and down
from run to run as each layout's longest nets change. M2's resistance rose
from 0.0231 to 0.0307 over the last four fits, towards the 0.0311 that its
routed wire carries, because M2 carries short hops whose guides lie on
other layers. The fit of run 13 moved the values that made run 13 by at
most 5.5%. Runs 9 to 13 kept every stage within its margin, while runs 14
and 15, made with the later fits, missed the clock tree's margin (91.7 ps
against 80), and placement's and the ECO's (125.2 against 125 ps, and 8.8
against 5 ps). Run 13 is therefore the final layout, and the later values
were not kept.

5. Not checked
==============

A fit on the nets of two layouts together, which would halve the spread
between fits, was not tried. The fits of runs 10 and 12 kept every net in
the global-route fit.
