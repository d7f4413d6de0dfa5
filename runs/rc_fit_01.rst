.. ===========================================================================
.. rc_fit_01.rst : first fit of the layer RC to extraction
.. ===========================================================================

=============================================
RC fit 01: layer values fitted to extraction
=============================================

1. Run
======

``make rc-fit`` was run on a copy of the routed and filled layout of commit
bd383db with the port buffers of the placement script's working tree (route
WNS -5.38 ps at SS). Extraction is OpenRCX with the kit's rules and the
kit's via resistances, the same as at sign-off. On the layout that
sign-off had read before, its SPEF equaled sign-off's apart from the
header. The
layout tool's own extraction gave 9% more capacitance (102.5 pF against
94.0 pF in total), so it is not used for the fit. The target ran in 3 min
on 4 threads.

2. Method
=========

The former values were the platform's, which were fitted on other designs.
Each net's extracted capacitance and resistance were compared with its
routed length on each layer, read from the DEF, to give what a um of routed
wire carries. The values that the flow writes are fitted to the lengths
that its estimates see, not to the route.

* The layer values feed the estimates from global routes. They are fitted
  by least squares to each net's guide length on each layer, which the
  layout tool gives when one layer at a time is set to 1 per um. The vias
  of the guides keep the kit's values and are taken out of the resistance
  first.
* The placement values feed the Steiner estimates. They are fitted to each
  net's horizontal and vertical Steiner length.

Signal nets of 1 um and more take part (50,860 nets). Clock nets are
estimated with the values of their layers and are only checked.

3. Values
=========

The values before and after the fit are listed below, in kilohm and fF per
um, with the routed and guide length of each layer. M1 holds no signal
route and keeps its former values.

=====  ========  ========  ==========  ==========  ==========  ==========  ==========  ==========
Layer  Routed    Guides    R routed    R before    R fitted    C routed    C before    C fitted
=====  ========  ========  ==========  ==========  ==========  ==========  ==========  ==========
M2     73.7 mm   69.8 mm   0.0305      0.0462      0.0357      0.1836      0.1845      0.1655
M3     126.0 mm  109.0 mm  0.0325      0.0363      0.0365      0.1246      0.1540      0.1292
M4     119.5 mm  138.7 mm  0.0183      0.0203      0.0184      0.1913      0.1894      0.1722
M5     60.0 mm   49.7 mm   0.0194      0.0193      0.0242      0.1366      0.1716      0.1471
M6     139.7 mm  170.4 mm  0.0119      0.0119      0.0130      0.1873      0.1762      0.1635
M7     23.3 mm   42.6 mm   0.0132      0.0125      0.0170      0.1254      0.1470      0.1319
=====  ========  ========  ==========  ==========  ==========  ==========  ==========  ==========

The global router puts more wire on M4, M6 and M7 than the detailed router
does, and less on M3 and M5, so the fitted values differ from those per um
of route. The placement values went from one pair (0.0323, 0.1733) to a
horizontal pair (0.0197, 0.1949) and a vertical pair (0.0573, 0.1277). The
route is 1.9% longer than the Steiner trees. The vertical resistance also
carries the vias, which the Steiner trees lack.

4. Residuals
============

The estimates that the layout tool makes with the written values were
compared net by net with extraction, on nets of 10 um and more. The table
gives the median error and the 95th percentile of its size, and the ratio of
the sums.

=======================  =====  ==========================  ==========================
Estimate                 Nets   Before: median, p95, sum    After: median, p95, sum
=======================  =====  ==========================  ==========================
Placement, signal C      11025  +10.0%, 48.5%, 1.039        +2.3%, 44.5%, 1.014
Placement, signal R      11025  -3.6%, 95.6%, 0.862         -0.8%, 90.0%, 0.901
Global route, signal C   11025  +15.9%, 42.3%, 1.141        +3.3%, 29.4%, 1.022
Global route, signal R   11025  -2.6%, 35.9%, 1.038         -1.2%, 31.7%, 1.027
Placement, clock C       549    +19.8%, 40.9%, 1.182        +8.7%, 29.8%, 1.081
Global route, clock C    549    +29.4%, 43.8%, 1.291        +13.7%, 26.6%, 1.137
=======================  =====  ==========================  ==========================

The former values read 10 to 16% too much capacitance on signal nets. The
fit takes the bias out, and the scatter from net to net stays, since a
layer value cannot tell a wire in a dense bus from one with free tracks
beside it.

5. Open points
==============

* Clock nets keep 9 to 14% too much capacitance. They carry the tree's
  double spacing, and the values are fitted on signal nets.
* The layout tool prices clock trunks by the values of their layers and
  passes over ``set_wire_rc -clock``, so the clock line of the file and the
  clock tree script's own M5 setting change no estimate there.
* The fit rests on one layout. It should be run again once the floorplan or
  the router's settings change.
