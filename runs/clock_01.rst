.. ===========================================================================
.. clock_01.rst : planned clock distribution, release 1.5
.. ===========================================================================

===============================================
Clock 01: a clock distribution for the strip
===============================================

1. Cause
========

Release 1.4 handed the core clock's 14,674 flip-flops to the tree
builder, which balanced the gated branches against the free registers by
delay: 511 buffers in 7 to 10 levels, 36,337 um of clock wire, a latency
of 368 to 383 ps at the clock tree stage and 2,290 copies of the gates'
buffers. Sign-off put the clock network at 8.18 mW of the block's 14.82 mW
of logic power at the workload (run signoff_09), and the tree above the
gates alone at 6.09 mW. Release 1.5 builds the clock from the floorplan
instead (plan section 11): an inverter trunk along the strip to eight tree
ends, taps per slice, and local trees of drivers, gates, level-1 buffers
and leaves, sized level by level to a common arrival. No repair touches
the tree afterwards.

2. Trials at the clock tree stage
=================================

Each structure was first built on release 1.4's placement in a session of
its own, and judged by the spread of the core clock's arrival (midway
between early and late, over flip-flops and macro clock pins, every third
flip-flop sampled) on estimated wires, and by the clock group's power at
TT with the timer's default activity. Release 1.4's tree gives 41.5 ps at
SS and 12.7 mW on the same terms.

=====  ==========================================================  =========  =========  ===========  ==========
Trial  Structure                                                   Spread SS  Spread FF  Mean SS      Clock, TT
=====  ==========================================================  =========  =========  ===========  ==========
T1     buffer trunk, tree builder below each tap                   132 ps     130 ps     364 ps       not run
T2     buffer trunk (BUFx24), planned local trees                  218 ps     124 ps     341 ps       not run
T3     inverter spine with drops to the taps                       105 ps     81 ps      321 ps       not run
T4     balanced inverter trunk, planned local trees                92 ps      69 ps      337 ps       8.4 mW
T5     T4, tree builder above the planned gates and level-1        56.7 ps    45.0 ps    327 ps       12.5 mW
T6     T4 with equal-effort sizing, H ends and the level trim      45.4 ps    48.5 ps    322 ps       9.3 mW
T7     T6 with every tree cell in SLVT                             49.6 ps    50.4 ps    302 ps       9.9 mW
=====  ==========================================================  =========  =========  ===========  ==========

T1 left the gated nets behind the gates' buffers unbuilt, with slews of up
to 568 ps at registers. In T2 the buffered trunk reached the taps at 200
to 216 ps, since each 192 um and 97 um arm cost 33 and 13 ps of wire at
M5's estimate, and a gate 190 um from its registers (the event
sequencer's) left its leaves at 514 ps. In T3 the drops to the taps near
the middle were faster than the spine's steps, by up to 35 ps. T5 balanced
well, but the tree builder's 194 cells above the gates drew 4.3 mW against
1.3 mW for the planned drivers, so its clock power equalled release 1.4's.
T6 is the plan. T7 reached the insertion target but cost 0.7 mW more and
some 1,100 SLVT cells, and was not taken.

3. Layouts
==========

The flow's clock tree stage (``flow/cts.tcl``) was then run on release
1.4's placement, which the new stage does not change, and the whole flow
taken to the views. Spreads below are those of the views' sessions on
OpenRCX's extraction, one corner a session.

==========  ========  ==================================================  ===========  ============  ==========  =========
Run         Commit    Change                                              Spread SS    Spread TT/FF  Setup SS    Hold FF
==========  ========  ==================================================  ===========  ============  ==========  =========
clock_01a   c624afe   the plan after its review                           62.3 ps      57.8/57.4 ps  +28.05 ps   +5.43 ps
clock_01b   a836e9e   gates whose leaves spread over 120 um get a second  49.9 ps      50.6/52.4 ps  +12.90 ps   +1.46 ps
                      level of buffers and hang from the branch point
==========  ========  ==================================================  ===========  ============  ==========  =========

In run clock_01a one gate set the spread: lane 3's truncation gate stood by
its enable logic at x = 217 um with registers from 57 to 221 um, and its
buffer drove a 160 um wire to the far ones, which arrived at 376 ps at SS
against the next latest at 360 ps. Run clock_01b gives that gate and the
other widely spread ones a buffer for each 40 um group of leaves.

