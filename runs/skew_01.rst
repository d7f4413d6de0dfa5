.. ===========================================================================
.. skew_01.rst : the core clock's spread and the stage margins, release 1.7
.. ===========================================================================

==========================================================
Skew 01: a threshold trim of the clock tree after routing
==========================================================

1. Cause
========

Release 1.6's layout (run layout_02a) put the core clock's spread at 70.2,
63.2 and 62.9 ps at SS, TT and FF, against the specification's 60 ps,
where the clock tree stage's own estimate had read 52.6 ps at SS. Each
clock tree cell's input and output arrival (rising, midway between early
and late, with the functional SDC) was read in one session on the clock
tree stage's database with its estimated wires and in another on the
final database with the views' SPEF, and the two compared cell by cell.
The figures below are ps at SS.

====================================================  ==========  ==========
Point                                                 Estimated   Extracted
====================================================  ==========  ==========
Output of ``clock_branch_west_0``, ``east_0``,        157.2 to    155.8 to
``east_1``                                            160.2       161.8
Output of ``clock_branch_west_1`` (16 loads)          167.1       176.9
Input of lane 2's truncation gate's buffer            212.6       223.1
Lane 2's truncation registers                         356.8       380.7
Lane 2's queue entry 0                                365.1       379.6
Lane 3's first reach mask counts                      316.5       310.4
Every ``clk_core`` sink, mean                         341.0       342.4
====================================================  ==========  ==========

