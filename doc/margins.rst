.. ===========================================================================
.. margins.rst : setup margin of each stage of the flow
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

The ECO also keeps hold 5 ps clear of zero at every corner, because on run
signoff_04c it read 2.3 ps at FF where sign-off read 0.27 ps.

``make check-correlation`` checks that every loss of the current layout
stays within its stage's margin, beside the correlation of estimated and
extracted delay.

4. Final layout
===============

The losses of the final layout, gating run 4, are given below in ps, from
its correlation check. Sign-off's setup slack there is +25.48 ps. The last
columns give the loss at each of sign-off's 1,000 worst endpoints, as
median, 99th percentile and largest.

==============  ========  ======  =======  ======  ========  ======  =====  ======  ======  ======
Stage           Reported  Loss    Retimed  Loss    Critical  Median  P99    Max     Margin  Result
==============  ========  ======  =======  ======  ========  ======  =====  ======  ======  ======
Synthesis       1.50      -23.98  --       --      --        --      --     --      5       met
Placement       32.74     7.26    32.74    7.27    101.74    28.59   95.45  103.53  145     met
Clock tree      0.25      -25.23  -1.54    -27.02  -4.46     -10.51  32.44  69.68   80      met
Global route    -2.84     -28.32  -8.53    -34.01  -12.15    -10.28  12.12  34.21   40      met
Detailed route  2.12      -23.36  -7.65    -33.13  -6.41     -6.66   1.02   2.47    5       met
ECO             18.54     -6.94   18.54    -6.94   -6.41     -5.74   1.02   2.47    5       met
==============  ========  ======  =======  ======  ========  ======  =====  ======  ======  ======

The endpoints within 10 ps of sign-off's worst are projection buffer 0's
port register bits (``u_proj_buffer0.out_data``), from its ready input,
and placement's largest loss there is 101.74 ps. No stage's largest loss over the 1,000
worst endpoints exceeds its margin. In release 1.1 (closure run 13) the
clock tree's largest loss there was 86.94 ps, above its 80 ps margin.

5. Limits
=========

* Timing is checked at SS in the functional mode only. Hold and the shift
  mode are outside these margins.
* The margins rest on runs whose critical ends moved from run to run, from
  the calculator's product registers to ports and macros. A change that
  moves them again can need the margins derived anew.
* Synthesis's figure is its own estimate, against the constraints as
  written, after it has built with its margin.
