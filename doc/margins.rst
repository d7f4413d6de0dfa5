.. ===========================================================================
.. margins.rst : setup and hold margins of the flow
.. ===========================================================================

===========================
windlass-tc stage margins
===========================

1. Stages and sign-off
======================

``windlass_tc`` closes setup at SS (0.63 V, 100 C) with 5% OCV derates and
21 ps of setup uncertainty on the 714.3 ps core clock. Each stage of the
flow repairs setup in its own view of the layout, and sign-off times the
routed block once more from OpenRCX extraction in OpenROAD. What a stage
sees differs from sign-off in the ways listed below.

==============  ===============================  ============  =======================
Stage           Parasitics                       Clocks        Timer
==============  ===============================  ============  =======================
Synthesis       synthesis's own layout estimate  estimated     synthesis
Placement       Steiner estimate                 ideal         layout tool
Clock tree      Steiner estimate                 propagated    layout tool
Global route    estimate from the guides         propagated    layout tool
Detailed route  layout tool's extraction         propagated    layout tool
ECO             layout tool's extraction         propagated    layout tool
Sign-off        OpenRCX extraction               propagated    OpenROAD
==============  ===============================  ============  =======================

The setup margin of a stage is the slack to which that stage repairs, so
that what is lost on the way to sign-off still leaves the block at zero or
above. The margins are read from ``flow/margins.tcl``.

2. Derivation
=============

A stage's loss is its slack less sign-off's. The loss that sets a margin is
the largest at sign-off's critical endpoints, those within 10 ps of
sign-off's worst slack, with each stage's own database timed again as the
stage times it and with the current layer values. The margin is the next
multiple of 5 ps above that loss, and never under 5 ps. A larger margin
changes the repair that sets the losses, so each margin was derived from a
run that used the margins before it, and the runs went on until every
stage's loss at the critical ends of the final layout lay within its
margin. The runs are Closure 01 of the run records (runs 2 to 8). The
margins were not changed after run 8. Closure runs 9 to 13 (Correlation 02
and RC fit 03 of the run records) were made with them and kept every stage
within its margin, and run 13 was the layout of release 1.1.

The clock gates of release 1.2 changed the tree, so the margins were
derived again on the first gated layout with sign-off timing, gating run 2
(Gating 01 of the run records). Placement lost 144.5 ps there, at the stub
writers' port registers, and detailed route lost -0.2 ps, so placement
takes 145 ps and detailed route 5 ps. The other stages' losses lay within
their margins, which stand. Gating runs 3 and 4 were made with the new
margins, and run 4, the final layout (section 4), keeps every stage within
its margin.

===============  ==========  ============================================
Stage            Margin      Set from
===============  ==========  ============================================
Synthesis        5 ps        its loss is negative (-27.6 ps in run 8),
                             so the least margin
Placement        145 ps      144.5 ps in gating run 2
Clock tree       80 ps       79.0 ps in run 6
Global route     40 ps       37.3 ps in run 7
Detailed route   5 ps        its loss is negative (-0.2 ps in gating
                             run 2), so the least margin
ECO              5 ps        its loss is negative (-7.0 ps in run 8),
                             so the least margin
===============  ==========  ============================================

Most of the losses come from hold cells. From run 3 on, sign-off's
critical ends were ports and macros, whose inputs the clock tree and
global route stages and the ECO pad with hold cells after the earlier
stages have judged them. At FF the port registers' clocks arrive up to
48 ps after the register from which the port budgets count, and a hold cell
in front of a macro input cost up to 95 ps at SS. Placement sees ideal
clocks and no hold cells, so its margin is the largest. It also times the
registers that the inputs reach, and the macros, with 121 ps of setup
uncertainty in place of the clock's 21 ps (``::input_setup_uncertainty``
and ``::macro_setup_uncertainty``). Twice the input allowance, with more at
the clock tree stage, left placement 78 ps short and sign-off at 3 ps in
run 5, so it was not kept.

3. Use in the flow
==================

Every stage applies its margin, as listed below.

==============  ======  ==========================================================
Stage           Margin  Use
==============  ======  ==========================================================
Synthesis       5 ps    added to the clocks' setup uncertainty while it builds
Placement       145 ps  ``repair_timing -setup_margin`` in the placement script
Clock tree      80 ps   ``repair_timing -setup_margin`` in the clock tree script
Global route    40 ps   ``repair_timing -setup_margin`` in the global route script
Detailed route  5 ps    ``repair_timing -setup_margin`` in the ECO, which is this
                        stage's repair on the routed database
ECO             5 ps    checked against sign-off
==============  ======  ==========================================================

Hold is repaired at global route and in the ECO to the hold margin of
section 5.

