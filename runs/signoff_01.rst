.. ===========================================================================
.. signoff_01.rst : first whole sign-off of the routed block
.. ===========================================================================

================================================
Sign-off 01: first whole run on the routed block
================================================

1. Run
======

``make signoff`` ran the whole sign-off on the layout of ``eco_01.rst``
(run eco_01b, netlist of commit cb89704). The whole target took 47 min
35 s, of which the sign-off took 46 min. It ran in up to 27 GB beside one
other engineer's mutant run. The verdict line follows.

.. code-block:: text

   SIGNOFF FAIL windlass_tc (not signed off): 21 passed; failed: mutants,
   equiv, rtl, structure, crossings, ir, electrical, record; not applicable:
   frozen, antenna, rebuilt, levels, faults

2. Layout and timing
====================

The checks that judge the layout passed, except ir and one electrical
item. The main figures are listed below beside the flow's own readings of
the same layout.

==============================  ===============  ===============
Figure                          Sign-off         Flow
==============================  ===============  ===============
Setup slack, func, SS           +8.9 ps          +3.7 ps
Hold slack, func, FF            +3.4 ps          +2.6 ps
Hold slack, func, TT / SS       +8.9 / +14.5 ps  +9.0 / +14.7 ps
Setup slack, shift, SS          +330 ps          --
Clock skew                      30.2 ps          33.3 ps
Port skew                       14.9 ps          --
Clock slew                      33.1 ps          --
Router violations, DRC          0, 0             0
Utilization                     60.1%            60%
Power, workload                 165.3 mW         --
==============================  ===============  ===============

The flow's slack comes from the ECO's sessions of one corner each with its
own extraction, and lies within 5.2 ps of sign-off's, on the safe side. The
flow's skew figure also counts the macro clock pins.

3. Failing items
================

These lines come from the report.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 90 ports meet logic with no buffer or pad between:
         ahb_haddr[0], ahb_haddr[10], ahb_haddr[11], ahb_haddr[12], ahb_haddr[13]
         and 85 more
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 11.348 % (at most 3), 79.4 mV at
         u_proj_buffer1.g_ram.u_fifo_ram.u_macro (171.142, 9.648)
         fail drop/VSS: 10.583 % (at most 3), 74.1 mV at
         u_proj_buffer1.g_ram.u_fifo_ram.u_macro (171.142, 8.88)

* **Port buffers.** Placement added no buffer at the ports, and repair had
  put one at only some of them. Placement now buffers every input and
  output (``signoff_02.rst``).
* **Static drop.** Of the 165 mW, 132 mW is drawn by the 17 macros, most of
  it the internal power of their kit Liberty: 7.5 mW for each register file
  and 3.8 mW for each bin table, on top of the specification's 0.4 to
  1.5 mW. The worst nodes are the projection buffers and the parameter
  buffer, five register files within 60 um on the south edge. The average
  drop on VDD is 9.3 mV (1.3%). The floorplan's own estimate of 1.2% used
  the specification's macro powers. This is a question of the macro power
  model and of the grid, and it stays open.
* **Structure, crossings, equivalence, RTL, mutants, record.** These
  belong to the configuration and the testbench: nine unread AHB inputs
  not listed under ``[[allow]]``, 91 crossings without ``[[crossing]]``
  entries, scan not declared under ``[[inserted]]`` (so 14,643 registers
  and the 16 scan outputs differ in both equivalence checks), the smoke
  test failing on the RTL as Yosys reads it, and no row yet in
  ``runs/signoff.csv``.