Both runs are limited in setup and hold by one input. ``tpar_ready`` fans
out to the tracklet parameter buffer's 66 skid registers, and hold repair
at the clock tree stage and global route put two cells on the shared part
of that input, 60 ps at SS. The skid registers' long branches then limit
setup at SS (+12.90 ps at ``u_tpar_buffer.skid_data[30]``) and their short
branches hold at FF (+1.46 ps at ``skid_data[32]``), with the budgets'
reference register 55 ps before the capture registers at FF. The ECO can
place no further hold cell on those paths without taking their setup below
the block's worst plus its 15 ps clearance.

An ECO step that put a buffer at the pin of each end still short of hold
after repair was tried on run clock_01b. It took 15 cells, left hold at
+1.46 ps and setup fell to +0.74 ps, and it was taken out.

The release run on run clock_01b's layout, signoff_11 (commit
``ab4aa34``), read hold at FF +3.84 ps, below the 6 ps hand-off margin,
with setup at SS +12.77 ps (``runs/signoff_11.rst``).

4. Hold and thresholds at the ECO
=================================

On run clock_01b's layout the ECO's last pass reached hold at FF of
+1.46 ps at ``u_tpar_buffer.skid_data[32]``, on the path from
``tpar_ready`` through the two shared hold cells, the input buffer, an
OR2 gate (``remap16285``) that feeds 35 skid registers, and the bit's AO22
gate. Sign-off read +3.84 ps there. The pins on that path read as follows
in the ECO's session, in ps.

==========================  ==============  ===============
Output pin                  Setup at SS     Hold at FF
==========================  ==============  ===============
``input8699/Y``             12.68           1.06
``remap16285/Y`` (OR2)      52.67           1.06
``remap15008/Y`` (AO22)     24.70           1.06
==========================  ==============  ===============

Each hold cell that the ECO could place costs about 2.3 ps of setup at SS
for each picosecond of hold at FF, and the OR2 gate's net reaches 35
registers, so no cell kept the hold cells' setup floor of 27.68 ps. A
threshold swap on that gate costs setup only on the paths through it, and
the OR2 gate had 52.67 ps to spare. The runs below change the ECO alone,
from run clock_01b's routed database, but for run clock_01e, which changes
the clock tree stage.

==========  ========  ====================================================  ==========  ==========  =======
Run         Commit    Change in the ECO                                     Setup SS    Hold FF     SLVT
==========  ========  ====================================================  ==========  ==========  =======
clock_01b   ab4aa34   none (the layout of section 3)                        +12.68 ps   +1.46 ps    15.46%
clock_01c   edb9c62   threshold swaps on the hold paths that hold cells     +12.72 ps   +6.77 ps    15.44%
                      leave short, kept 5 ps above the worst setup slack
trial A     --        clock_01c after taking out the 26 hold cells on       +17.48 ps   +3.54 ps    --
                      setup paths within 15 ps of the worst
trial B     --        clock_01c with swaps before the hold cells at the     +3.89 ps    +7.08 ps    --
                      clock tree stage and global route
clock_01d   2337fa6   clock_01c with threshold recovery after detailed      +12.73 ps   +6.79 ps    9.95%
                      route: SLVT cells with 50 ps to spare go to LVT
clock_01e   a68b2bf   clock_01d with the tree's cells joined to the         +11.00 ps   +7.05 ps    10.75%
                      supply nets at the clock tree stage
clock_01f   808023d   clock_01d with the tree's cells joined to the         +12.73 ps   +6.79 ps    9.95%
                      supply nets at the start of each ECO pass
==========  ========  ====================================================  ==========  ==========  =======

Setup and hold are the ECO's last pass on OpenRCX's extraction, but for
trial B, whose figures come from the views' sessions. The SLVT share is
that of the final layout's instances (``make check-vt``).

In run clock_01c the ECO swapped 22 cells: the OR2 gate from SLVT to LVT
(hold at ``skid_data[32]`` from 1.46 to 4.39 ps, setup through the gate
from 52.67 to 42.67 ps), then the skid registers' OAI21 feeds and the
output registers' AO22 feeds, two of them on to RVT. Its release run,
signoff_12, read hold at FF +7.09 ps and setup at SS +12.81 ps.