``make check-correlation`` checks that every loss of the current layout
stays within its stage's margin, beside the correlation of estimated and
extracted delay.

4. Final layout
===============

The losses of the release 1.3 layout are given below in ps, from its
correlation check (run record Hand-off 01, section 6). Sign-off's setup
slack there is +9.51 ps. The last columns give the loss at each of
sign-off's 1,000 worst endpoints, as median, 99th percentile and largest.

==============  ========  ======  =======  ======  ========  ======  ======  ======  ======  ======
Stage           Reported  Loss    Retimed  Loss    Critical  Median  P99     Max     Margin  Result
==============  ========  ======  =======  ======  ========  ======  ======  ======  ======  ======
Synthesis       4.00      -5.52   --       --      --        --      --      --      5       met
Placement       45.69     36.18   45.69    36.17   95.92     49.90   109.94  279.96  145     met
Clock tree      -1.26     -10.77  -1.26    -10.77  49.98     10.07   58.59   78.07   80      met
Global route    -0.45     -9.96   -23.65   -33.17  72.07     -6.37   36.30   72.07   40      missed
Detailed route  -2.20     -11.71  -16.02   -25.53  88.32     -4.21   36.47   88.32   5       missed
ECO             5.74      -3.77   5.74     -3.77   -3.09     -5.72   2.33    6.31    5       met
==============  ========  ======  =======  ======  ========  ======  ======  ======  ======  ======

Sign-off's critical ends are now inner bin 1's read address, from lane 1's
reach masks. The ECO's FF pass puts hold cells on the macro's address
inputs in a session that times FF alone, which takes 91.5 ps of setup at
SS there after the routed database was judged, and the ECO's SS pass then
repairs setup to +5.74 ps. The rule of section 2 would give global route
75 ps and detailed route 90 ps, but neither stage's repair reaches the
hold cells that the ECO adds after it, so the margins stand as listed and
the missed items are open in ``signoff/pending``. In release 1.2 (gating
run 4) every stage lay within its margin, with a largest critical loss of
101.74 ps at placement.

5. Hold margin
==============

The block is handed off with at least 6 ps of hold slack at FF in every
mode, as sign-off times it. Flat timing of a chip can read hold inside a
block 4 to 6 ps worse than the block timed alone (release description,
section 2.5), so the block keeps the larger figure as its hand-off hold
margin, and the chip needs no margin of its own for it.

The stages repair hold in the layout tool's view, which read hold better
than sign-off on the same layout. On the release 1.2 layout the ECO's last
pass at FF read +5.19 ps where sign-off read +2.97 ps. The two views were
compared on that layout, corner by corner, and differ as listed below.

==================  ==============================================  ==========
Source              Finding                                         Hold gap
==================  ==============================================  ==========
Parasitics          one set of extraction rules serves every        --
                    corner in both views, and the layout tool's
                    extraction read the worst path 0.22 ps better
                    than OpenRCX's                                  0.22 ps
Derates             both read the mode's SDC, with 5% OCV and 10%   none
                    on the macros
Clock arrivals      the layout tool's delay calculation gave the    2.0 ps
                    tracklet parameter buffer's macro clock buffer
                    25.65 ps where sign-off's gave 27.52 ps, on
                    the same SPEF (50.7 fF on two macro clock
                    pins)
Other ends          3,192 hold ends timed by both: flip-flops       0.16 ps
                    within 0.16 ps, macro inputs 0.29 ps on
                    average and 2.01 ps at most
==================  ==============================================  ==========

The layout tool has a single delay calculator, so the gap at the macros'
clock buffers cannot be removed in its view. The stages therefore repair
hold to the hand-off margin plus a view margin of 3 ps, the next whole
picosecond above the largest gap found (2.0 and 0.22 ps).

==================  ======  =============================================
Margin              Value   Use
==================  ======  =============================================
Hand-off            6 ps    sign-off's hold slack at FF, in every mode
View                3 ps    the layout tool's view against sign-off's
Global route, ECO   9 ps    ``repair_timing -hold -hold_margin`` at global
                            route and in each pass of the ECO
==================  ======  =============================================

On the release 1.3 layout the ECO's last pass at FF read +9.13 ps and
sign-off +7.77 ps in both modes (release run signoff_08), a gap of
1.36 ps within the view margin.

6. Limits
=========

* Setup margins are checked at SS in the functional mode only. The shift
  mode is outside them.
* The margins rest on runs whose critical ends moved from run to run, from
  the calculator's product registers to ports and macros. A change that
  moves them again can need the margins derived anew.
* Synthesis's figure is its own estimate, against the constraints as
  written, after it has built with its margin.
