.. ===========================================================================
.. hold_repair_01.rst : hold repair that sees setup, release 1.4
.. ===========================================================================

==================================================
Hold repair 01: hold repair that sees setup at SS
==================================================

1. Cause
========

On the release 1.3 layout global route lost 72.07 ps and detailed route
88.32 ps of setup at sign-off's critical ends, against margins of 40 and
5 ps, and setup at SS fell to +9.51 ps. The ECO timed one corner a
session, and its first pass at FF repaired hold to 9 ps without a view of
SS. It put a delay cell on inner bin 1's read address, which took 125 ps
at SS on a path that had +97.83 ps in the routed database:

.. code-block:: text

   rebuffer6081/Y (INVx2_ASAP7_75t_SL)          0.0543    0.8558 ^
   hold28492/Y (HB1xp67_ASAP7_75t_R)            0.1251    0.9809 ^
   u_inner_bin1.u_macro/raddr_in[4]                       0.9822 ^
                                                0.0095    slack (MET)

The ECO had gone to one corner a session because the port budgets, with
both corners loaded, counted from another reference register than
sign-off's (ECO 01). Two things set that register. The procedure that the
SDC calls for its budgets picks it when the SDC is read, from the
parasitics that are loaded then, and the ECO read its SDC before its
extraction. With two corners it picks
the register nearest the mean at both. The second effect alone was
measured on the release 1.3 routed database: the register chosen for both
corners lay 0.02 ps from each corner's mean, and in the flow's sessions of
this release it put the inputs' early arrival at FF between -1.1 and
+1.7 ps from the register that a session of FF alone picks.

2. Fix
======

* The ECO's passes at TT and FF load SS beside their own corner, and every
  pass reads its SDC after its extraction, as sign-off does.
* Each two-corner session measures the offset of its budgets' register
  from the register nearest the fast corner's mean, and the registers that
  the inputs reach take the clock's 8 ps of hold uncertainty plus that
  offset, in place of the fixed 18 ps of release 1.3
  (``add_input_hold_allowance`` in ``flow/port_hold.tcl``).
* Hold repair keeps each stage's setup margin at the clock tree stage and
  at global route (``-setup_margin``). In the ECO a hold cell must leave its
  path 15 ps above the block's worst setup slack, so that it can make no
  critical end of sign-off's (within 10 ps of the worst) that detailed
  route judged (``flow/margins.tcl``).
* The ECO's FF passes remove a hold cell when the hold through it stays
  3 ps above the ECO's hold margin without the cell's delay. The stages
  before it repair hold on estimates, and 942 of the 3,122 hold cells of
  run 1 were not needed alone.
* The ECO times OpenRCX's extraction of its DEF, as sign-off and the views
  do, in place of the layout tool's own extraction.
* The hold margin of the stages is 7 ps, and 9 ps at the macros (section 5
  of the stage margins).

3. Runs
=======

Each run took the flow from synthesis at eight threads, but runs 4 and 8,
which redid the ECO on the routed database of the run before. Runs 1 to 4
and 7 were judged by sign-off's timing and electrical checks
(``make signoff-timing``) and by ``make check-correlation``, and run 8 by
its release run. The sign-off column gives setup at SS and hold at FF.
Hold was the same in func and shift in runs 1, 2, 4, 7 and 8, and was not
read per mode in run 3.

=====  ====================================================  ==================
Run    Change from the run before                            Sign-off
=====  ====================================================  ==================
1      hold repair with SS in every stage, measured port     +28.24 ps,
       allowance, view margin 1 ps and 2 ps at the macros,   +6.60 ps
       layer values of release 1.3
2      layer values fitted on release 1.3 and run 1          +18.41 ps,
       together (RC fit 04)                                  +6.39 ps
3      the ECO removes hold cells that it does not need      +36.71 ps,
                                                             +2.34 ps
4      the ECO times OpenRCX's extraction                    +35.55 ps,
                                                             +7.05 ps
5      clock tree margin 90 ps, no macro view margin,        ECO hold +1.50 ps,
       ECO floor from the pass's extracted slack             not run
6      clock tree margin 80 ps again, a second hold round    ECO setup -4.86 ps,
       down to the ECO's margin                              not run
7      the settings of run 4, from a clean build             +35.55 ps,
                                                             +7.05 ps
8      the ECO's last pass returns SLVT cells with slack to  +34.09 ps,
       spare to LVT, on run 7's routed database              +7.15 ps
=====  ====================================================  ==================

