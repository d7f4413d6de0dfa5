.. ===========================================================================
.. gating_01.rst : clock gating runs of release 1.2
.. ===========================================================================

=============================================
Gating 01: the gated layouts of release 1.2
=============================================

1. Runs
=======

Release 1.1 drew 34.5 mW of logic power at the workload (run signoff_06),
nearly all of it in clocking registers that loaded through feedback
multiplexers. The gating plan of the specification (plan, section 11.6)
put a clock gate on each bank of 8 registers or more that loads under a
condition or behind a valid bit: 277 new gates over 10,536 registers,
476 gates in all. Four layouts were made from the gated RTL, each by the
flow at eight threads from the stage whose inputs changed, and judged by
sign-off's slack, electrical and power checks, the skew check and
``make check-correlation``.

=======  =========  ===================================================  ===========
Run      Commits    Change                                               Sign-off
=======  =========  ===================================================  ===========
1        fa68330    first gated RTL, 470 gates                           not run
2        081c215,   read-back capture, response and staging gates        +10.11 ps,
         272d24e    (476); macro leaf buffers fed beside leaf buffers    +3.66 ps
                    of the tree only
3        5d4cfba    stage margins derived on run 2: placement 145 ps,    +10.91 ps,
                    detailed route 5 ps                                  +5.02 ps
4        5a9d737    macro leaf buffers moved to the feed whose arrival   +25.48 ps,
                    comes nearest the flops' mean                        +2.97 ps
=======  =========  ===================================================  ===========

The sign-off column gives setup at SS and hold at FF. Run 4 is the layout
of release 1.2.

The gating table and the power estimate of the plan (commit ``8004e19``)
were committed after run 1 had been built and its skew read, and before any
power figure of a gated layout was known. The table comes from the
synthesized netlist and the gating check's workload duties, neither of
which depends on the layout.

2. Clock skew
=============

The clock tree builder balances the gates' inputs against the free flops,
and with most flops behind gates few free flops remain to mark the tree's
depth. Each macro's leaf buffer had been fed beside the leaf buffer of the
nearest free flop, and in run 1 that flop hung on an upper level of the
tree for three of the projection buffers, whose macros then arrived after
every flop.

======  ===============  ===============  ===============
Run     SS               TT               FF
======  ===============  ===============  ===============
1       63.4 ps (fails)  46.9 ps          41.0 ps
2       56.8 ps          45.8 ps          41.1 ps
3       62.3 ps (fails)  46.3 ps          39.4 ps
4       42.3 ps          29.3 ps          27.5 ps
======  ===============  ===============  ===============

Run 2 took the feed from leaf buffers only, and run 3, with another
placement, failed again with the outer bins up to 40 ps after the flops'
mean at SS:

.. code-block:: text

   SS     flops     328.9    361.7     32.7
   SS     macros    334.6    391.3     56.7
   SS     all       328.9    391.3     62.3

Run 4 times the tree before repair and moves each macro buffer to the
input net of the leaf buffer within 60 um whose arrival, plus the macro
buffer's own delay, comes nearest the flops' mean. The clock tree stage
printed ``16 macro buffers moved, macro arrivals -2.3 to 21.6 ps from the
flops' mean``, and the macros' own spread at SS fell from 56.7 to 29.3 ps.

3. Stage margins
================

Run 2, the first gated layout with sign-off timing, lost 144.5 ps from
placement at sign-off's critical ends, the stub writers' port registers
from their valid inputs, against a margin of 125 ps. Its detailed route
lost -0.2 ps. Following the margin table's rule, placement took 145 ps and
detailed route 5 ps (run 3), and run 4 kept every stage within its margin:

.. code-block:: text

   stage          wns      loss   retimed      loss  critical    median       p99       max    margin  result
   synth         1.50    -23.98        --        --        --        --        --        --       5.0  PASS
   place        32.74      7.26     32.74      7.27    101.74     28.59     95.45    103.53     145.0  PASS
   cts           0.25    -25.23     -1.54    -27.02     -4.46    -10.51     32.44     69.68      80.0  PASS
   grt          -2.84    -28.32     -8.53    -34.01    -12.15    -10.28     12.12     34.21      40.0  PASS
   route         2.12    -23.36     -7.65    -33.13     -6.41     -6.66      1.02      2.47       5.0  PASS
   eco          18.54     -6.94     18.54     -6.94     -6.41     -5.74      1.02      2.47       5.0  PASS

4. Correlation
==============

The estimates' misses by class on the 1,000 worst paths at SS are listed
below for release 1.1 and runs 2 and 4, placement first and global route
second.

=================  ============  ============  ============
Class              1.1           Run 2         Run 4
=================  ============  ============  ============
Ports              10 and 2      2 and 1       13 and 0
Table 3 to lane 3  2 and 2       3 and 3       3 and 3
Reach masks        1 and 0       12 and 0      3 and 0
Other long nets    4 and 0       21 and 7      13 and 11
All                17 and 4      38 and 11     32 and 14
Worst              -11.55%,      -14.13%,      -12.67%,
                   -7.28%        -11.40%       -11.22%
=================  ============  ============  ============

The worst path of run 4 is again bin table 3's read data into lane 3's
aligned registers. Most of the other long nets are the register bridge's
table address, which runs from the west edge to bin table 3 across the
block. No attempt at these classes was made on the gated layouts, and the
item stays in ``signoff/pending``.

5. Power
========

Sign-off's power check on runs 2 and 4 read the figures below, in mW.

=========================  ========  ========  ========
Figure                     1.1       Run 2     Run 4
=========================  ========  ========  ========
Clock network              11.24     7.30      8.87
Sequential cells           21.50     4.54      4.60
Combinational cells        1.81      1.77      1.80
Leakage, within the above  2.38      2.39      2.43
Logic                      34.55     13.60     15.27
Total                      166.57    145.67    147.33
=========================  ========  ========  ========

Between runs 2 and 4 the tree's buffers went from 5.77 to 6.96 mW and the
gates from 0.49 to 0.79 mW, with larger cells from setup repair on a
different placement. That difference was not looked into further. Run 4's
tree holds 636 buffers above the gates and 476 below them, and repair
cloned the buffers below the gates 2,436 times, all of them BUFx4.

6. Not checked or not explained
===============================

* A flow run between runs 1 and 2 stopped in the ECO: the folder of its
  TT pass held only the pass's DEF, without its database, log or reports,
  and the SS pass found no database to read. The next run of the same
  stage wrote every file. The cause was not found.
* The gates' enable timing was read by ``make gating-slack`` on the views'
  extraction of run 4 (worst setup +114.6 ps at SS, worst hold +63.2 ps at
  FF), and is part of sign-off's slack. Sign-off does not report the gating
  checks apart from the other paths.
