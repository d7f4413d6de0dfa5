.. ===========================================================================
.. signoff_08.rst : release 1.3 run of windlass_tc
.. ===========================================================================

==================================
Sign-off 08: the release 1.3 run
==================================

1. Run
======

The repository was cloned at commit ``d8cac61`` into a folder of its own
beside the locked limits, with an empty build folder and an empty HOME,
and ``make signoff SIGNOFF_ARGS=--record`` was run there on 8 threads. It
took 51 min 58 s, beside a CI run on the same machine, which slowed both.
The flow built the layout from synthesis to the filled database, and the
views were built from it. Each committed view in ``views/``, the spare
list among them, equalled the built one. The sign-off command ran every
check (1,618 s), and the project's checks followed. ``--record`` wrote the
run's figures to ``runs/signoff.csv``.

The layout gave the sign-off figures of run 2 of the run record Hand-off
01. That run's build was on a machine that has since been replaced, so
their DEFs were not compared. The final DEF of this run has the SHA-256
``5c0faf0b434400eabc486f1d4666f77f2b0c5ec7700fe5e42faf0b09c2bbffa5``.

Two release runs went before it, each from a clean clone of commit
``a555393``, whose flow inputs are the same:

* The first had no copy of the locked limits beside the clone, so the
  sign-off command's lock check found nothing to compare. It was stopped
  during the sign-off command and gave no figures that are used.
* The second, with the limits in place, took 42 min 34 s and gave the
  same sign-off verdict and figures as this run. Its final DEF, netlist
  and SPEF equalled this run's but for the SPEF's date line, and its GDS
  differed only in the date fields of the library and structure records.
  Of the project's checks, the gating check failed besides the
  correlation: the stub writers' new drop gates (review finding G1) open
  only when a stub is dropped, which neither the workload nor the tables
  case does, so the check found both never open. Commit ``d8cac61`` has
  the check run the random case as well, whose stub flood opens both, and
  changes nothing else. Its failing copies were run on that change, and
  again in CI, and still found exactly their planted gates (64 gates not
  transparent in shift, and the 4 capture gates never open).

2. Sign-off command
===================

The command's summary lines are given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 4 s
   PASS  lvs          7 of 7 items passed, 622 s
   PASS  drc          3 of 3 items passed, 1254 s
   PASS  mutants      2 of 2 items passed, 1429 s
   PASS  clocks       16 of 16 items passed, 1440 s
   PASS  power        4 of 4 items passed, 1480 s
   OPEN  ir           0 of 2 items passed, 1618 s
           fail drop/VDD: 8.9784 % (at most 3), 62.8 mV at u_proj_buffer1.g_ram.u_fifo_ram.u_macro (171.142, 9.648)
           fail drop/VSS: 8.1987 % (at most 3), 57.4 mV at u_proj_buffer1.g_ram.u_fifo_ram.u_macro (171.142, 8.88)
   figures: ... cell_area_um2=12688 ... power_mw=146.78 period_ns=0.71429 setup_slack_ns=0.009514 hold_slack_ns=0.00777 ...
   SIGNOFF OPEN windlass_tc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, levels, faults, record

The IR check stays open under its ``tool:`` row, for the reason given
there, and was run again as the row's note asks: it read 8.98% on VDD and
8.20% on VSS, as on release 1.2. The record check wrote the run's figures
and compared none.

Sign-off's power figures, in mW: clock network 8.37, sequential cells
4.54, combinational cells 1.82, leakage 2.42, macros 132.05, total 146.78.
The logic, 14.73 mW, is the total less the macros, against 15.27 mW in
run signoff_07. The 1,280 spare and tie cells' rows of the power report by
instance add up to 0.16 uW, all of it leakage.

Coverage: lines 884 of 884 (100%), branches 407 of 419 (97.14%); the 12
branches left are those listed in the run record Coverage 01. Mutants: 29
of 30 caught (96.7%) and 18 of 20 control mutants (90.0%), with survivors
14, 90 and 94 as in the plan review (section 3).

3. Project checks
=================

Every project check passed but the correlation of estimated and extracted
delay and its stage margins. The routed netlist was proven equal to the
RTL in 25 s, the read-back proof passed in 19 s, the lane-cut
proof in 272 s and the tag hold proof in 48 s. The other
checks' main lines are given below.

.. code-block:: text

   floorplan check: 10 of 10 items passed, 0 open, 0 failed
   capture words                 PASS  farthest capture register 15.3 um from its table's data pins, at most 20.0 um
   pin check: 463 of 463 pins at the plan with 0 differences, 463 of 463 at the committed table with 0 differences
   spare check: 32 groups, 1024 spare cells and 256 tie cells, 143.70 um2
   SPARES PASS
   SCAN PASS
   PASS: SLVT 15.4% of instances, limit 32%
   SS  PASS  spread   44.1 ps over flops and macro clock pins (flops 33.0, macros 28.5), limit 60 ps
   TT  PASS  spread   40.5 ps over flops and macro clock pins (flops 27.5, macros 27.1), limit 60 ps
   FF  PASS  spread   39.4 ps over flops and macro clock pins (flops 25.9, macros 27.6), limit 60 ps
   clock_cells: 3358 buffers and inverters and 480 clock gates on the clock trees, 14815 clock pins, 0 cells below x4, 0 other loads
   gating: u_stub_writer.u_inner.u_drop_gate opens in the random run only
   gating: u_stub_writer.u_outer.u_drop_gate opens in the random run only
   gating: 480 gates, duty min 0.000000 median 0.001179 max 0.666793, 0 faults
   FOUR-STATE PASS
   ir: PASS
   PASS: every view agrees with the block

The IR stand-in read 1.88% on VDD and 2.42% on VSS at the specified macro
powers, and 9.49% and 8.89% with sign-off's, within 10% of sign-off's
8.98% and 8.20%. The correlation check printed the lines below. The
estimates missed on 5 and 5 paths, and global route and detailed route
lost more than their margins at sign-off's critical ends, as on run 2 of
the run record Hand-off 01.

.. code-block:: text

   placement        1000        0    -0.24%     0.79%     3.25%    -7.03%      5  FAIL
   global_route     1000        0    +0.73%     0.85%     2.89%    +5.91%      5  FAIL
   grt          -0.45     -9.96    -23.65    -33.17     72.07     -6.37     36.30     72.07      40.0  FAIL
   route        -2.20    -11.71    -16.02    -25.53     88.32     -4.21     36.47     88.32       5.0  FAIL

4. Reports on the same layout
=============================

``make spare-reach``, run on this run's build after it ended, put the
farthest of the 14,785 registers 28.4 um from the nearest spare group, a reach mask register of lane 2, with a median of 11.7 um and none beyond 30 um.

5. Not run
==========

The failing copies of the project's checks are not part of the release
run. They run in CI.