Trial A took the 26 hold cells off the skid registers' setup paths and let
hold cells and 127 swaps mend hold again. Setup rose to +17.48 ps, where
lane 3's truncation words ``cut_rest_words[7]`` limit it, but hold stayed
at +3.54 ps, so the trial was not kept. Trial B swapped before the hold
cells at the clock tree stage (904 cells) and global route (65 cells). The
final layout had 2,607 hold cells, 288 of them on input paths, against
2,557 and 277, and setup at SS fell to +3.89 ps, so it was not kept
either: a swap gains a few picoseconds of hold, where an input path lacks
tens.

Run clock_01d gives the ECO's FF passes a threshold recovery after
detailed route and its extraction. Every SLVT logic cell whose setup paths
keep 50 ps above the block's worst slack goes to LVT, and each whose
paths then fall below that goes back. The first FF pass kept 4,228 swaps
of 8,122 and the last 370 of 2,830, and the worst setup slack did not
move. The release 1.4 recovery (Hold repair 01, run 8) had taken paths to
within 10 ps of the worst, where detailed route's judgement of them no
longer held, and was taken out. Its release run, signoff_13, read setup at
SS +13.76 ps, hold at FF +6.68 ps and 11.63 mW of logic power.

CI's route check then found the 2,374 supply pins of the tree's 1,187
cells unconnected on the routed database: the clock tree stage made them
without joining them to the supply nets, which only the finishing stage
did. Run clock_01e joins them at the clock tree stage. The layout tool's
repairs move cells off the rails that sag most, and with the tree's cells
on the rails they moved 13 cells at the clock tree stage where they had
moved 10, so every later stage differs. The ECO's first FF pass recovered
3,872 cells and its last 85, and swapped none for hold. Its release run,
signoff_14, read setup at SS +9.34 ps and hold at FF +7.04 ps, but the
clock tree stage lost 105.56 ps at sign-off's 82 critical ends against
its 80 ps margin, so it was not kept. Run clock_01f joins the tree's cells
to the supply nets at the start of each ECO pass instead, where no repair
moves cells by their rails. Its final layout equals run clock_01d's, and
it is the release layout; its release run is signoff_15
(``runs/signoff_11.rst``).

4.1 Hold cells on the worst setup paths
---------------------------------------

On the release layout (runs clock_01d and clock_01f), 27 hold cells stand on
sign-off's 100 worst setup paths at SS (``checks/hold_on_setup_paths.tcl``
with the views' SPEF). Every one is on a path from ``tpar_ready`` into the
tracklet parameter buffer. Two stand on the input's shared part, before
its input buffer, and the others in pairs on the branches to single skid
registers. Each is needed for hold at FF within the ECO's removal rule:
without its delay, the hold through it would fall below 10 ps (the 7 ps
margin and 3 ps for removal). The reason is the same for all: the skid
registers capture the input with their clock up to 55 ps after the
budgets' reference register at FF, where the input's least delay is 0 ps,
and their feed from the port is three or four gates long. Slack and delay
are in ps; the hold end is the worst hold path through the cell.

