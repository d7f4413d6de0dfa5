.. ===========================================================================
.. signoff_07.rst : release 1.2 run of windlass_tc
.. ===========================================================================

==================================
Sign-off 07: the release 1.2 run
==================================

1. Run
======

The repository was cloned at commit ``6c2e909`` into a folder of its own
beside the locked limits, with an empty build folder, and ``make signoff
SIGNOFF_ARGS=--record`` was run there on 8 threads. It took 43 min 1 s. The
flow built the layout from synthesis to the filled database, and its DEF
equalled that of gating run 4 byte for byte. The views were built, and
each committed view in ``views/`` equalled the built one. The sign-off
command ran every check (1,349 s), and the project's checks followed.
``--record`` wrote the run's figures to ``runs/signoff.csv``.

A first release run from commit ``c617216`` built the same layout and gave
the same sign-off figures, but the project's read-back proof stopped with
an error: the proof read the clock gate as a black box, and the capture
and response registers, now behind gates, had free clocks. Commit
``6c2e909`` models the gates in that proof and changes nothing else, and
this run is the one that the README and the release description quote.

2. Sign-off command
===================

The command's summary lines are given below.

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 4 s
   PASS  lock         3 of 3 items passed, 5 s
   PASS  slack        42 of 42 items passed, 384 s
   PASS  power        4 of 4 items passed, 1117 s
   PASS  mutants      2 of 2 items passed, 1132 s
   OPEN  ir           0 of 2 items passed, 1265 s
           fail drop/VDD: 8.9806 % (at most 3), 62.9 mV at u_proj_buffer1.g_ram.u_fifo_ram.u_macro (171.142, 9.648)
           fail drop/VSS: 8.2003 % (at most 3), 57.4 mV at u_proj_buffer1.g_ram.u_fifo_ram.u_macro (171.142, 8.88)
   PASS  clocks       16 of 16 items passed, 1348 s
   figures: ... power_mw=147.32 period_ns=0.71429 setup_slack_ns=0.025478 hold_slack_ns=0.002967 ...
   SIGNOFF OPEN windlass_tc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, levels, faults, record

The IR check stays open under its ``tool:`` row, for the reason given
there. The record check wrote the run's figures and compared none, since
the power of release 1.1's record is 12% above this run's.

Sign-off's power figures, in mW: clock network 8.87, sequential cells
4.60, combinational cells 1.80, leakage 2.43, macros 132.06, total 147.32.
The logic, 15.27 mW, is the total less the macros.

3. Project checks
=================

Every project check passed but the correlation of estimated and extracted
delay. The routed netlist was proven equal to the RTL in 26 s, the
read-back proof passed in 22 s and the lane-cut proof in 276 s. The other
checks' main lines are given below.

.. code-block:: text

   floorplan check: 9 of 9 items passed, 0 open, 0 failed
   pin check: 463 of 463 pins at the plan with 0 differences, 463 of 463 at the committed table with 0 differences
   SCAN PASS
   PASS: SLVT 16.9% of instances, limit 32%
   SS  PASS  spread   42.3 ps over flops and macro clock pins (flops 35.1, macros 29.3), limit 60 ps
   TT  PASS  spread   29.3 ps over flops and macro clock pins (flops 27.4, macros 20.3), limit 60 ps
   FF  PASS  spread   27.5 ps over flops and macro clock pins (flops 26.3, macros 17.6), limit 60 ps
   clock_cells: 3565 buffers and inverters and 476 clock gates on the clock trees, 14815 clock pins, 0 cells below x4, 0 other loads
   gating: 476 gates, duty min 0.000000 median 0.001179 max 0.666793, 0 faults
   FOUR-STATE PASS
   ir: PASS
   PASS: every view agrees with the block

The IR stand-in read 2.19% on VDD and 1.76% on VSS at the specified macro
powers, and 9.49% and 8.90% with sign-off's, within 10% of sign-off's
8.98% and 8.20%. The correlation check printed the lines below. Every
stage kept within its margin, and the estimates missed on 32 and 14 paths,
as on gating run 4 (Gating 01, section 4).

.. code-block:: text

   placement        1000        0    -0.01%     0.44%     3.07%   -12.67%     32  FAIL
   global_route     1000        0    +0.87%     0.98%     3.36%   -11.22%     14  FAIL

4. Not run
==========

The failing copies of the project's checks are not part of the release
run. They run in CI.
