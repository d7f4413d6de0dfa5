.. ===========================================================================
.. route_01.rst : router access to the macro pins
.. ===========================================================================

===========================================
Route 01: router access to the macro pins
===========================================

1. Runs
=======

The first detailed routes ran on the netlist synthesized from commit
39533e1 with the lane units of the working tree, through the clock tree of
``cts_01.rst`` and a global route with 25% of M2 to M5 and 10% of M6 and M7
held back. Three runs followed one another, each with the floorplan fix of
the one before.

==========  ==========================================  ==========  =============
Run         Floorplan                                   Violations  Worst place
==========  ==========================================  ==========  =============
route_01a   macros flush with the core edges            stopped     every macro
route_01b   macro y on the M4 track grid                883         R0 macros
route_01c   R0 macros clear of M3 and M5 tracks          1,057       MY macros
==========  ==========================================  ==========  =============

2. Pins off track
=================

The router stopped before its first pass, because none of the 2,662 macro
pins had an access point. Every macro stood at a core edge (y = 1.08 or
74.52 um less its height), which is half an M4 pitch off the track grid,
and its M4 pins lie a whole number of pitches above its origin. A macro's y
is now a whole number of M4 pitches, 0.024 um inside the core edge.

3. Via tracks on the pins
=========================

In route_01b the router left 883 violations, 851 of them within 2 um of
the pin edges of three R0 register files, most of them M4 spacing, shorts
and end-of-line faults.

=====================  ======  ============  ============  ==========
Macro                  Orient  M3 on pins    M5 on pins    Violations
=====================  ======  ============  ============  ==========
``u_outer_bin0``       R0      +0.009 um     +0.012 um     382
``u_inner_bin0``       R0      +0.009 um     +0.012 um     352
``u_inner_bin1``       R0      +0.009 um     +0.024 um     117
``u_outer_bin2``       R0      none          none          6
=====================  ======  ============  ============  ==========

The shorts lay between the pin nets and the macro's own VDD and VSS rails,
which start 0.048 um inside its edge on M4. They appear where an M3 or M5
track crosses the 0.024 um pin strip, so that the router can drop a via on
the pin, and the via's M4 enclosure reaches the rail. The one R0 register
file with no such track had 6 violations. Extraction refused the layout for
its 175 shorts.

In route_01c each R0 macro had moved west by one to three sites until
neither grid crossed its pins, and those macros were clean. The same fault
then showed at two mirrored macros with an M5 track 0.016 um into the pin
strip: 518 violations at ``u_outer_bin3`` and 483 at ``u_tpar_buffer``.
Mirrored macros with an M5 track 0.010 um in, or with M3 tracks only, were
clean. Mirrored macros now also move east until no M5 track crosses their
pins.

4. Open
=======

The rule rests on these three runs, not on the technology LEF's rules. A
macro of another size or a changed track set-up must be checked again.