============  =====================  =====  =======  =======  =======  ===================================
Cell          Master                 Rank   Setup    Hold     Delay    Hold end at FF
============  =====================  =====  =======  =======  =======  ===================================
hold20693     BUFx2_ASAP7_75t_R          1    12.50    18.03    12.47  ``u_tpar_buffer.skid_data[30]``
hold20651     BUFx2_ASAP7_75t_R          1    12.50    18.03    13.41  ``u_tpar_buffer.skid_data[30]``
hold19314     BUFx2_ASAP7_75t_R          1    12.50     6.77    13.94  ``u_tpar_buffer.out_data[5]``
hold20646     BUFx2_ASAP7_75t_L          1    12.50     6.77    10.59  ``u_tpar_buffer.out_data[5]``
hold20692     BUFx2_ASAP7_75t_R          2    12.82    17.69    12.21  ``u_tpar_buffer.skid_data[62]``
hold20653     BUFx2_ASAP7_75t_R          2    12.82    17.69    13.31  ``u_tpar_buffer.skid_data[62]``
hold20695     BUFx2_ASAP7_75t_R          3    13.38    17.37    12.20  ``u_tpar_buffer.skid_data[27]``
hold20661     BUFx2_ASAP7_75t_R          3    13.38    17.37    13.25  ``u_tpar_buffer.skid_data[27]``
hold20689     BUFx2_ASAP7_75t_R          4    13.59    16.73    11.97  ``u_tpar_buffer.skid_data[44]``
hold20658     BUFx2_ASAP7_75t_R          4    13.59    16.73    13.00  ``u_tpar_buffer.skid_data[44]``
hold20694     BUFx2_ASAP7_75t_R          5    14.39    16.92    11.92  ``u_tpar_buffer.skid_data[25]``
hold20662     BUFx2_ASAP7_75t_R          5    14.39    16.92    13.16  ``u_tpar_buffer.skid_data[25]``
hold20691     BUFx2_ASAP7_75t_R          6    14.46    16.51    12.06  ``u_tpar_buffer.skid_data[45]``
hold20665     BUFx2_ASAP7_75t_R          6    14.46    16.51    12.91  ``u_tpar_buffer.skid_data[45]``
hold20687     BUFx2_ASAP7_75t_R          7    14.70    16.25    11.77  ``u_tpar_buffer.skid_data[15]``
hold20649     BUFx2_ASAP7_75t_R          7    14.70    16.25    12.97  ``u_tpar_buffer.skid_data[15]``
hold20685     BUFx2_ASAP7_75t_R          8    14.87    16.45    11.91  ``u_tpar_buffer.skid_data[39]``
hold20652     BUFx2_ASAP7_75t_R          8    14.87    16.45    13.15  ``u_tpar_buffer.skid_data[39]``
hold20688     BUFx2_ASAP7_75t_R          9    15.00    16.17    11.86  ``u_tpar_buffer.skid_data[41]``
hold20663     BUFx2_ASAP7_75t_R          9    15.00    16.17    12.84  ``u_tpar_buffer.skid_data[41]``
hold20686     BUFx2_ASAP7_75t_R         10    15.57    16.08    11.92  ``u_tpar_buffer.skid_data[61]``
hold20655     BUFx2_ASAP7_75t_R         10    15.57    16.08    12.91  ``u_tpar_buffer.skid_data[61]``
hold20696     BUFx2_ASAP7_75t_L         13    19.86    16.15    10.60  ``u_tpar_buffer.skid_data[36]``
hold20654     BUFx2_ASAP7_75t_R         13    19.86    16.15    13.33  ``u_tpar_buffer.skid_data[36]``
hold20698     BUFx2_ASAP7_75t_R         24    23.29    17.55    14.11  ``u_tpar_buffer.skid_data[18]``
hold20684     BUFx2_ASAP7_75t_R         25    23.31    13.81    11.89  ``u_tpar_buffer.skid_data[12]``
hold20657     BUFx4_ASAP7_75t_R         98    31.45     9.72    18.12  ``u_tpar_buffer.skid_data[42]``
============  =====================  =====  =======  =======  =======  ===================================

5. Before and after
===================

The table compares release 1.4's release run, signoff_09, with release
1.5's, signoff_15 (run clock_01f's layout, equal to clock_01d's), beside
the plan's prediction
(plan section 11.5). Power is sign-off's at the workload. The split of the
clock network is sign-off's power by instance: a cell that drives a clock
net counts as a tree cell above the gates unless a gate lies between it
and the clock port, and then as a buffer below the gates; a buffer that
drives a macro clock pin alone is a macro leaf buffer. Clock wire is the
routed length of every clock net in the final layout.

