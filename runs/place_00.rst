.. ===========================================================================
.. place_00.rst : grid and repair trials before the first commit
.. ===========================================================================

=======================================
Placement 00: grid and repair trials
=======================================

1. Run
======

The flow first ran on the RTL as it stood in the working tree before the
top level was committed, with the lane's reach-mask logic still unfinished.
Its timing says little about the final design, but two settings were
decided on it.

2. Power grid
=============

With the macros at the specification's power and the logic toggling at a
tenth of the clock, the first grid dropped 3.01% on VDD, above the 3% limit.
The worst cells sat under bin table 0, where the M1 and M2 rails reach the
M5 straps only from the sides of the macro. Halving the M5 pitch from
10.8 um to 5.4 um brought the worst drop to 2.14% on VDD and 1.89% on VSS.

=================  ===========  ==========
M5 strap pitch     VDD drop     VSS drop
=================  ===========  ==========
10.8 um            3.01%        2.78%
5.4 um             2.14%        1.89%
=================  ===========  ==========

3. Timing repair
================

The worst path ran from bin table 0's read data through the lane to inner
bin 0's read address, 147 ps short. Two repair settings were tried on the
same placement input, as listed below. Higher effort placed the design
differently and ended worse. Closing the reachable ends cut TNS tenfold but
took twelve times as long, and left the worst path, which lies in the RTL.
Neither setting was kept, and the lane's path went to the RTL engineers.

=================================  =========  ==========  ============
Repair                             WNS (ps)   TNS (ns)    Repair time
=================================  =========  ==========  ============
Default                            -146.7     -52.9       30 s
Higher effort                      -199.4     -145.8      --
Every reachable end closed         -141.2     -5.7        363 s
=================================  =========  ==========  ============
