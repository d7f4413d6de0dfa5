.. ===========================================================================
.. clock_02.rst : insertion delay, setup at SS and correlation, release 1.9
.. ===========================================================================

==============================================================
Clock 02: SLVT upper tree levels and the ECO's setup aim
==============================================================

1. Cause
========

Release 1.8 (run signoff_20, layout_03e) read setup at SS +6.71 ps, a mean
``clk_core`` arrival at SS of 340.8 ps and 45 and 1 paths over 5% in the
correlation check, against release 1.5's listed +13.76 ps, 335.9 ps and 8
and 6 paths. The three were traced on a rebuild of that layout, which
repeated its figures exactly.

Setup at SS. The limiting ends are the 132 registers that ``tpar_ready``
reaches in the tracklet parameter buffer. Sign-off counts the input from
the port budgets' reference register's late arrival and the capture
register's early one. At SS the two registers lie within 1 ps of each
other midway, but early and late arrival differ by 71 to 73 ps over the
whole insertion delay, and no common path is credited to a port. Two hold
cells stand on the input's shared part, ahead of and behind its input
buffer, for the skid registers' hold at FF (+8.48 ps). They add 25.3 ps
at FF and 58.6 ps to the setup path at SS. The ECO repaired setup only
below detailed route's 5 ps margin, so nothing took those paths further.

=======================================  ==========  ==========
End, release 1.8 layout (ps)             Setup SS    Hold FF
=======================================  ==========  ==========
``u_tpar_buffer.fetched_valid``          +6.71       +28.04
``u_tpar_buffer.skid_valid``             +8.34       +27.17
``u_tpar_buffer.out_data[36]``           +11.64      +15.21
``u_tpar_buffer.skid_data[25]``          +12.03      +11.18
``u_tpar_buffer.skid_data[21]``          +16.38      +8.48
=======================================  ==========  ==========

Insertion delay. The trunk's inverters are SLVT, but the taps, drivers,
level-1 buffers and leaves below them were LVT and the gates RVT. The
local levels add about 200 ps at SS.

Correlation. The paths over 5% come in families that share one long net,
whose placement estimate misses the extracted delay the same way on every
path through it. On release 1.8, 19 paths from ``stub_outer_valid`` read
5 to 6.5% slow: the input buffer's net and the next one run 35 and 47 um
on M6 with 37% and 54% of their capacitance to neighbours, and extraction
gives them 4.2 and 6.9 fF where the placement estimate gives 7.2 and 10.4
fF. Twelve paths from lane 1's queue into lane 3 read fast, through long
nets with 60% to 77% of coupling. The fitted values hold the median error
at +0.10%, and each net's capacitance scatters by 47% (95th percentile)
about them with its neighbours. Which families fall among the 1,000 worst
paths depends on each layout's slack.

2. Runs
=======

Each run is the flow from the clock tree stage on release 1.6's
placement, from the ECO in run layout_04c and from synthesis in run
layout_04e, at eight threads, judged by the
partial sign-off (``make signoff-timing``), ``make check-correlation``,
``make check-skew`` and, where given, sign-off's clock check. Runs
layout_04a to 04d were made at once in separate folders.

==========  ===================================================================
Run         Change
==========  ===================================================================
layout_04a  taps, drivers and the gates' buffers in SLVT (``flow/cts.tcl``)
layout_04b  the input registers' lead raised from 5 to 15 ps at SS
layout_04c  the ECO repairs setup at SS up to 16 ps (``flow/eco.tcl``), on
            release 1.8's routed database
layout_04d  layout_04a and layout_04c together, taken
layout_04e  layout_04d with the layer values refitted on its own layout
            (``make rc-fit``), the flow from synthesis, whose estimate reads
            them
==========  ===================================================================

Setup and hold are sign-off's, the spread that of the views, and the loss
that of each stage at sign-off's critical ends. The mean arrival is
sign-off's clock check where a run has one, otherwise a session of its own
on the correlation check's extraction, which reads release 1.8's layout at
340.75 ps against sign-off's 340.8.

==================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                              1.8         04a         04b         04c         04d         04e
==================================  ==========  ==========  ==========  ==========  ==========  ==========
Setup at SS (ps)                    +6.71       +12.68      +8.73       +17.63      +15.57      +8.29
Hold, worst corner (ps)             +7.01       +6.84       +7.05       +6.83       +7.07       +7.09
Mean arrival at SS (ps)             340.8       322.8       341.0       340.8 [1]_  322.8       not read
Spread SS/TT/FF (ps)                55.1/53.4/  46.2/50.4/  48.1/46.1/  55.0/53.4/  46.2/50.4/  70.1/69.3/
                                    56.0        53.9        52.4        55.9        53.9        71.1
Paths over 5%, placement and        45 and 1    55 and 4    43 and 9    41 and 2    67 and 3    13 and 18
global route
Clock tree stage's loss (80 ps)     7.81        43.35       59.32       13.55       43.09       2.38
Global route's loss (40 ps)         -10.13      -17.27      -11.20      32.33       -16.74      -6.69
Detailed route's loss (5 ps)        -19.04      -8.04       4.59        0.99        -8.23       -7.93
ECO's loss (5 ps)                   -0.09       1.03        -1.21       -0.06       0.11        3.56
==================================  ==========  ==========  ==========  ==========  ==========  ==========

