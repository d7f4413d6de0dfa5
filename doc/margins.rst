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
ECO             OpenRCX extraction               propagated    layout tool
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
Detailed route  5 ps    the ECO, this stage's repair on the routed database,
                        which repairs setup at SS to 16 ps, above the margin
ECO             5 ps    checked against sign-off
==============  ======  ==========================================================

The ECO repairs the gates' enables to the same margin, with 45 ps added to
the setup uncertainty of every gate's clock pin, so that each enable keeps
the 50 ps that plan 11.6 asks. The ECO's own setup figure counts that
allowance, and the retiming of its database by the margin check does not.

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

The losses of the release 1.9 layout are given below in ps, from the
correlation check of its release run, signoff_21 (run layout_04d).
Sign-off's setup slack there is +15.57 ps, and 51 of its endpoints lie
within 10 ps of it. The last columns give the loss at each of sign-off's
1,000 worst endpoints, as median, 99th percentile and largest. The check
retimes each stage's database as the stage read it: the ECO's with the
SDC read after its extraction, as the ECO and sign-off read it, and the
others with the SDC read before their parasitics. Read the other way, the
ECO's database of release 1.6 gave the tracklet parameter buffer's inputs
about 5 ps more than its own order, since the port budgets then counted
from another reference register.

==============  ========  ======  =======  ======  ========  ======  ======  ======  ======  ======
Stage           Reported  Loss    Retimed  Loss    Critical  Median  P99     Max     Margin  Result
==============  ========  ======  =======  ======  ========  ======  ======  ======  ======  ======
Synthesis       1.79      -13.79  --       --      --        --      --      --      5       met
Placement       37.82     22.25   37.82    22.25   40.38     39.96   108.38  275.90  145     met
Clock tree      16.99     1.42    9.13     -6.44   43.09     15.64   78.16   82.50   80      met
Global route    -8.40     -23.97  -8.40    -23.98  -16.74    -18.86  49.20   72.27   40      met
Detailed route  4.39      -11.18  4.39     -11.18  -8.23     -6.95   49.92   83.04   5       met
ECO             16.82     1.25    15.40    -0.18   0.11      -3.96   0.67    1.80    5       met
==============  ========  ======  =======  ======  ========  ======  ======  ======  ======  ======

Every stage keeps its margin at sign-off's critical ends, which are the
tracklet parameter buffer's input paths from ``tpar_ready``. The ECO's
clock trim keeps a swap only where the registers below it keep their
setup slack at SS, or 25 ps where they had more, and the ECO's setup
repair makes no cell smaller (plan 11.3). No margin was derived again.

On release 1.4 (hold repair run 7), the clock tree stage lost 88.24 ps at
its critical ends against its 80 ps. By the rule of section 2 it would
have taken 90 ps, but with that margin (hold repair run 5) the ECO could
not repair 32 ends of the tracklet parameter input above its floor, so
the margin stayed at 80 ps.

The ECO's threshold recovery of release 1.5 moves an SLVT cell to LVT only
where its setup paths keep 50 ps above the worst slack, so it makes no
critical end, and detailed route's loss at those ends stays its own. The
recovery of release 1.4 (hold repair run 8) had no such clearance, and
detailed route lost 39.47 ps there.

5. Hold margin
==============

The block is handed off with at least 6 ps of hold slack at FF in every
mode, as sign-off times it. Flat timing of a chip can read hold inside a
block 4 to 6 ps worse than the block timed alone (release description,
section 7.5), so the block keeps the larger figure as its hand-off hold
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

On the release 1.5 layout the two differ on some paths of ``tpar_ready``,
which end in AO22 gates whose arcs depend on the state of their other
inputs: the layout tool's timer read such a gate 2.4 ps faster than
OpenSTA from the same slew and load on run clock_01b (hand-off views,
section 6.2). The ECO's last pass read +6.79 ps at FF, short of its 7 ps
where neither a hold cell nor a swap kept the setup floors, and sign-off
+6.68 ps at ``skid_data[23]``. Where the hold cells
could not reach the margin without taking too much setup, the ECO swaps
cells on the hold path to a slower threshold (``flow/eco.tcl``); on run
clock_01c that took sign-off's hold at FF from +3.84 to +7.09 ps.

6. Limits
=========

* Setup margins are checked at SS in the functional mode only. The shift
  mode is outside them.
* The margins rest on runs whose critical ends moved from run to run, from
  the calculator's product registers to ports and macros. A change that
  moves them again can need the margins derived anew.
* Synthesis's figure is its own estimate, against the constraints as
  written, after it has built with its margin.
