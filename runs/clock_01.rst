.. ===========================================================================
.. clock_01.rst : planned clock distribution, release 1.5
.. ===========================================================================

===============================================
Clock 01: a clock distribution for the strip
===============================================

1. Cause
========

Release 1.4 handed the core clock's 14,674 flip-flops to the tree
builder, which balanced the gated branches against the free registers by
delay: 511 buffers in 7 to 10 levels, 36,337 um of clock wire, a latency
of 368 to 383 ps at the clock tree stage and 2,290 copies of the gates'
buffers. Sign-off put the clock network at 8.18 mW of the block's 14.82 mW
of logic power at the workload (run signoff_09), and the tree above the
gates alone at 6.09 mW. Release 1.5 builds the clock from the floorplan
instead (plan section 11): an inverter trunk along the strip to eight tree
ends, taps per slice, and local trees of drivers, gates, level-1 buffers
and leaves, sized level by level to a common arrival. No repair touches
the tree afterwards.

2. Trials at the clock tree stage
=================================

Each structure was first built on release 1.4's placement in a session of
its own, and judged by the spread of the core clock's arrival (midway
between early and late, over flip-flops and macro clock pins, every third
flip-flop sampled) on estimated wires, and by the clock group's power at
TT with the timer's default activity. Release 1.4's tree gives 41.5 ps at
SS and 12.7 mW on the same terms.

=====  ==========================================================  =========  =========  ===========  ==========
Trial  Structure                                                   Spread SS  Spread FF  Mean SS      Clock, TT
=====  ==========================================================  =========  =========  ===========  ==========
T1     buffer trunk, tree builder below each tap                   132 ps     130 ps     364 ps       not run
T2     buffer trunk (BUFx24), planned local trees                  218 ps     124 ps     341 ps       not run
T3     inverter spine with drops to the taps                       105 ps     81 ps      321 ps       not run
T4     balanced inverter trunk, planned local trees                92 ps      69 ps      337 ps       8.4 mW
T5     T4, tree builder above the planned gates and level-1        56.7 ps    45.0 ps    327 ps       12.5 mW
T6     T4 with equal-effort sizing, H ends and the level trim      45.4 ps    48.5 ps    322 ps       9.3 mW
T7     T6 with every tree cell in SLVT                             49.6 ps    50.4 ps    302 ps       9.9 mW
=====  ==========================================================  =========  =========  ===========  ==========

T1 left the gated nets behind the gates' buffers unbuilt, with slews of up
to 568 ps at registers. In T2 the buffered trunk reached the taps at 200
to 216 ps, since each 192 um and 97 um arm cost 33 and 13 ps of wire at
M5's estimate, and a gate 190 um from its registers (the event
sequencer's) left its leaves at 514 ps. In T3 the drops to the taps near
the middle were faster than the spine's steps, by up to 35 ps. T5 balanced
well, but the tree builder's 194 cells above the gates drew 4.3 mW against
1.3 mW for the planned drivers, so its clock power equalled release 1.4's.
T6 is the plan. T7 reached the insertion target but cost 0.7 mW more and
some 1,100 SLVT cells, and was not taken.

3. Layouts
==========

The flow's clock tree stage (``flow/cts.tcl``) was then run on release
1.4's placement, which the new stage does not change, and the whole flow
taken to the views. Spreads below are those of the views' sessions on
OpenRCX's extraction, one corner a session.

==========  ========  ==================================================  ===========  ============  ==========  =========
Run         Commit    Change                                              Spread SS    Spread TT/FF  Setup SS    Hold FF
==========  ========  ==================================================  ===========  ============  ==========  =========
clock_01a   c624afe   the plan after its review                           62.3 ps      57.8/57.4 ps  +28.05 ps   +5.43 ps
clock_01b   a836e9e   gates whose leaves spread over 120 um get a second  49.9 ps      50.6/52.4 ps  +12.90 ps   +1.46 ps
                      level of buffers and hang from the branch point
==========  ========  ==================================================  ===========  ============  ==========  =========

In run clock_01a one gate set the spread: lane 3's truncation gate stood by
its enable logic at x = 217 um with registers from 57 to 221 um, and its
buffer drove a 160 um wire to the far ones, which arrived at 376 ps at SS
against the next latest at 360 ps. Run clock_01b gives that gate and the
other widely spread ones a buffer for each 40 um group of leaves.

Both runs are limited in setup and hold by one input. ``tpar_ready`` fans
out to the tracklet parameter buffer's 66 skid registers, and hold repair
at the clock tree stage and global route put two cells on the shared part
of that input, 60 ps at SS. The skid registers' long branches then limit
setup at SS (+12.90 ps at ``u_tpar_buffer.skid_data[30]``) and their short
branches hold at FF (+1.46 ps at ``skid_data[32]``), with the budgets'
reference register 55 ps before the capture registers at FF. The ECO can
place no further hold cell on those paths without taking their setup below
the block's worst plus its 15 ps clearance.

An ECO step that put a buffer at the pin of each end still short of hold
after repair was tried on run clock_01b. It took 15 cells, left hold at
+1.46 ps and setup fell to +0.74 ps, and it was taken out.

4. Not checked
==============

* Electromigration on the trunk and crosstalk on the local clock nets.
* The power of trials T1 to T7 comes from the timer's default activity at
  the clock tree stage, not from the workload.
