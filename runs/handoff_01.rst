.. ===========================================================================
.. handoff_01.rst : layouts of release 1.3
.. ===========================================================================

==========================================
Hand-off 01: the layouts of release 1.3
==========================================

1. Runs
=======

Release 1.3 adds spare cells, hands hold off with a margin for flat chip
timing and fixes the three findings of the clock gating review (plan
review, section 1.1). Two layouts were made by the flow at eight threads
from synthesis, and judged by sign-off's timing, the project's checks and
a sign-off run with every check.

=======  ==========  ====================================================  ===========
Run      Commit      Change                                                Sign-off
=======  ==========  ====================================================  ===========
1        53857c7     gated RTL of 4744573 (G1, G2), spare cells, capture   +9.51 ps,
         with the    regions (G3), hold repaired to 9 ps at global route   +7.77 ps
         margins of  and in the ECO, bridge table nets at double spacing
         94c04ca
2        94c04ca     tie nets named apart from their tie cells             +9.51 ps,
                                                                           +7.77 ps
=======  ==========  ====================================================  ===========

The sign-off column gives setup at SS and hold at FF, the latter in both
modes. Run 2 gave the same figures at every stage as run 1, and is the
layout of release 1.3. Against release 1.2 (gating run 4, rebuilt from
commit ``6c2e909`` with an identical LEF and Liberty) the figures moved as
listed below.

=============================================  ===========  ===========
Figure                                         Release 1.2  Run 2
=============================================  ===========  ===========
Setup at SS, sign-off                          +25.48 ps    +9.51 ps
Hold at FF, sign-off                           +2.97 ps     +7.77 ps
Hold at FF, the ECO's last pass                +5.19 ps     +9.13 ps
Hold buffers at global route                   156          571
Hold buffers in the ECO                        5            31
Cell area, sign-off                            12,464 um2   12,688 um2
Utilization of the layout, floorplan check     62.7%        63.5%
=============================================  ===========  ===========

2. Spare cells and a sign-off run on run 1
==========================================

