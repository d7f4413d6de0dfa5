.. ===========================================================================
.. synth_units.rst : cells of each unit at the first full synthesis
.. ===========================================================================

=====================================
First synthesis of the full RTL
=====================================

1. Run
======

The first synthesis of the whole block ran on the top level of commit
``f7f86bb`` with the lane, stub writer, sequencer and crossbar units as they
stood in the working tree, before their own commit. Synthesis used the SS
Liberty of all three flavours with ``LANES`` = 4 and the functional
constraints. ``make units`` keeps each top-level unit as a module so that
its cells can be counted, and ``make synth`` builds the flat netlist that
the layout uses.

2. Cells by unit
================

The table below compares the count of each unit with the plan's estimate.
The pair engine's count is the mean of the four lanes, which lie between
11,563 and 11,916 cells.

==========================================  =========  ==========  ======
Unit                                        Estimate   Synthesis   Ratio
==========================================  =========  ==========  ======
AHB slave, bridge, registers and tables     6,000      1,409       0.23
Stub writer and event sequencer             5,000      2,181       0.44
Pair engine and queue, each lane            6,500      11,748      1.81
Crossbar and arbiters                       3,000      2,938       0.98
Tracklet calculator                         32,000     12,374      0.39
Output buffers and stream control           5,000      2,159       0.43
Top level (macros and glue)                 --         107         --
Total at ``LANES`` = 4                      77,000     68,159      0.89
==========================================  =========  ==========  ======

The flat netlist has 66,415 cells, of which 14,139 are registers, and
9,388 um2 of standard cells, against the plan's 12,000 um2 after scan and
repair. The calculator's tables (3,738 registers with its pipeline) count
with the calculator, not with the registers. ``LANES`` stays at 4, which comes nearest 80,000 cells.

3. Observations
===============

Each lane holds 2,139 registers, most of them reach-mask bits, so the
lanes take 66% of the cell area where the plan gave them 34% of the cells. The floorplan
sizes its slices from these counts. The calculator came out at 39% of its
estimate because its multipliers are split into two stages of at most
18 by 10 bits and its tables are small.

Synthesis estimated the clock missed by 74 ps on a lane path from
``cursor_valid`` to ``cut_words``, which placement repair then closed
(``place_01.rst``). SLVT cells are 9.6% of the instances.
