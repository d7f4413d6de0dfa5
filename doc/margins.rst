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
section 5. Every hold repair keeps setup at SS in view. At the clock tree
stage and at global route a hold cell must leave its path at the stage's
setup margin or above. In the ECO it must leave its path 15 ps above the
block's worst setup slack, and never below the ECO's margin, because
sign-off's critical ends lie within 10 ps of its worst slack and detailed
route must predict them within 5 ps.

``make check-correlation`` checks that every loss of the current layout
stays within its stage's margin, beside the correlation of estimated and
extracted delay.

4. Final layout
===============

The losses of the release 1.4 layout are given below in ps, from its
correlation check (hold repair run 7, the same layout as run 4). Sign-off's
setup slack there is +35.55 ps. The last columns give the loss at each of
sign-off's 1,000 worst endpoints, as median, 99th percentile and largest.

==============  ========  ======  =======  ======  ========  ======  ======  ======  ======  ======
Stage           Reported  Loss    Retimed  Loss    Critical  Median  P99     Max     Margin  Result
==============  ========  ======  =======  ======  ========  ======  ======  ======  ======  ======
Synthesis       2.34      -33.21  --       --      --        --      --      --      5       met
Placement       51.34     15.79   51.34    15.80   121.95    27.32   111.87  174.30  145     met
Clock tree      67.60     32.05   64.84    29.29   88.24     18.15   73.06   88.24   80      missed
Global route    23.65     -11.90  24.72    -10.83  10.15     -7.36   13.62   52.98   40      met
Detailed route  16.65     -18.90  12.91    -22.64  -1.50     -6.61   2.97    76.29   5       met
ECO             34.40     -1.15   28.11    -7.43   -1.59     -5.30   1.33    5.03    5       met
==============  ========  ======  =======  ======  ========  ======  ======  ======  ======  ======

The clock tree stage's critical loss is at the outer stub writer's port
register ``port_data[27]``, whose input paths take their hold cells at
global route. The clock tree stage's hold repair keeps its 80 ps of setup,
so its slack does not carry them. By the rule of section 2 the clock tree
stage would take 90 ps. With that margin (hold repair run 5) the clock
tree stage left more hold to the later stages, and the ECO could not
repair 32 ends of the tracklet parameter input above its floor. The margin
therefore stands at 80 ps, and the missed item is open in
``signoff/pending``. Global route and detailed route, which release 1.3
missed by 32 and 83 ps, are now within theirs. The other margins were not
lowered to the losses of this layout, since a margin is the most lost over
the runs that derived it.

5. Hold margin
==============

The block is handed off with at least 6 ps of hold slack at FF in every
mode, as sign-off times it. Flat timing of a chip can read hold inside a
block 4 to 6 ps worse than the block timed alone (release description,
section 3.5), so the block keeps the larger figure as its hand-off hold
margin, and the chip needs no margin of its own for it.

The ECO times OpenRCX's extraction of its DEF, as sign-off does. The
layout tool's own extraction, which the ECO used up to release 1.3, read
the clock trunks faster than OpenRCX, and on one layout put a register's
hold at FF 5.1 ps above sign-off's (hold repair 01, run 3). With OpenRCX's
SPEF read before the SDC, the layout tool and sign-off read the same
hold within 0.01 ps at the worst register and within 0.1 ps at the five
worst macro inputs (run 4).

==================  ======  ==============================================
Margin              Value   Use
==================  ======  ==============================================
Hand-off            6 ps    sign-off's hold slack at FF, in every mode
View                1 ps    the next whole picosecond above the gap found
Macro view          2 ps    added to the macros' clock pins' hold
                            uncertainty, the gap that release 1.3 found
                            at the macros' clock buffers
Global route, ECO   7 ps    ``repair_timing -hold -hold_margin`` at global
                            route and in each pass of the ECO
Removal             3 ps    the ECO removes a hold cell whose hold path
                            keeps 10 ps without the cell's delay
==================  ======  ==============================================

On the release 1.4 layout the ECO's last pass at FF read +7.05 ps and
sign-off +7.05 ps in both modes. The macro view margin was not found
again on that layout, but stays, since the layout was made with it.

6. Limits
=========

* Setup margins are checked at SS in the functional mode only. The shift
  mode is outside them.
* The margins rest on runs whose critical ends moved from run to run, from
  the calculator's product registers to ports and macros. A change that
  moves them again can need the margins derived anew.
* Synthesis's figure is its own estimate, against the constraints as
  written, after it has built with its margin.