============================================  ===============  ===============  ===============
Figure                                        Release 1.4      Release 1.5      Plan
============================================  ===============  ===============  ===============
Clock network at the workload                 8.18 mW          5.29 mW          6.1 mW
Tree cells above the gates                    374, 6.00 mW     256, 3.82 mW     --
Gates                                         480, 1.00 mW     480, 0.29 mW     --
Macro leaf buffers                            17, 0.72 mW      30, 0.62 mW      --
Buffers below the gates                       2,915, 0.47 mW   901, 0.55 mW     --
Flip-flops                                    4.72 mW          4.58 mW          --
Other logic                                   1.92 mW          1.76 mW          --
Logic power at the workload                   14.82 mW         11.63 mW         --
Leakage of the logic                          0.33 mW          0.16 mW          --
Clock wire, routed                            37,984 um        33,833 um        --
Mean arrival of ``clk_core``, SS              365.6 ps         335.9 ps         334 ps
Mean arrival of ``clk_core``, TT              280.7 ps         264.1 ps         264 ps
Mean arrival of ``clk_core``, FF              232.1 ps         226.1 ps         227 ps
Core-domain skew at SS, own check             49.9 ps          49.9 ps          52.8 ps
Core-domain skew at TT, own check             40.2 ps          50.6 ps          53.9 ps
Core-domain skew at FF, own check             36.8 ps          52.4 ps          56.5 ps
SLVT share of instances                       23.7%            9.95%            --
Hold cells, final, and on input paths         2,161, 162       2,538, 276       --
Standard-cell area                            12,718 um2       12,256 um2       --
Setup at SS                                   +35.55 ps        +13.76 ps        --
Hold at FF, func and shift                    +7.05 ps         +6.68 ps         --
============================================  ===============  ===============  ===============

The mean arrivals are sign-off's, over the flip-flops and with the mode
SDC's driver at the clock port, and lie within 1% of the plan's at each
corner. The plan's skew is the clock tree stage's estimate, which routing
lowered. The 300 ps insertion target is missed (section 6).

The report lines below show each cause of release 1.4 gone. The clock tree
stage keeps its tree from repair, and its setup repair, asked for the
stage's 80 ps margin at 499 ends, changed no cell (release 1.4's resized
50,251 instances):

.. code-block:: text

   cts: 1187 tree cells and gates kept from repair
   [INFO RSZ-0094] Found 499 endpoints with setup violations.
       final |       0 |       0 |        0 |      0 |     0 |    +0.0% |    6.273 |        0.0 |      0 | lane_slice\[3\].u_lane.cut_rest_words\[7\]$_SDFF_PP0_/D

Sign-off's stage margins pass at its critical ends, the clock tree
stage's among them (release 1.4 lost 88.24 ps against 80 ps there):

.. code-block:: text

   cts           6.27     -7.49      6.27     -7.49     -0.26     30.74     61.40     77.95      80.0  PASS

The tree builder's copies of the gates' buffers are gone: 901 buffers
stand below the 480 gates, one or more for each 24 or 32 registers and
each 40 um group, against 2,915 in release 1.4.

6. Targets missed
=================

* The mean arrival of ``clk_core`` at SS is 335.9 ps against 300 ps.
  Three structures were tried at the clock tree stage (section 2): the
  balanced LVT inverter trunk with planned local trees (T4, 337 ps), the
  plan with equal-effort sizing and the level trim (T6, 322 ps on the
  estimate, 335.9 ps in sign-off), and T6 with every tree cell SLVT (T7,
  302 ps at 0.6 mW more clock power and some 1,100 SLVT cells). The best
  figure taken is T6's. It is set by the trunk: the clock port lies on the
  west edge, and the trunk's three feed inverters reach the middle of the
  389 um strip and its first branch points at 131.6 ps at SS, before the
  taps, drivers, gates or level-1 buffers and leaves add about 200 ps.
* Setup at SS is +13.76 ps against 30 ps, at
  ``tpar_ready`` to ``u_tpar_buffer.skid_data[30]`` (section 4.1).
* The input paths carry 276 hold cells against 162 in release 1.4 (section
  4). The port registers clock 1.8 ps after the flip-flops' mean at SS and
  3.8 ps after it at FF on the routed layout, where the plan set them 5 ps
  before it.
* The truncation gates of lanes 0 to 3 keep 27.99 to 48.55 ps of enable
  slack at SS, below the plan's 50 ps.

7. Not checked
==============

* Electromigration on the trunk and crosstalk on the local clock nets.
* The power of trials T1 to T7 comes from the timer's default activity at
  the clock tree stage, not from the workload.
