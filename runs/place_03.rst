.. ===========================================================================
.. place_03.rst : die at 62% and the grid over the macros
.. ===========================================================================

==========================================
Placement 03: die at 62% and macro grid
==========================================

1. Die
======

Placements 01 and 02 rounded the core height up to the next 2.16 um step,
which gave a 388.8 by 77.76 um die and 59% utilization once the growth
allowance is spent, below the specification's 62%. The core height is now
rounded to the nearest step. The die is 378.0 by 75.6 um, the placed design
fills 61% of the core, and the allowance brings it to 62%.

2. Power grid
=============

The smaller die raised the static drop to 3.01% on VDD. The worst nodes were
the outer bins' M4 supply pins, 21 mV down, which reached the core grid only
through two M6 strap pairs over each macro. A first fix gave the macros a
grid of their own with dense M6 over them, and the drop rose to 6.7%,
because that grid cut the core's M6 over the macros and an 8.36 um macro
often has no M7 strap above it to meet. The kept fix halves the core's M6
pitch to 8.64 um, so four pairs cross each register file.

=====================================  ==========  ==========
Grid                                   VDD drop    VSS drop
=====================================  ==========  ==========
M6 at 17.28 um                         3.01%       2.78%
Macro grids with M6 at 4.32 um         6.71%       6.35%
M6 at 8.64 um                          1.20%       1.03%
=====================================  ==========  ==========

3. Timing
=========

Setup WNS at SS is +20.9 ps with no failing endpoint. The worst hold slack,
-8.6 ps, is a shift path from one scan flop to the next in the calculator's
correction table, which hold repair after the clock tree is to mend.

4. Constraints
==============

The early sign-off run on this placement's DEF passed the lock, taps,
constraints, exceptions and SDC limits in both modes, with 61,404 timed
endpoints and 22 exceptions covering 360 of them. Its verdict is partial, as
an early run's always is.
