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

A stage's loss is its slack less sign-off's. Three losses are taken for
each stage, and the margin is the next multiple of 5 ps above the largest.

* The stage's worst slack as the stage reported it, against sign-off's.
* The stage's worst slack with the fitted layer values of the layer RC fit,
  timed again from the stage's own database, against sign-off's.
* The largest loss at the critical endpoints, those within 10 ps of
  sign-off's worst slack, timed again in the same way.

The losses are those of one flow run (section 4). The table below gives
them in ps. The last columns give the loss at each of sign-off's 1,000
worst endpoints, as median, 99th percentile and largest.

==============  ========  =====  =======  =====  ========  ======  =====  ======  ======
Stage           Reported  Loss   Retimed  Loss   Critical  Median  P99    Max     Margin
==============  ========  =====  =======  =====  ========  ======  =====  ======  ======
Synthesis       10.41     19.83  --       --     --        --      --     --      20
Placement       10.24     19.66  13.81    23.23  38.22     23.48   87.51  135.09  40
Clock tree      2.11      11.53  6.30     15.71  23.77     -11.06  26.31  46.23   25
Global route    1.88      11.30  8.57     17.99  18.16     -3.37   16.38  25.54   20
Detailed route  -5.38     4.04   -5.38    4.04   4.04      -5.01   4.05   9.04    5
ECO             -5.38     4.04   -5.38    4.04   4.04      -5.01   4.05   9.04    5
Sign-off        -9.42
==============  ========  =====  =======  =====  ========  ======  =====  ======  ======

The two critical endpoints are the ``room`` registers of lanes 2 and 3
(-9.42 ps and -4.28 ps at sign-off), on the read of the lane's bin table.
Their losses come from three sources.

* Clock skew. The bin table's clock arrives 38 ps after that of the
  capturing register (27 ps once reconvergence pessimism is removed),
  which ideal clocks at placement cannot show. This is most of the
  placement margin.
* Long read nets. Each bin table's read data also runs some 150 um to the
  register file's read-back mux, with many vias and dense neighbours. The
  estimates under-read these nets by up to 10% of the path delay
  (Correlation 01 of the run records). The fitted layer values take out
  the former 10 to 16% excess of capacitance on average and no longer
  hide it, which is why the retimed losses exceed the reported ones.
* Extraction and timer. The layout tool's extraction reads 9% more
  capacitance than OpenRCX, and its timer chose the other transition at the
  worst endpoint. Route and ECO lose 4 ps to sign-off on this account.

The median losses after the clock tree are negative, since the estimates
read more capacitance than extraction on most nets. The large losses at
placement beyond the critical endpoints fall on endpoints with at least
9.8 ps of slack at sign-off.

3. Use in the flow
==================

The margins are applied as listed below.

==============  ======  ==========================================================
Stage           Margin  Use
==============  ======  ==========================================================
Synthesis       20 ps   checked only; synthesis takes no setup margin in this flow
Placement       40 ps   ``repair_timing -setup_margin`` in the placement script
Clock tree      25 ps   ``repair_timing -setup_margin`` in the clock tree script
Global route    20 ps   ``repair_timing -setup_margin`` in the global route script
Detailed route  5 ps    checked only; detailed route repairs nothing
ECO             5 ps    checked only; a setup repair in the ECO should take it
==============  ======  ==========================================================

Placement also times the 699 registers that the inputs reach with 121 ps
of setup uncertainty in place of the clock's 21 ps
(``::input_setup_uncertainty(place)``). The clock tree stage puts hold
cells behind the inputs, and the input paths lost a median of 94 ps from
placement to sign-off in run 03b, against 30 ps for the others.

``make check-correlation`` checks that every loss of the current layout
stays within its stage's margin, beside the correlation of estimated and
extracted delay.

The losses of the final layout, that of the whole sign-off run 04c
(``signoff_04.rst``, sign-off setup slack +28.43 ps), are given below in
ps, in the columns of section 2.

==============  ========  ======  =======  ======  ========  ======  =====  ======  ======  ======
Stage           Reported  Loss    Retimed  Loss    Critical  Median  P99    Max     Margin  Result
==============  ========  ======  =======  ======  ========  ======  =====  ======  ======  ======
Synthesis       1.10      -27.33  --       --      --        --      --     --      20      met
Placement       43.02     14.59   43.02    14.58   69.26     19.67   68.05  86.67   40      missed
Clock tree      1.86      -26.57  1.86     -26.57  22.51     -0.75   39.26  58.64   25      met
Global route    23.41     -5.02   22.08    -6.35   4.07      -4.58   6.74   19.69   20      met
Detailed route  21.25     -7.18   21.25    -7.19   -3.35     -6.45   4.02   12.23   5       met
ECO             21.25     -7.18   21.25    -7.19   -3.35     -6.45   4.02   12.23   5       met
==============  ========  ======  =======  ======  ========  ======  =====  ======  ======  ======

The 29 critical ends of this layout, those within 10 ps of sign-off's
worst slack, are mostly product registers of the calculator's multipliers.
Placement loses up to 69.26 ps there and misses its margin by 29.3 ps. The
clock tree and routing stages keep to theirs. By the rule of section 2 the
placement margin would become 70 ps. A larger margin changes the repair
that sets the losses, so the margin stays as it is until a run that uses a
new one has been measured, and the miss stands in ``signoff/pending``.

4. Run
======

The figures come from one flow run of commit bd383db with the port buffers
of the placement script's working tree, copied stage by stage so that the
flow could go on. The layer values were fitted on its final layout (RC
fit 01 of the run records). Sign-off's own timing in the build folder was
of an earlier layout, so the layout was timed in the way that sign-off
times it: OpenRCX extraction with the kit's via resistances, the functional SDC
read after the parasitics and with them read again after it, propagated
clocks and OCV, in OpenROAD at SS. On the layout that sign-off had read,
the same script gave sign-off's worst slack exactly (8.93 ps). The run of
``make check-correlation`` is Correlation 01 of the run records.

5. Limits
=========

* The margins rest on one run, whose sign-off setup slack is -9.42 ps.
  Larger margins change the repair that sets the losses, so they should be
  derived again from the first run that uses them.
* The synthesis figure comes from the former layer values and from
  synthesis's own estimate before repair.
* Timing is checked at SS in the functional mode only. Hold and the shift
  mode are outside these margins.
