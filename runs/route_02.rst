.. ===========================================================================
.. route_02.rst : lane seams and the pin-edge strips
.. ===========================================================================

==============================================
Route 02: lane seams and the pin-edge strips
==============================================

1. Runs
=======

These runs follow ``route_01.rst`` on the same netlist (commit 39533e1 with
the lane units of the working tree) with every macro clear of the via
tracks. The first had 67 violations left, and the router gave up on them.

2. Lane seams
=============

Most of the 67 lay at two places where the router found more nets than
tracks: x = 80 um and x = 324 um at y = 27 to 36 um. There lane 0's inner
bin met lane 1's bin table, and lane 2's table met lane 3's inner bin, back
to back and 0.2 um apart. The two macros overlap in height by 2.2 um, so
together they close the strip on M1 to M4, and every horizontal wire
between the lanes had to cross them on M6 and come down at their one shared
corner. Each of these macros now stands 2 um back from its slice edge. With
the 4 um seams, 9 violations were left, at the pin edges of
``u_outer_bin0`` and ``u_inner_bin1``: M6 shorts and V4 and V5 cut spacing
between pin escapes and wires running along the macro. A second router
call on that result left 7.

3. Pin-edge strips
==================

Global routing then held back a share of the tracks in a strip from 1 um
outside to 2 um inside each macro's pin edge, over the macro's full height.
Each variant was routed in detail from the same clock tree. Overflow is
counted in gcell edges over the adjusted capacity after the repair's
incremental route, and slack comes from extraction with SS and FF loaded
together.

=======================  ========  ==========  =========  =========
Strip                    Overflow  Violations  Setup SS   Hold FF
=======================  ========  ==========  =========  =========
none                     6         9           --         --
M5 and M6, half          729       0           +8.2 ps    +0.7 ps
M5 half, M6 a quarter    352       0           +5.3 ps    +0.2 ps
M5 half                  4         0           +13.5 ps   +0.5 ps
=======================  ========  ==========  =========  =========

Holding back M6 in the strips cuts the only horizontal layer over the
macros and shows as overflow, while M5 alone clears the route with no more
overflow than before. The flow keeps half of M5 in the strips.

4. Residual overflow
====================

Every variant leaves a few gcell edges one track over the adjusted
capacity, each with free tracks on the layer. Global routes alone were
tried against it, with these results: M6 and M7 held back by 5% or by
nothing, M2 and M4 by 20%, M5 by 15%, twice the congestion rounds, and
three random seeds. Each left 1 to 9 such edges, near the pin edge of
``u_tpar_buffer`` and the corners of the lane seams, so the count is noise
of the router and is recorded as it falls. Detailed routing closed with no
violation on every variant that kept the M5 strips.
