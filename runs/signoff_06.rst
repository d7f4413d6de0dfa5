.. ===========================================================================
.. signoff_06.rst : release 1.1 run of windlass_tc
.. ===========================================================================

==================================
Sign-off 06: the release 1.1 run
==================================

1. Run
======

The repository was cloned at commit ``9ab12f5`` into a folder of its own
beside the locked limits, with an empty build folder, and ``make signoff
SIGNOFF_ARGS=--record`` was run there on 8 threads. It took 32 min 7 s. The
flow built the layout from synthesis to the filled database, and its DEF
equalled that of closure run 13 byte for byte. The views were built, and
each committed view in ``views/`` equalled the built one. The sign-off
command ran every check (1,039 s), and the project's checks followed.
``--record`` wrote the run's figures to ``runs/signoff.csv``.

2. Sign-off command
===================

The command's summary lines are given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 4 s
   PASS  slack        42 of 42 items passed, 337 s
   PASS  clocks       16 of 16 items passed, 1026 s
   PASS  mutants      2 of 2 items passed, 895 s
   OPEN  ir           0 of 2 items passed, 960 s
           fail drop/VDD: 9.1171 % (at most 3), 63.8 mV at u_proj_buffer1.g_ram.u_fifo_ram.u_macro (171.142, 9.648)
           fail drop/VSS: 8.3033 % (at most 3), 58.1 mV at u_proj_buffer1.g_ram.u_fifo_ram.u_macro (171.142, 8.88)
   figures: ... power_mw=166.57 period_ns=0.71429 setup_slack_ns=0.032736 hold_slack_ns=0.004743 ...
   SIGNOFF OPEN windlass_tc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, levels, faults, record

The IR check stays open under its ``tool:`` row. It was run again with the
command's version 1.6d, as its notes ask for every such row, and still
adds the specification's macro powers to the macros' own Liberty power,
132.0 mW of macro power in all. With the clone beside the locked limits,
the lock check ran and passed. The record check wrote the run's figures
and compared none.

3. Project checks
=================

Every project check passed but the correlation of estimated and extracted
delay. The routed netlist was proven equal to the RTL in 26 s. The other
checks' main lines are given below.

.. code-block:: text

   floorplan check: 9 of 9 items passed, 0 open, 0 failed
   pin check: 463 ports checked, 463 planned, 0 failures
   SCAN PASS
   PASS: SLVT 15.3% of instances, limit 32%
   SS  PASS  spread   32.6 ps over flops and macro clock pins (flops 19.5, macros 28.1), limit 60 ps
   FOUR-STATE PASS
   VDD   18 on M9             16.94      2.42      3.00  within   macro_clock_buffer_7 (156.4380, 74.7900)
   VSS   18 on M9             13.73      1.96      3.00  within   macro_clock_buffer_5 (232.3620, 75.0600)
   VDD          9.62        9.12        +5.5        10.0  within   u_proj_buffer1.g_ram.u_fifo_ram.u_macro (171.1420, 9.6480)
   VSS          8.98        8.30        +8.2        10.0  within   u_proj_buffer1.g_ram.u_fifo_ram.u_macro (171.1420, 8.8800)
   check-readback-proof: sby exit 0 after 7 s
   check-lane-cut-proof: sby exit 0 after 104 s
   PASS: every view agrees with the block
   netlist and SPEF func FF   PASS  ps, sign-off in brackets: setup 161.67 (161.84), hold 4.74 (4.74)
   placement        1000        0    -0.24%     0.92%     3.79%   -11.55%     17  FAIL
   global_route     1000        0    +0.53%     0.67%     2.09%    -7.28%      4  FAIL
   cts           5.28    -27.46      4.37    -28.37     74.64     14.27     47.77     86.94      80.0  PASS
   correlation FAIL
   signoff: check-correlation failed

The correlation check fails on the paths of its pending row, the same as
in closure run 13, and every stage keeps within its margin. ``make
signoff`` therefore ended with status 2.

4. Before and after
===================

The table compares the release runs of 1.0 and 1.1.

==============================  ===================  ===================
Figure                          signoff_05           signoff_06
==============================  ===================  ===================
Verdict                         OPEN, ir open        OPEN, ir open
Checks passed                   26                   28 (lock, rebuilt)
Setup at SS, func               +28.56 ps            +32.74 ps
Hold at FF                      +2.94 ps             +4.74 ps
Setup in shift mode at SS       +231.3 ps            +190.4 ps
Port register skew, clk_core    13.2 ps              12.0 ps
Core-domain skew, own check     41.1 ps              32.6 ps
Sign-off's IR drop, VDD / VSS   9.10% / 8.29%        9.12% / 8.30%
IR stand-in, VDD / VSS          2.47% / 2.23%        2.42% / 1.96%
Utilization                     60.8%                60.5%
Synthesized cells               70,645               70,503
SLVT share of logic cells       15.5%                15.3%
Power at the workload           167.0 mW             166.6 mW
Coverage, lines and branches    99.5% and 99.0%      99.5% and 99.0%
Mutants, all and control        93.3% and 95.0%      93.3% and 95.0%
Pins against the plan           not fixed            463 of 463
Correlation, placement          22 over, -11.20%     17 over, -11.55%
Correlation, global route       3 over, -8.65%       4 over, -7.28%
Stage margins                   all met              all met
==============================  ===================  ===================

The worst shift-mode setup check of run signoff_06 is the recovery of
``rst_core_n`` at the core reset synchronizer.

5. Not checked
==============

* The sign-off command times the macros with their single typical view.
* The IR figures are static, at TT, from the workload's average power.
* The SPEF's checksum changes with its date line, so the release
  description gives it with and without that line.