The second branch point ``clock_branch_west_1`` feeds the taps of lane 1
and the centre's west half and the far gates that hang from a branch
point, lane 2's truncation gate among them. On release 1.6 it drives 16
loads and its routed net is 9.8 ps slower than estimated. On release 1.5
(run signoff_13's layout) it drove 12 and was 2.3 ps slower. Below it,
the long wires of the far gates' buffers add more: lane 2's truncation
gate drives its registers, spread over 160 um, through two levels of
buffers, and the extracted arrival grows at each of them, to 24 ps over
the estimate at the registers. Short local nets come out up to 6 ps
faster than the estimate. The clock tree stage balances its levels on
the estimate alone, with the clock nets priced as M5, so it cannot see
either.

The same late registers limited two other figures. Lane 2's truncation
gate's enable starts at its own registers, whose clock came 24 ps late,
and at SS it kept 12.97 ps (10.03 ps in the project's gating slack), the
only sign-off critical end outside the tracklet parameter buffer. Placed
with ideal clocks it had 275.58 ps, so placement's loss there was 262.61 ps
against its 145 ps margin.

2. Mend
=======

The ECO now begins with a threshold trim (``flow/clock_trim.tcl``). It
times OpenRCX's extraction of the routed block at SS, TT and FF, reads
each leaf's nearest and farthest register, and brings a leaf that lies
more than 25 ps from the core clock's mean arrival at any corner back by
swapping one tree cell above it a flavour faster (to SLVT) for a late
leaf or slower (to RVT) for an early one. The cell is the lowest of the
leaf's chain that can move that way and all of whose leaves keep 10 ps
inside the band on that side. A swap keeps the footprint and the wires,
so nothing is routed again, and the ECO's repair passes follow on the
trimmed clock. The trunk's inverters are not swapped.

Three trials ran on run layout_02a's routed database in sessions of their
own, with the layout tool's own extraction, and their spread was read in
the same session with the functional SDC, before any ECO.

=======  ==============================================  =======  ======  =================
Trial    Rule for an upper cell                          Band     Cells   Spread SS/TT/FF
=======  ==============================================  =======  ======  =================
trim_a   every leaf below lies 5 ps or more on the       25 ps    137     50.0/44.6/52.0 ps
         same side of the mean
trim_b   every leaf below keeps 10 ps inside the band    25 ps    165     46.6/42.4/44.8 ps
trim_c   as trim_b                                       22 ps    239     42.8/38.2/46.9 ps
=======  ==============================================  =======  ======  =================

Trial trim_a stopped after five rounds with 24 leaves outside the band,
since the late leaves' own cells were already SLVT and their upper cells
also fed leaves near the mean. Trial trim_c had 10 leaves outside after
its eight rounds. Trim_b's rule and band were taken.

3. Layout run layout_03a
========================

Run layout_03a is the flow of commit ``b9fd3a9`` from detailed route on:
the routed database of run layout_02a, the trim, the ECO's four passes,
the final database and the views. Placement, the clock tree stage, global
and detailed route are release 1.6's, and a clean build repeats them
(the clock tree stage's DEF has the same SHA-256 as run signoff_17's).

The trim swapped 179 cells in seven rounds: 150 buffers from LVT to SLVT,
4 from LVT to RVT, and 25 gates from RVT (13 to SLVT, 12 to LVT). Its
leaves went from -32.2 to +38.0 ps of the mean to -21.1 to +24.9 ps.

.. code-block:: text

   clock_trim: round 1: leaves from -32.2 to +38.0 ps of the mean, 95 outside +-25 ps, 95 swaps
   clock_trim: round 7: leaves from -21.1 to +24.9 ps of the mean, 0 outside +-25 ps, 0 swaps
   clock_trim: 179 cells swapped

The clock moved under the ECO's first pass: it began at setup -60.39 ps
at SS and hold -3.35 ps at FF, against -30.08 and +3.38 ps on release
1.6, and its four passes ended at setup +7.17 ps and hold +7.12 ps, as on
release 1.6. The views' timing of the final layout reads the following.

=============================================  ============  ============
Figure                                         layout_02a    layout_03a
=============================================  ============  ============
Core clock spread at SS, TT and FF             70.2, 63.2,   46.1, 44.2,
                                               62.9 ps       45.9 ps
Setup at SS, views                             +5.00 ps      +6.09 ps
Hold at FF, views                              +7.12 ps      +7.12 ps
=============================================  ============  ============

Sign-off's timing of run layout_03a (``--only slack,electrical``) read
setup at SS +5.76 ps and hold at FF +7.12 ps. Lane 2's truncation gate
kept 28.22 ps of enable slack at SS (``make gating-slack``), now limited
by the core reset synchronizer, but five gates stayed under the plan's
50 ps: release 1.6's six less lane 1's truncation gate.

==========================================================  ==========  ==========
Gate (enable slack at SS, ps)                               layout_02a  layout_03a
==========================================================  ==========  ==========
Lane 0's truncation gate                                    25.35       25.34
Lane 2's truncation gate                                    10.03       28.22
Event sequencer's window gate                               37.62       37.59
Lane 3's truncation gate                                    40.02       39.99
Lane 2's queue entry 4                                      47.21       47.32
Lane 1's truncation gate                                    47.95       54.02
==========================================================  ==========  ==========

No stage repaired towards the plan's 50 ps. Lane 0's truncation gate
stands at x = 145 um, and its enable comes from lane 0's walk registers
through an ``INVx1`` and an ``INVx2`` that drive 14.4 and 14.6 fF of long
wire with slews of 117 and 107 ps, three ``AND5`` gates, and an ``INVx1``
that drives 10.5 fF into the gate's enable, whose setup at that slew is
64.2 ps. The ECO repaired setup only below its 5 ps margin.

4. Layout run layout_03b
========================

Run layout_03b (commit ``dfafcb5``) gives the ECO the plan's gating margin:
every gate's clock pin takes 45 ps more setup uncertainty than the clock,
and the gate's output the clock's own again, since an uncertainty on a
clock pin holds for the network behind it. In a session on the final
database, setting it on lane 0's gate alone moved the gate's enable from
+25.34 to -19.66 ps and left its registers' slack unchanged. The ECO's
repair, by threshold swaps and sizing, then mends the enables with the rest
of its setup misses.

The ECO ended at setup +7.90 ps at SS (allowance included) and hold
+7.12 ps at FF. Every one of the 480 enables keeps 52.94 ps or more at SS,
the least at the event sequencer's window gate, and the spread and hold
are those of run layout_03a. Sign-off's timing read setup at SS +6.88 ps
and hold at FF +7.12 ps, and the views setup at SS +6.77 ps.

5. Stage margins
================

Sign-off's critical ends lie within 10 ps of its worst setup slack. On
release 1.6, 111 of its 112 were the tracklet parameter buffer's input
paths from ``tpar_ready``, and the ECO's retiming read them about 5 ps
better than sign-off: ``fetched_valid`` at +10.62 ps against +5.63 ps.
The port budgets count from the register nearest the clock's mean
arrival. The margin check's retiming of the ECO's database read the SDC
before the extraction, on wire-free clock arrivals, and so chose another
reference register than the ECO and sign-off, which both read it after.
Read after the extraction, the same database gives +3.84 ps there. The
retiming of the ECO's database now reads the SDC after its extraction
(commit ``40fee31``). The stages before the ECO read their SDC before
their parasitics, and their retiming keeps that order.

6. Release run signoff_19
=========================

Run signoff_19 is ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone of ``8451456`` (run layout_03b and its views), with an empty HOME,
on 8 threads, in 73 min 34 s, beside a CI run. An earlier start,
signoff_18 on ``843ac59`` (run layout_03a), was stopped during its
gate-level runs when layout_03b was taken. Sign-off gave ``SIGNOFF
OPEN``, 28 passed and ir open under its ``tool:`` row, with setup at SS
+6.88 ps, hold at FF +7.12 ps, the core-domain skew 46.1, 44.2 and 45.9
ps at SS, TT and FF, and every gate's enable 52.94 ps or more. Two of
the project's checks failed, the views check and the correlation check,
the latter on its path counts and on three stage margins.

.. code-block:: text

   netlist and SPEF func TT   FAIL  ps, sign-off in brackets: setup 86.69 (85.39), hold 9.38 (9.38)
   placement        1000        0    +0.07%     0.76%     4.83%   +21.39%     45  FAIL
   global_route     1000        0    +1.07%     1.11%     2.48%    +5.49%      2  FAIL
   cts           3.56     -3.32      3.56     -3.32     82.70     12.28     72.62     82.70      80.0  FAIL
   grt         -12.63    -19.51    -17.21    -24.09     40.56    -20.55     40.30     57.52      40.0  FAIL
   route       -32.11    -38.99    -32.11    -38.99     18.03    -11.71     25.22     60.04       5.0  FAIL

Placement and the ECO kept their margins at sign-off's 91 critical ends
(129.91 and -2.03 ps). The clock tree stage, global route and detailed
route lost 82.70, 40.56 and 18.03 ps at two ends of the calculator,
``dphi_1[14]`` and ``u_phi0_offset.product[12]``. The trim had swapped the
gate of the calculator's stage 1 from RVT to LVT and its three buffers to
SLVT, which clocked ``dphi_1`` 27.4 ps earlier at SS (1036.6 to 1009.2 ps
in the path's report), and took the path from the lane arbiter's
``calc_outer[18]`` from +35.6 to +8.1 ps. The ECO repairs only below its
5 ps margin, so the path stayed at +7.87 ps at sign-off, within 10 ps of
the worst, and the stages before the trim had timed it on its old clock.

The views check's netlist and SPEF read functional setup at TT 1.30 ps
above sign-off's, against its 1 ps tolerance. The port budgets count from
the register nearest the clock's mean arrival: sign-off took
``u_tracklet_calc.u_tables.recip_entry[57].value[6]`` at TT and the
check's session ``lane_slice[0].u_lane.aligned_inner[4]``, so the
``tpar_ready`` paths count from registers 1.3 ps apart.

Setup at SS stays limited by ``tpar_ready``, now into
``u_tpar_buffer.skid_data[35]`` (+6.88 ps). At SS the skid register's
clock arrives at 310.4 ps early and the budgets' reference register, a
reach mask register of lane 1, at 376.1 ps late, so 65.7 ps of the 714.3
ps go to the clock, derates included. The same paths set hold at FF
(+8.67 ps at ``skid_data[51]``), and the ECO's hold repair keeps them at
its margin, so the setup left follows from the 390 ps budget.

Hold cells number 2,396 in the final layout and 186 on input paths
(``make hold-cells``), against 2,582 and 198 on release 1.6. Power is
143.82 mW, the logic 11.79 mW and the clock network 5.23 mW. The mean
arrival of ``clk_core`` is 339.4, 267.1 and 229.3 ps at SS, TT and FF,
3.1 ps below release 1.6's at SS.

7. Correlation
==============

The correlation check read 45 paths over 5% at placement and 2 at global
route, against 27 and 4 on release 1.6. The ECO of this release resizes
cells on the gates' enable paths, so other paths fill the 1,000 worst. Of
the 45, 19 end in the outer stub writer, 15 in lane 3 and the rest in
ones and twos; 24 read fast on placement's estimate and 21 slow. The
inputs ``stub_outer_valid`` into the outer stub writer's port registers
read 5.1% to 6.5% slow, and the worst is lane 3's reach mask bits into
``scan_out[14]`` at +21.39%. No new attempt on the layer values was made.

8. Layout run layout_03c, not kept
==================================

Run layout_03c gave the ECO one more allowance: the trim listed the 148
leaves that it clocks more than 2 ps earlier at SS, and every pass of the
ECO timed their 1,903 register and macro clock pins with 15 ps more setup
uncertainty, the clearance that the ECO's hold cells keep above the worst
slack, so that the paths into them would end that far above the ECO's
margin and out of sign-off's critical ends. Its last pass began at hold
+0.99 ps at FF on the tracklet parameter buffer's skid registers and
ended at +5.90 ps, below the 6 ps hand-off margin, with its hold cells
held back by the setup floor and 146 threshold swaps made. The views read
hold at FF +5.90 ps, so the run was not kept and its change was taken out
of the flow. Its changes to ``Makefile``, ``flow/clock_trim.tcl`` and
``flow/eco.tcl``, against commit ``8451456``, are kept beside this record
as ``runs/skew_01_trim_allowance.patch``. They are not part of the build
or of CI.

9. Not checked
==============

* The trim's band and rule were tried on run layout_02a's routed
  database only, and with the layout tool's own extraction in the trials.
* Which ECO pass took hold at FF on the skid registers to +0.99 ps in run
  layout_03c was not traced.
* The views check's and sign-off's choice of reference register was not
  made to agree.
* A trim that keeps a swap only where every register below it keeps its
  setup slack at SS, or 25 ps, was not tried; it would bound the loss of
  the stages before the trim at the ends that it moves.
