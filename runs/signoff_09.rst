.. ===========================================================================
.. signoff_09.rst : release 1.4 runs of windlass_tc
.. ===========================================================================

==================================
Sign-off 09: the release 1.4 runs
==================================

1. Runs
=======

Each run cloned the repository into a folder of its own beside the locked
limits, with an empty build folder and an empty HOME, and ran
``make signoff SIGNOFF_ARGS=--record`` there on 8 threads, beside a CI run
on the same machine. The flow built the layout from synthesis to the
filled database, the views were built from it, and each committed view in
``views/``, the spare list among them, equalled the built one. The
sign-off command ran every check, and the project's checks followed.
``--record`` wrote the run's figures to ``runs/signoff.csv``.

==========  ===========  ============  ===========  ================================
Run         Commit       Time          Layout       Result
==========  ===========  ============  ===========  ================================
signoff_09  ``8d8492f``  48 min 57 s   hold repair  SIGNOFF OPEN, the release run
                                       run 7
signoff_10  ``bf2b1b8``  57 min 21 s   hold repair  SIGNOFF OPEN, detailed route
                                       run 8        over its stage margin
==========  ===========  ============  ===========  ================================

Run signoff_09 is the release run. Its final DEF has the SHA-256
``3aa0edcbc7a05446f90e9d4bcccde16c871b484bb14a2a5a0a377ff139f00a3e`` and
equals that of hold repair runs 4 and 7 but for its date line. Its logic
power at the workload, 14.82 mW, was 0.09 mW above release 1.3's, with
23.7% of the instances SLVT against 15.4%, so the ECO was given a
threshold recovery (Hold repair 01, run 8) and the Liberty views were
rebuilt from its layout. Run signoff_10 on that layout read 14.36 mW of
logic power, 3.0% SLVT, setup +34.09 ps at SS and hold +7.15 ps at FF,
and every other check as in signoff_09 but the stage margins, where
detailed route lost 39.47 ps at sign-off's critical ends against 5 ps and
the clock tree stage 88.65 ps against 80 ps. The correlation of its
estimates missed on 40 and 7 paths. The recovery was taken out, and the
flow is again that of ``8d8492f``.

2. Sign-off command
===================

The command's summary lines of run signoff_09 are given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 4 s
   PASS  lvs          7 of 7 items passed, 479 s
   PASS  drc          3 of 3 items passed, 1118 s
   PASS  power        4 of 4 items passed, 1240 s
   PASS  mutants      2 of 2 items passed, 1298 s
   PASS  clocks       16 of 16 items passed, 1326 s
   OPEN  ir           0 of 2 items passed, 1358 s
           fail drop/VDD: 8.9781 % (at most 3), 62.8 mV at u_proj_buffer1.g_ram.u_fifo_ram.u_macro (171.142, 9.648)
           fail drop/VSS: 8.1989 % (at most 3), 57.4 mV at u_proj_buffer1.g_ram.u_fifo_ram.u_macro (171.142, 8.88)
   figures: ... cell_area_um2=12718 ... power_mw=146.87 period_ns=0.71429 setup_slack_ns=0.03555 hold_slack_ns=0.007052 ...
   SIGNOFF OPEN windlass_tc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, levels, faults, record

The IR check stays open under its ``tool:`` row, for the reason given
there, and was run again in both runs as the row's note asks: it read
8.98% on VDD and 8.20% on VSS, as on releases 1.2 and 1.3. The record
check wrote the run's figures and compared none.

Sign-off's power figures, in mW: clock network 8.18, sequential cells
4.72, combinational cells 1.92, leakage 2.52, macros 132.05, total 146.87.
The logic, 14.82 mW, is the total less the macros, against 14.73 mW in
run signoff_08. The 1,240 spare and tie cells' rows of the power report by
instance add up to 0.15 uW, all of it leakage. Setup at SS is limited by
``tpar_ready`` to ``u_tpar_buffer.skid_data[46]``, and hold at FF, +7.05 ps
in both modes, by a reach mask register of lane 1.

Coverage: lines 884 of 884 (100%), branches 407 of 419 (97.14%); the 12
branches left are those listed in the run record Coverage 01. Mutants: 29
of 30 caught (96.7%) and 18 of 20 control mutants (90.0%), with survivors
14, 90 and 94 as in the plan review (section 3).

3. Project checks
=================

Every project check passed but the correlation of estimated and extracted
delay and its stage margins. The routed netlist was proven equal to the
RTL in 25 s, the read-back proof passed in 19 s, the lane-cut proof in
244 s and the tag hold proof in 43 s. The other checks' main lines are
given below.

.. code-block:: text

   floorplan check: 10 of 10 items passed, 0 open, 0 failed
   capture words                 PASS  farthest capture register 15.3 um from its table's data pins, at most 20.0 um
   pin check: 463 of 463 pins at the plan with 0 differences, 463 of 463 at the committed table with 0 differences
   spare check: 31 groups, 992 spare cells and 248 tie cells, 139.21 um2
   SPARES PASS
   SPARE REACH PASS: farthest register lane_slice[3].u_lane.u_reach_masks.served[0].entries[0].mask_bits[508]$_DFFE_PP_ 28.8 um from group lane3_masks, within 30 um
   SCAN PASS
   PASS: SLVT 23.7% of instances, limit 32%
   SS  PASS  spread   49.9 ps over flops and macro clock pins (flops 39.4, macros 41.6), limit 60 ps
   TT  PASS  spread   40.2 ps over flops and macro clock pins (flops 30.6, macros 33.2), limit 60 ps
   FF  PASS  spread   36.8 ps over flops and macro clock pins (flops 28.1, macros 29.6), limit 60 ps
   clock_cells: 3306 buffers and inverters and 480 clock gates on the clock trees, 14815 clock pins, 0 cells below x4, 0 other loads
   gating: 480 gates, duty min 0.000000 median 0.001179 max 0.666793, 0 faults
   FOUR-STATE PASS
   ir: PASS
   PASS: every view agrees with the block

The IR stand-in read 2.25% on VDD and 1.80% on VSS at the specified macro
powers, and 9.49% and 8.90% with sign-off's, within 10% of sign-off's
8.98% and 8.20%. The correlation check printed the lines below. The
estimates missed on 45 and 28 paths, and the clock tree stage lost more
than its margin at sign-off's critical ends, as on hold repair run 4.

.. code-block:: text

   placement        1000        0    +0.53%     1.20%     4.79%   -12.11%     45  FAIL
   global_route     1000        0    +2.01%     2.11%     4.25%    +9.19%     28  FAIL
   stage          wns      loss   retimed      loss  critical    median       p99       max    margin  result
   place        51.34     15.79     51.34     15.80    121.95     27.32    111.87    174.30     145.0  PASS
   cts          67.60     32.05     64.84     29.29     88.24     18.15     73.06     88.24      80.0  FAIL
   grt          23.65    -11.90     24.72    -10.83     10.15     -7.36     13.62     52.98      40.0  PASS
   route        16.65    -18.90     12.91    -22.64     -1.50     -6.61      2.97     76.29       5.0  PASS
   eco          34.40     -1.15     28.11     -7.43     -1.59     -5.30      1.33      5.03       5.0  PASS

4. Not checked
==============

* ``check-views-fails`` and the other failing copies are not part of the
  release run. They ran in CI.
* The two runs shared the machine with CI runs, so their times are not
  those of a run alone.
* The CI run on commit ``bf2b1b8`` was stopped when the recovery was taken
  out, and CI on the release flow is that of ``8d8492f``, 28 of 28 steps.
