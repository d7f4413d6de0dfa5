.. ===========================================================================
.. checks_01.rst : first CI run of the project's own checks
.. ===========================================================================

==================================================
Checks 01: the project's own checks on placement
==================================================

1. Run
======

The CI sequence (``make ci``, through ``.ci/run``) was run on a clean clone of
commit 31c2a37 with an empty home folder. The flow step was ``place``,
because no routed CI target existed yet, and every check judged the placed
layout. The whole sequence took 7 min 13 s of wall time and at most 2.0 GB.
The steps ran in the order below.

======================  ======  ========  =========================================
Step                    Result  Time (s)  Figure
======================  ======  ========  =========================================
model-self-test         PASS    0
case-check              PASS    2
signoff                 FAIL    260       design and bench pass, mutants in error
flow                    PASS    97        setup to placement, 8 threads
equiv                   PASS    47        proof in 43 s, 17 macros at their pins
check-floorplan         FAIL    11        7 of 9 items
check-floorplan-fails   PASS    12        both planted faults found
check-vt                PASS    2         SLVT 14.6% of 77,777 instances
four-state              PASS    2         no unknown control output
======================  ======  ========  =========================================

The sequence ended with ``7 passed, 2 failed`` and a non-zero exit.

2. Floorplan check
==================

Utilization, die aspect, halos, pin sides, scan chains and routing layers
pass. The floorplan projects 62.8% against 60.2% to 63.8%, which is 62%
widened by the rounding of the core height to 2.16 um, and the placed layout
fills 61.1%. The 16
chains hold all 14,207 scan flops, none longer than 941 or mixing clocks,
and the 12 synchronizer flops stay off them.

Two items fail, and both belong to the floorplan.

* **Pin channels.** 493 logic cells have their centre in the 8 um channels
  in front of the macro pins, spread over all 17 channels and a third of
  them ``AO32x1``. The soft blockages are meant to keep global placement out
  of the channels, and after legalization and repair the cells are in them.
* **Orientation (R8).** 9 of the 17 macros face away from the centroid of
  the cells on their signal nets. The inner bins show why. Their read data
  loads lie on the pin side, but the stub writer in the centre drives their
  write ports and pulls the centroid across the macro.

Some lines of the report follow.

.. code-block:: text

   macro pin channels  FAIL  493 logic cells among 3630 in the 8.0 um channels
   macro orientation   FAIL  8 of 17 macros face the centroid of their logic
       fault: u_inner_bin0.u_macro: R0, pins west, 232 cells centre +37.4 um, loads of its outputs -6.4 um
       fault: u_outer_bin3.u_macro: MY, pins east, 423 cells centre -36.9 um, loads of its outputs -62.2 um
       note: u_bin_table2.u_macro: R0, pins west, 214 cells centre -128.6 um, loads of its outputs -138.2 um

The centroid in the last line lies 129 um away because the register file at
the west end writes the bin tables of lanes 2 and 3 over some 290 um.

3. Sign-off
===========

The mutants check stopped before drawing a mutant, because the smoke run
fails on the RTL as Yosys reads it, while it passes in the bench check.

.. code-block:: text

   error: scoreboard: event 0 tag 0 incomplete: 2 of 4 parameter words, layers 2/4 2/4 1/3 1/3
   ERROR mutants      0 of 1 items passed, 257 s

4. Failing inputs
=================

Each check was seen to fail on a bad input, as listed below. The first four
are make targets that build their input and pass only when the check fails.

=====================  ==============================================  ===========================
Target                 Bad input                                       Outcome
=====================  ==============================================  ===========================
check-floorplan-fails  ``u_bin_table0`` flipped to R0 and              both faults named, exit 1
                       ``stub_inner_valid`` moved to the south edge
equiv-fails            the inverter that drives ``ahb_hresp``          not equivalent, 4 min 35 s
                       replaced by a buffer
four-state-fails       ``out_valid`` of the output buffers left        five valids unknown from
                       without reset                                   1.428 ns, 1 min
check-vt-fails         every LVT cell made SLVT                        SLVT 42.4%, over 32%
(by hand)              one net of the clock-tree layout wired on M8    ``net _000001_ is wired
                                                                       on M8``
=====================  ==============================================  ===========================

A first bad netlist, with one AND gate of the AHB read data made an OR
gate, ended without an answer after 5 min 16 s, which also fails.

5. Not checked
==============

No layout was routed, so the routing layers were held to the settings,
the pins and the supply straps, and no signal wire was judged. The proof
leaves out scan mode and, with two clocks, glitches and crossings. The
four-state run is the smoke run alone.
