.. ===========================================================================
.. signoff_11.rst : release 1.5 runs of windlass_tc
.. ===========================================================================

==================================
Sign-off 11: the release 1.5 runs
==================================

1. Runs
=======

Each run cloned the repository into a folder of its own beside the locked
limits, with an empty build folder and an empty HOME, and ran
``make signoff SIGNOFF_ARGS=--record`` there on 8 threads. The flow built
the layout from synthesis to the filled database, the views were built
from it, and each committed view in ``views/``, the spare list among them,
equalled the built one. The sign-off command ran every check, and the
project's checks followed. ``--record`` wrote the run's figures to
``runs/signoff.csv``. Runs signoff_11 and signoff_12 shared the machine
with layout runs of the run record Clock 01, run signoff_14 with a CI run,
and run signoff_15 with a layout run of the next release, so their times
are not those of a run alone.

==========  ===========  ============  ===========  ====================================
Run         Commit       Time          Layout       Result
==========  ===========  ============  ===========  ====================================
signoff_11  ``ab4aa34``  36 min 11 s   clock_01b    SIGNOFF OPEN; hold at FF +3.84 ps,
                                                    below the 6 ps hand-off margin
signoff_12  ``edb9c62``  40 min 43 s   clock_01c    SIGNOFF OPEN; SLVT 15.44%
signoff_13  ``2337fa6``  42 min 23 s   clock_01d    SIGNOFF OPEN; the views' setup at SS
                                                    1.45 ps from sign-off's
signoff_14  ``a68b2bf``  39 min 35 s   clock_01e    SIGNOFF OPEN; the clock tree stage
                                                    105.56 ps over its margin
signoff_15  ``808023d``  75 min 50 s   clock_01f    SIGNOFF OPEN, the release run
==========  ===========  ============  ===========  ====================================

=======================================  ==========  ==========  ==========  ==========  ==========
Figure                                   signoff_11  signoff_12  signoff_13  signoff_14  signoff_15
=======================================  ==========  ==========  ==========  ==========  ==========
Setup at SS, func, ps                    +12.77      +12.81      +13.76      +9.34       +13.76
Hold at FF, func and shift, ps           +3.84       +7.09       +6.68       +7.04       +6.68
Shift setup and recovery at SS, ps       +392.0      +392.0      +384.9      +383.7      +384.9
Logic power at the workload, mW          11.70       11.70       11.63       11.64       11.63
Clock network at the workload, mW        5.29        5.29        5.29        5.29        5.29
SLVT share of instances                  15.46%      15.44%      9.95%       10.75%      9.95%
Correlation misses, placement and        15 and 20   15 and 21   8 and 6     8 and 4     8 and 6
global route
Stage margins                            met         met         met         clock tree  met
                                                                             missed
``make check-views``                     passed      passed      failed      passed      failed
=======================================  ==========  ==========  ==========  ==========  ==========

Run signoff_15 is the release run. Its final DEF has the SHA-256
``2b0c5bd031789b7d256a5b69d6c24529f570d5774908862bf259aab85dbbc203``,
the same as run signoff_13's: the commits between them join the clock
tree's cells to the supply nets at the start of each ECO pass, where no
repair moves cells by their rails. Run signoff_14 joined them at the clock
tree stage, where the rail-aware repairs then moved other cells, and its
clock tree stage lost 105.56 ps at sign-off's 82 critical ends against its
80 ps margin.

2. Sign-off command
===================

The command's summary lines of run signoff_15 are given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 5 s
   PASS  lvs          7 of 7 items passed, 838 s
   PASS  drc          3 of 3 items passed, 1624 s
   PASS  mutants      2 of 2 items passed, 1752 s
   PASS  power        4 of 4 items passed, 1985 s
   PASS  clocks       16 of 16 items passed, 2158 s
   OPEN  ir           0 of 2 items passed, 2162 s
           fail drop/VDD: 8.964 % (at most 3), 62.7 mV at u_proj_buffer1.g_ram.u_fifo_ram.u_macro (171.142, 9.648)
           fail drop/VSS: 8.1874 % (at most 3), 57.3 mV at u_proj_buffer1.g_ram.u_fifo_ram.u_macro (171.142, 8.88)
   SIGNOFF OPEN windlass_tc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, levels, faults, record

The IR check stays open under its ``tool:`` row and was run again, as the
row's note asks: it read 8.96% on VDD and 8.19% on VSS. The record check
wrote the run's figures and compared none.