The placement script made 32 spare groups, 18 beside the units and 14
more where a register stood more than 28 um from a group, with 1,280
cells and 143.7 um2 in all. The sign-off run on run 1 stopped in six
checks on the netlist:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 70 s
           error run: yosys exited with 1: .../layout/final.v:408401: ERROR: Cannot add cell
           `\spare_arbiter_tie_ao21' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed, 713 s
           fail SS: 256 of 88843 loaded nets have no or partial parasitics (unrouted or open?):
           spare_arbiter_tie_ao21, spare_arbiter_tie_buf, ...

Each tie net had the name of its tie cell, which Verilog does not allow in
one module. The extraction held every tie net's full network, and LVS,
DRC and routing passed. Run 2 names the nets ``spare_GROUP_KIND_tied``,
and there the parasitics, structure, equivalence, crossings, power and
gate-level checks passed. The project's equivalence proof of the routed
netlist, with the spares in it, passed in 37 s. The scan checks had found
the 128 spare flip-flops on no chain, and now leave them off, since every
input of a spare is tied.

3. Hold
=======

The ECO read +5.19 ps of hold at FF on release 1.2 where sign-off read
+2.97 ps. With sign-off's own SPEF read into the layout tool, the tool read
+4.98 ps, so 0.22 ps came from its extraction and 2.0 ps from its timer.
Over the 3,192 hold ends that both reported, the flip-flops agreed within
0.16 ps, and the 15 macro ends read 0.29 ps better on average and 2.01 ps
at most, at the tracklet parameter buffer's read and write address. The
whole gap at that macro lies in its clock buffer, which drives both of its
clock pins (50.7 fF):

.. code-block:: text

   macro_clock_buffer_0   delay 25.65 ps, slew 29.7 ps   layout tool
                          delay 27.52 ps, slew 33.2 ps   sign-off
   set_delay_calculator arnoldi, prima, dmp_ceff_two_pole: not implemented in the layout tool

The corners share one set of extraction rules, and both views read the
same derates from the mode's SDC, so neither explains the gap. The margin
table now holds a hand-off margin of 6 ps and a view margin of 3 ps, and
global route and the ECO repair hold to 9 ps (stage margins, section 5).
That took 571 hold buffers at global route against 156. On run 2 the
ECO's last pass read +9.13 ps and sign-off +7.77 ps, in both modes, at a
calculator scan input.

4. Gating review
================

The reports ``make gating-lead``, ``gating-depth`` and ``gating-slack``
were run on release 1.2 (rebuilt) and on run 2.

==================================================  ====================  ====================
Figure                                              Release 1.2           Run 2
==================================================  ====================  ====================
Gates                                               476                   480
Worst clock lead at SS (G1)                         163.1 ps, inner       127.9 ps, lane 3
                                                    writer's stage gate,  inner stub gate,
                                                    58 registers          30 registers
Inner writer's stage gate lead                      163.1 ps              88.0 ps
Gates over four logic levels (G2)                   220                   204
Lane 1 queue entry 1's enable                       six cells             two logic cells
Worst enable setup at SS                            +114.61 ps            +71.50 ps
Worst enable hold at FF                             +63.22 ps             +62.87 ps
Capture registers from their table's pins (G3)      up to 22.8, 103.2     up to 15.3 um
                                                    and 171.0 um          (floorplan check)
                                                    (tables 1 to 3)
==================================================  ====================  ====================

The lead is the latest register's clock arrival less the gate's, each the
mean of early and late. The review's figure of 156 ps came from the clock
tree log of gating run 4, which the report does not reproduce exactly. On
run 2, 51 gates still lead their registers by more than 60 ps, because
every gated branch has two or three levels of buffers below its gate, so
plan 11.6 now states a rule of timing: every enable keeps 50 ps of setup
slack at SS. The least slack moved to lane 3's queue entries 0 and 6
(+71.50 and +72.29 ps), whose paths were not looked into.
Of the 204 deep enables, 199 are release 1.1's configuration and table
gates, seven to nine levels from the register bridge's access address,
with at least +104.27 ps.

5. Correlation
==============

The register bridge's table address to bin table 3 was the largest class
of release 1.2's correlation misses. Its nets are long wires across the
block whose estimates left out part of their coupling, so run 1 gave its
nets longer than 20 um a double-spacing rule at global route (49 nets).
The 32 paths of the class were timed alone on both layouts
(``PATH_FROM`` and ``PATH_TO`` of the correlation script):

======================  ==================  ==================
Bridge to bin tables    Release 1.2         Run 2
======================  ==================  ==================
Worst slack at SS       +67.6 ps, table 3   +62.1 ps, table 1
Table 3 worst delay     549.2 ps            473.9 ps
Over 5%, placement      16 (worst -9.21%)   4 (worst -18.87%)
Over 5%, global route   9 (worst -5.68%)    14 (worst -10.25%)
======================  ==================  ==================

The rule took 75 ps off the paths to table 3 and the whole class off the
1,000 worst paths, but the estimates of the spaced nets miss their
extraction by more than before, in both directions, since neither
estimate sees the wider spacing. On the 1,000 worst paths of run 1 the
check counted 5 over at placement (worst -7.03%, bin table 2's read data
into lane 2's aligned registers) and 5 at global route (worst +5.91%, bin
table 0's read data into lane 0), against 32 and 14 on release 1.2.

6. Stage margins
================

The correlation check on run 1 timed every stage's database again:

.. code-block:: text

   stage          wns      loss   retimed      loss  critical    median       p99       max    margin  result
   synth         4.00     -5.52        --        --        --        --        --        --       5.0  PASS
   place        45.69     36.18     45.69     36.17     95.92     49.90    109.94    279.96     145.0  PASS
   cts          -1.26    -10.77     -1.26    -10.77     49.98     10.07     58.59     78.07      80.0  PASS
   grt          -0.45     -9.96    -23.65    -33.17     72.07     -6.37     36.30     72.07      40.0  FAIL
   route        -2.20    -11.71    -16.02    -25.53     88.32     -4.21     36.47     88.32       5.0  FAIL
   eco           5.74     -3.77      5.74     -3.77     -3.09     -5.72      2.33      6.31       5.0  PASS

Sign-off's critical end is now inner bin 1's read address from lane 1's
reach masks. It had +97.83 ps in the routed database and +6.31 ps after
the ECO, whose FF pass put hold cells on the macro's address inputs in a
session that sees FF setup alone. The ECO's SS pass then repaired setup
from -16.02 to +5.74 ps. By the margin table's rule global route would take
75 ps and detailed route 90 ps, but neither stage's repair reaches hold
cells that the ECO adds later, so the margins were not raised, and the
stage item of the check stays open in ``signoff/pending``.

7. Not checked or not explained
===============================

* The lead report and the review's figure for gating run 4 differ (163.1
  against 156 ps); the tree log that gave 156 ps was not kept.
* Why the layout tool's delay calculation differs at the macros' clock
  buffers and nowhere else by more than 0.16 ps was not found.
* The estimates do not model the double-spacing rule, and no estimate
  setting was changed for it.
