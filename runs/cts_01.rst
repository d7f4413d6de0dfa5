.. ===========================================================================
.. cts_01.rst : macro clock pins on the register tree
.. ===========================================================================

=============================================
Clock tree 01: macro clock pins on the tree
=============================================

1. Run
======

The first clock trees were built on the placement of the netlist
synthesized from commit e7624e2 with the pair engine of the working tree,
with the corners SS and FF loaded together. The tree uses LVT buffers of x4
and up, no inverters, a skew bound of 20 ps and clock wire estimates on M5.
Before the tree the 34 macro clock pins leave the root net, and every clock
gate gets a buffer below it.

2. Macro clock pins
===================

Three ways of clocking the macros from the register tree were tried on the
same placement. The spread below is that of the clock arrival, taken midway
between its early and late value, over every ``clk_core`` flop and macro
clock pin.

=============================================  ==========  ==========  ==========
Macro clock pins                               Macros, SS  Spread, SS  Spread, FF
=============================================  ==========  ==========  ==========
On the leaf net of the nearest ungated flop    latest      115 ps      81 ps
Own leaf buffer, BUFx5, beside the macro       352-384 ps  55 ps       33 ps
Own leaf buffer, BUFx16f, beside the macro     332-349 ps  20 ps       19 ps
=============================================  ==========  ==========  ==========

The first row's figures come from the latency report, which also counts
the derates, so they overstate the spread by some 30 ps. Even so, the macro
pins arrived 25 to 28 ps after their leaf buffer at FF, because the leaf
net ran a long way to reach them. A macro's two clock pins load a buffer
with 50 fF, which a BUFx5 drove in 81 ps at SS. The large buffer brings the
macros into the flops' range, and it is kept.

3. Gated clocks
===============

When the tree was built first and each clock gate buffered afterwards, 202
of the 209 gates were found with no buffer below them, and the late buffers
added their delay to those branches only. The buffers now go in before the
tree, which balances them, and a second pass after the tree finds none
missing.

4. Hold into the macros
=======================

A first run also added 50 ps of hold uncertainty at the macro clock pins,
and hold repair found 1,296 failing ends. The macros' Liberty already asks
for 50 ps of hold at every corner, so the extra allowance counted it twice,
and it was removed. Hold repair then met every end at both corners with 680
buffers.

5. Result
=========

On this placement the tree stage ended with setup +1.9 ps and hold +2.2 ps
on placement estimates, 17,279 um2 of cells, taps and macros (63%), and no
slew or load miss. Skew on the routed layouts is recorded in
``route_04.rst``.
