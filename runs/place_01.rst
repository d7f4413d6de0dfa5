.. ===========================================================================
.. place_01.rst : first placement of the full design
.. ===========================================================================

===================================
Placement 01: first full design
===================================

1. Run
======

``make place`` took the netlist of ``synth_units.rst`` through the
floorplan, the scan swap and placement with 8 threads. Synthesis, the unit
count, floorplan, scan swap and placement took 1 min 36 s together, of
which global placement took 16 s and timing repair 13 s.

2. Results
==========

The table below gives the placed design at SS with ideal clocks, scan flops,
clock gates, 5% OCV and 21 ps of setup uncertainty, with ``scan_en`` left
free so that shift paths are timed too.

==================================  ===========================
Figure                              Value
==================================  ===========================
Die                                 388.80 x 77.76 um
Core                                386.64 x 75.60 um
Setup WNS / TNS                     +13.3 ps / 0 ps
Hold WNS (SS, ideal clocks)         +6.2 ps
Global placement overflow           0.099
Design area (cells, taps, macros)   16,799 um2
Utilization                         57%
Scan flops in 16 chains             14,127 (934 or 935 a core chain, 105 fabric)
SLVT share                          14.9% of 77,459 instances
Static drop, VDD / VSS              2.09% / 1.92%
==================================  ===========================

The worst paths all end in the calculator's multipliers, in the second stage
that adds the two partial products (``u_phi_layer.product`` from
``high_product``, +13.3 ps) and in the first stage of the slope products
(``inv_2`` to ``u_phi_slope.low_product``, +14.4 ps). No path between the
lanes and the macros is among the 20 worst.

3. Notes
========

Synthesis reported the clock missed by 74 ps on a lane path, and placement
repair closed it, so the synthesis estimate is pessimistic by that much on
this block. Repair swapped the flavour of 33,772 cells and raised the SLVT
share from 9.6% to 14.9%. Hold is timed here without a clock tree, so its
figure only shows that the scan paths have no negative hold before the tree.
Routing, DRC and the tree are not run at this stage.