Run 3 removed 908 hold cells, and sign-off read hold 4.8 ps worse than the
ECO had. The ECO's view read +7.39 ps at the worst register, where
sign-off read +2.29 ps. The same database timed in the layout tool with
sign-off's SPEF read +2.29 ps, and with an OpenRCX extraction of the ECO's
DEF also +2.29 ps, so the whole gap lay in the layout tool's extraction of
the clock trunks:

.. code-block:: text

   extraction         clkbuf_1_0_0   clkbuf_2_1__f   capture clock   hold
   layout tool          42.09 ps        40.03 ps       247.26 ps    +7.39 ps
   OpenRCX              45.16 ps        43.94 ps       256.19 ps    +2.29 ps

Run 4 timed the ECO on OpenRCX's extraction, and its last pass at FF read
+7.05 ps, as sign-off did. With sign-off's SPEF read before the SDC, the
layout tool also read the five worst macro ends within 0.1 ps of sign-off,
so the 2 ps that release 1.3 found at the macros' clock buffers was not
found again. The macro view margin stays, since the release layout was
made with it.

Run 4 missed the clock tree stage's margin at one end (88.24 ps against
80). The stub writer's port registers have their hold cells inserted at
global route, since the clock tree stage's repair keeps its 80 ps, so that
stage's slack does not carry them. By the margin rule the clock tree
stage would take 90 ps. Run 5 tried that: the clock tree stage then left
more hold to the later stages, and the ECO could not repair 32 ends on the
tracklet parameter input above its floor of 51.37 ps (``tpar_ready`` to
``u_tpar_buffer.skid_data``, setup 36 to 77 ps, hold +0.60 to +6.3 ps).
Run 6 gave the ECO a second round of hold repair down to the ECO's own
margin for the ends that the first could not reach. In its first pass the
second round found no such end, but the first round, with its floor of
51.90 ps, had put two delay cells on the same input, which took 102.8 ps
at SS:

.. code-block:: text

   tpar_ready (in)                               4.8   786.3 v
   hold30857/Y (HB1xp67_ASAP7_75t_R)            41.5   827.7 v
   ...
   hold30014/Y (HB2xp67_ASAP7_75t_R)            61.3  1026.0 v
   u_tpar_buffer.skid_data[23]$_DFFE_PP_/D             1026.2 v
                                                        -2.7   slack (VIOLATED)

The hold repair's own check of setup did not hold on the routed block
there, so runs 5 and 6 were stopped, and run 7 took the settings of run 4
again.

The first release run on run 7 (signoff_09) read the logic power at the
workload 14.82 mW, above release 1.3's 14.73 mW, with SLVT at 23.7% of
instances. The repairs of the clock tree stage and global route, on the
refitted layer values, had swapped more cells to SLVT, and the ECO's hold
cell removal then left many of them with slack to spare. Run 8 gives the
ECO's last pass a threshold recovery: each SLVT cell whose path keeps
15 ps above the worst setup slack goes to LVT, and back if its path falls
below that or its hold below 7 ps. Clock cells keep their flavour, since a
slower clock buffer costs hold at its registers. The swap keeps the cell's
footprint and its wires, so nothing is routed again:

.. code-block:: text

   eco: 17865 of 20065 SLVT cells with slack over 48.52 ps went to LVT

The release run of run 8 (signoff_10) read a logic power of 14.36 mW and
3.0% SLVT, but detailed route lost 39.47 ps at sign-off's critical ends
against its 5 ps margin, and the clock tree stage 88.65 ps:

.. code-block:: text

   stage          wns      loss   retimed      loss  critical    median       p99       max    margin  result
   route        16.65    -17.44     12.91    -21.18     39.47     41.29     83.50     95.55       5.0  FAIL

Each swap was judged by the slack through its own cell only, so a path
was not judged again when later swaps changed the loads on it, and paths
that detailed route had judged with 80 ps and more came within 10 ps of
the worst slack. That cause was not checked further. The recovery was
taken out, and run 7 is the release layout.

4. Before and after
===================

The table compares the release 1.3 layout with run 7. Stage losses are the
largest at sign-off's critical ends, from ``make check-correlation``; hold
cells are counted by ``make hold-cells``.