Sign-off's power figures, in mW: clock network 5.29, sequential cells
4.58, combinational cells 1.76, leakage 2.35, macros 132.04, total 143.67.
The logic, 11.63 mW, is the total less the macros. Setup at SS is limited
by ``tpar_ready`` to ``u_tpar_buffer.skid_data[30]``, and hold at FF,
+6.68 ps in both modes, by ``tpar_ready`` to ``skid_data[23]``. Sign-off's
mean arrival of ``clk_core`` is 335.9, 264.1 and 226.1 ps at SS, TT and
FF, its clock skew figure 52.4 ps, its port skew 19.2 ps and its worst
clock slew 51.5 ps at TT.

Coverage: lines 100%, branches 97.1%. Mutants: 96.7% caught and 90.0% of
the control mutants, with survivors 14, 90 and 94 as before (design
review, section 3).

3. Project checks
=================

Every project check passed but the correlation of estimated and extracted
delay and the check of the views. The routed netlist was proven equal to
the RTL in 36 s, the read-back proof passed in 24 s, the lane-cut proof in
320 s and the tag hold proof in 68 s. The other checks' main lines are
given below.

.. code-block:: text

   floorplan check: 10 of 10 items passed, 0 open, 0 failed
   capture words                 PASS  farthest capture register 15.3 um from its table's data pins, at most 20.0 um
   pin check: 463 of 463 pins at the plan with 0 differences, 463 of 463 at the committed table with 0 differences
   spare check: 31 groups, 992 spare cells and 248 tie cells, 139.21 um2
   SPARES PASS
   SPARE REACH PASS: farthest register lane_slice[3].u_lane.u_reach_masks.served[0].entries[0].mask_bits[508]$_DFFE_PP_ 28.8 um from group lane3_masks, within 30 um
   SCAN PASS
   PASS: SLVT 10.0% of instances, limit 32%
   SS  PASS  spread   49.9 ps over flops and macro clock pins (flops 49.9, macros 18.2), limit 60 ps
   TT  PASS  spread   50.6 ps over flops and macro clock pins (flops 50.6, macros 12.3), limit 60 ps
   FF  PASS  spread   52.4 ps over flops and macro clock pins (flops 52.4, macros 14.2), limit 60 ps
   clock_cells: 1187 buffers and inverters and 480 clock gates on the clock trees, 14815 clock pins, 0 cells below x4, 0 other loads
   gating: 480 gates, duty min 0.000000 median 0.001179 max 0.666793, 0 faults
   FOUR-STATE PASS
   ir: PASS
   netlist and SPEF func SS   FAIL  ps, sign-off in brackets: setup 12.31 (13.76), hold 7.93 (7.93)
       fault: setup: 12.31 ps against sign-off's 13.76 ps
   FAIL: 1 view checks failed
   PASS: 3 corners, 2 clocks, insertion in every model

The IR stand-in read 1.72% on VDD and 1.43% on VSS at the specified macro
powers, and 9.48% and 8.89% with sign-off's, within 10% of sign-off's
8.96% and 8.19%.

The views check timed the views' netlist and SPEF at SS with setup
1.45 ps below sign-off's, against its 1 ps tolerance. Both sessions read
the mode SDC, whose port budgets count from the register nearest the
clock's mean arrival. For ``tpar_ready`` the netlist session took lane 0's
``mask_bits[428]``, whose late arrival is 371.88 ps, and sign-off took
lane 0's ``stub_entry[58]``, a different register near the same mean, so
the worst path's launch differs. Hold and the other corners and modes
agree within 0.3 ps. The check's tolerance rests on the reference
register differing by a fraction of a picosecond, which did not hold on
this layout (0.31 ps in run signoff_11 and signoff_12). The check was not
changed, and the miss is listed (``signoff/pending``).

The correlation check printed the lines below. The estimates missed on 8
and 6 paths, and every stage kept its margin at sign-off's 17 critical
ends.

.. code-block:: text

   placement        1000        0    -0.03%     0.69%     2.90%    -7.43%      8  FAIL
   global_route     1000        0    +0.55%     0.68%     2.77%    +8.72%      6  FAIL
   stage          wns      loss   retimed      loss  critical    median       p99       max    margin  result
   synth         2.34    -11.42        --        --        --        --        --        --       5.0  PASS
   place        51.34     37.58     51.34     37.58     64.95     59.89    121.13    300.73     145.0  PASS
   cts           6.27     -7.49      6.27     -7.49     -0.26     30.74     61.40     77.95      80.0  PASS
   grt         -28.92    -42.68    -28.92    -42.69    -11.97      0.56     43.61     51.50      40.0  PASS
   route       -14.06    -27.82    -17.58    -31.34     -3.52     -3.23     45.50     56.24       5.0  PASS
   eco          12.88     -0.88     11.95     -1.81      0.55     -4.36      1.09      6.60       5.0  PASS

4. Not checked
==============

* ``check-views-fails`` and the other failing copies are not part of the
  release run. They run in CI.
* Runs signoff_11 and signoff_12 shared the machine with layout runs.