.. [1] The clock tree of run layout_04c is that of release 1.8; its mean
   was not read again.

Run layout_04a takes about 18 ps off the mean at every corner (322.8,
256.6 and 222.5 ps at SS, TT and FF) and narrows the spread, since the
ECO's trim can still speed the late LVT leaves. Shorter insertion also
shortens the early-to-late difference on the port paths, and setup at SS
rose to +12.68 ps. Run layout_04b's lead moved the input registers by
about 1 ps at SS, since the leaves that the trim can size are already
near their largest, and setup rose by 2 ps. Run layout_04c showed that the
ECO reaches +16 ps at SS on the tracklet parameter buffer's paths by
threshold swaps and sizing, with hold at the hand-off margin and every
stage margin kept. Run layout_04d keeps both, and hold cells on input
paths fall from 374 at global route to 254 after the ECO (2,389 in all,
``make hold-cells``). Every gate's enable keeps 62.10 ps or more at SS
(``make gating-slack``).

In run layout_04e the refit moved the horizontal placement capacitance up
by 2.7% and the vertical down by 3.1%. Synthesized and placed again with
those values, the layout read 13 and 18 paths over, its core clock spread
70.1 ps at SS against the 60 ps limit, and its ECO stopped at +8.25 ps on
a read path from the third bin table into lane 3, which threshold swaps
and sizing could not shorten. Timed on run layout_04d's own layout, the
refitted values gave 57 and 3 paths over. Neither was kept.

3. Correlation of run layout_04d
================================

Of the 67 paths over 5% at placement, 35 run from ``u_reg_file.run`` to
the calculator's table entry gates' enables (``corr_entry[*]``), read 5
to 7% fast. The path crosses the strip through five inverters about 55 um
apart on M6, whose nets carry 50% to 77% of coupling: extraction gives
one of them 14.1 fF where the placement estimate gives 11.2 fF. The
same paths, with 72 to 80 ps of slack, lay outside the 1,000 worst on
release 1.8's layout, whose 1,000th path had 69.5 ps of slack against
81.9 ps in the release run. The global route estimate keeps within 5% on
all but 3.

The placement estimate of each net was then set beside its extraction on
the release run's layout (``flow/write_estimates.tcl`` with the committed
layer values, against the correlation check's SPEF), by the estimate's
wire capacitance. The ratio is extracted over estimated capacitance, as
the sum over the nets of each band and as the 5th, 50th and 95th
percentiles of the nets.

==========================  =======  =========  =====  ======  =====
Estimated capacitance       Nets     Sum ratio  P5     Median  P95
==========================  =======  =========  =====  ======  =====
below 2 fF                  73,209   0.973      0.57   0.92    1.29
2 to 10 fF                  9,054    0.991      0.70   0.98    1.30
10 to 20 fF                 2,008    1.025      0.71   1.02    1.32
20 fF and more              355      1.020      0.76   1.01    1.32
==========================  =======  =========  =====  ======  =====

The estimate carries no bias with length beyond 3%: long nets scatter by
about 30% either way, as short ones do, so a correction of the estimate
by length would not take the families' nets back within 5%. Their error
comes from each net's neighbours, which the placement estimate cannot
see.

4. Views check
==============

On run layout_04d the views' slack session picked another register near
the mean as the port budgets' reference than sign-off did, 1.05 ps later
at SS, and read setup 16.60 ps against sign-off's 15.57 ps, outside the
1 ps tolerance. The check now counts the port budgets from sign-off's
reference registers, which its ``sta.tsv`` names for each mode and
corner, and read 15.57 ps. With the reference rows taken out of that file
the session stops with an error, and with no sign-off folder make stops
before timing.

5. Release run
==============

Run signoff_21 is ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone of ``c24075e``, which holds run layout_04d's flow and views, with
an empty HOME at eight threads; it took 40 min 1 s. The clean build
repeated run layout_04d: setup at SS +15.57 ps, hold +7.07 ps at FF, a
mean ``clk_core`` arrival of 322.8, 256.6 and 222.5 ps at SS, TT and FF,
a spread of 46.2, 50.4 and 53.9 ps, and 67 and 3 paths over 5% at
placement and global route. Sign-off gave ``SIGNOFF OPEN`` with 28
checks passed and ir open under its ``tool:`` row (8.98% on VDD and
8.20% on VSS). Its port skew is 20.8 ps at FF, within 35.7 ps, and its
clock slew 51.1 ps at TT. Every stage kept its margin at sign-off's 51
critical ends, all at ``tpar_ready``, and the views' netlist and SPEF
read every slack equal to sign-off's. The input paths carry 254 hold
cells and every gate's enable keeps 62.10 ps or more at SS (``make
hold-cells`` and ``make gating-slack`` on the release run's build).

6. Not checked
==============

* The refit was tried on one layout only.
* The mean arrival of run layout_04e was not read.
* No change to the routing of the long coupled nets, such as wider
  spacing, was tried; with the estimate fitted to the present coupling it
  would move those nets' error the other way.