=============================================  ============  ============
Figure                                         Release 1.3   Run 7
=============================================  ============  ============
Setup at SS, sign-off                          +9.51 ps      +35.55 ps
Hold at FF, sign-off, func and shift           +7.77 ps      +7.05 ps
Hold at FF, the ECO's last pass                +9.13 ps      +7.05 ps
Loss at critical ends, placement (145 ps)      95.92 ps      121.95 ps
Loss at critical ends, clock tree (80 ps)      49.98 ps      88.24 ps
Loss at critical ends, global route (40 ps)    72.07 ps      10.15 ps
Loss at critical ends, detailed route (5 ps)   88.32 ps      -1.50 ps
Loss at critical ends, ECO (5 ps)              -3.09 ps      -1.59 ps
Hold cells after the clock tree stage          2,901         2,145
Hold cells after global route                  3,535         2,918
Hold cells after the ECO                       3,566         2,161
of which on input paths, final                 256           162
of which to output ports, final                56            0
of which to macro inputs, final                655           317
of which to other registers, final             2,599         1,682
Buffers driving a delay cell's net, final      130           178
Standard-cell area                             12,688.5 um2  12,717.6 um2
=============================================  ============  ============

The run 7 figures of sign-off and of the stage check are those of run 4,
whose final DEF run 7 gave again byte for byte but for its date line, and
the release run signoff_09 gave them again. The
ECO of run 7 found 1,051 hold cells not needed alone in its first pass
and removed 777 of them, 40 more in its last pass, and put in 60, all
above its setup floor:

.. code-block:: text

   eco: 1051 hold cells are not needed alone
   eco: FF repairs setup 16.80 ps, hold 4.40 ps and 0 slew or load misses
   eco: 777 hold cells removed
   eco: hold cells leave setup at SS at 20.00 ps or more
   [INFO RSZ-0032] Inserted 57 hold buffers.

The stage check on run 4 reads global route and detailed route within
their margins, and the clock tree stage over its own:

.. code-block:: text

   stage          wns      loss   retimed      loss  critical    median       p99       max    margin  result
   cts          67.60     32.05     64.84     29.29     88.24     18.15     73.06     88.24      80.0  FAIL
   grt          23.65    -11.90     24.72    -10.83     10.15     -7.36     13.62     52.98      40.0  PASS
   route        16.65    -18.90     12.91    -22.64     -1.50     -6.61      2.97     76.29       5.0  PASS

The cell area rose by 29 um2 although 1,405 hold cells fewer stand in the
layout. The layer values of RC fit 04 price M2 and M4 higher, and the
repairs of runs 2 to 7 sized up more cells than run 1, which kept the
release 1.3 values (12,640.6 um2).

The address of inner bin 1, the critical end of release 1.3, now has
+97.83 ps of setup at SS and +36.45 ps of hold at FF, with no hold cell on
its worst paths at either corner.

5. Hold cells on the worst setup paths
======================================

Of sign-off's 100 worst setup paths at SS on run 7, 96 pass through one
or more of 25 hold cells (``checks/hold_on_setup_paths.tcl``), most of
them through cells on a shared input net. Each stands on the path of an
input port or, once, a macro's read address, and each is needed for hold
at FF within the ECO's removal rule: without it the hold through it would
fall below 10 ps (the 7 ps margin and 3 ps for removal).

===============================  =====  ===========  ==============================
Start of the setup path          Cells  Ranks        Reason
===============================  =====  ===========  ==============================
``tpar_ready``                   10     1 to 69      the tracklet parameter
                                                     buffer's registers are clocked
                                                     behind their gates, after the
                                                     budgets' register, and the
                                                     input's least delay is 0 ps
``stub_outer_valid``,            11     19 to 64     the same for the outer stub
``stub_outer_data[29]``                              writer's port registers
``proj1_ready``                  3      68 to 100    the same for projection
                                                     buffer 1
``u_stub_writer.u_inner.``       1      79           inner bin 3's read address,
``port_data[31]``                                    whose macro needs about 50 ps
                                                     of hold at every corner
===============================  =====  ===========  ==============================

The worst setup path, rank 1, runs from ``tpar_ready`` to
``u_tpar_buffer.skid_data[14]`` through two delay cells of 13.08 ps at FF,
with 20.71 ps of hold through them. For these inputs the hold path and the
setup path share the port's net, its buffer and the skid register's data
mux, so no short branch joins the long path late enough to take the delay,
and a clock fix would move setup by as much as hold. The delay therefore
stands on the shared path, put in by the clock tree stage, global route and
the ECO where the setup at SS allowed it.

6. Not checked
==============

* The hold repair's check of setup is the layout tool's own, and it was
  seen to fail once (run 6). Runs 1 to 4 and 7 were judged by sign-off's
  timing after the fact.
* The macro view margin of 2 ps rests on release 1.3's finding, which
  was not found again on run 4.
* Runs 5 and 6 were not judged by sign-off.
* The table of section 5 was made with sign-off's SPEF in the layout
  tool's timer, whose worst setup slack read 34.40 ps where sign-off read
  35.55 ps.
