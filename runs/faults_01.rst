.. ===========================================================================
.. faults_01.rst : three RTL faults and their layout, release 1.6
.. ===========================================================================

=====================================================
Faults 01: a lane's read rate, STATUS and AHB resets
=====================================================

1. Faults and causes
====================

Three faults of release 1.5 were found from the ports, each against a rule
of the requirements or the plan.

* A lane that gets one tracklet from every word read five words in six
  cycles. The pair engine's ``room`` flip-flop, worked out a cycle before
  the request, counted the tracklet that the lane arbiter takes on the
  grant's edge. At one tracklet a word that sum is 9 against the queue's 8
  entries, although after the grant's edge the queue holds two tracklets
  and the three reads in flight need six entries.
* ``STATUS`` read 0x3 in the first cycle of every window. The event
  sequencer registered ``idle`` from ``window_read``, so ``idle`` fell one
  edge after the window opened.
* An AHB transfer whose address phase came on the first or second fabric
  edge after ``rst_fabric_n`` rose was dropped and ended OKAY. The slave
  forced its state to idle in reset and ignored the bus, which is safe only
  where the bus ready is the slave's own ``ahb_hreadyout``. A data phase
  that the reset cut short ended OKAY in the same way.

2. Fixes
========

* The pair engine keeps a second flip-flop, ``room_popped``, with the
  reservation that credits one pop on the grant's edge. The lane arbiter's
  pick in the request's own cycle selects it, so the request leaves from
  flip-flops and one gate, and the queue is counted after the grant's edge
  (plan 5.4).
* ``idle`` also falls on the edge on which a window opens.
* The AHB slave takes a transfer on any edge of its reset and holds it. One
  taken on either of the two edges after ``rst_fabric_n`` rises runs when
  the reset ends. One that is still held two edges after it was taken came
  while ``rst_fabric_n`` was low, and ends with ERROR. A data phase that the
  reset cuts short also ends with ERROR within the reset. In reset the next
  state depends on the bus and on flags that follow from it, so four reset
  edges reach idle from any state, and the gate-level simulation from an
  unknown state still settles.

The testbench gained three runs, each seen to fail on the RTL of
``808023d`` and to pass on that of ``9cd3064``. Its AHB bus now has an
interconnect with a second slave that is always ready, so ``ahb_hready`` is
the owner's ready, and its fabric reset monitor takes the new rule. Four
stream runs share one run of the bench, which keeps it within sign-off's 12
runs. The failing lines on the old RTL are given below.

.. code-block:: text

   error: TRUNC2 reads 170 after event 0, whose 512 words each give one tracklet
   error: event 0 gave 427 tracklets from 512 word reads, expected 512
   error: STATUS reads 0x00000003 when taken -1 core edges after the window opened
   error: DPHI_MAX write sampled on edge 1 after a 2-cycle fabric reset ended OKAY, and the register reads 0x000034e9, expected 0x00001e75
   error: CONTROL in the first cycle after a fabric reset reads 0x00000003, expected 0x00000001

On the new RTL ``lane_rate`` reads ``512 tracklets left in 512 cycles`` for
both events, ``status_window`` reads 1 up to two core edges before the
computed opening and 2 from there on, and ``fabric_restart`` performs 60
accesses on the four edges after a release, refuses 9 taken in a reset and
ends 12 cut short with ERROR.

3. Layout
=========

The RTL change alters the netlist, so run layout_02a built a new layout
from synthesis with the flow and settings of release 1.5. It reached the
final layout in 17 minutes on 8 threads. Sign-off counts 71,313
synthesized cells (71,531 in release 1.5). The
stages' worst setup slack at SS is compared below with release 1.5's
layout, in ps.

============  ==============  ==============
Stage         Release 1.5     layout_02a
============  ==============  ==============
Placement     +51.34          +37.82
Clock tree    +6.27           +3.56
Global route  -28.92          -12.63
Route         -14.06          -32.11
============  ==============  ==============

The ECO closed the layout. Sign-off's timing of it (``--only
slack,electrical``) read setup at SS +5.63 ps, from ``tpar_ready`` to
``u_tpar_buffer.fetched_valid``, and hold at FF +7.12 ps. The new request
gate is not near the worst paths: at SS the worst path through any lane's
``room_popped`` has 86.16 ps of slack in a timing of the views' netlist
and SPEF. The worst setup path is of the class that limited release 1.5,
an input budget at ``tpar_ready``, and its slack follows the placement of
the tracklet parameter buffer's input registers.

The recovery slack at SS from ``rst_core_n`` to the core reset
synchronizer fell from 384.9 to 182.2 ps. The placer moved the
synchronizer's second flip-flop to x = 255 um, towards the core reset's
loads, 255 um from the port on the west edge, where release 1.5 had it at
x = 166 um.

The core clock's spread rose over the 60 ps limit. The views' timing at SS
puts the latest flip-flops behind the lanes' gated banks, and lane 2's
moved most, as below (mean arrival in ps, midway between early and late).

==========================================  ============  ============
Registers                                   Release 1.5   layout_02a
==========================================  ============  ============
Lane 2's truncation counts                  336.2         373.4
Lane 2's queue entry 0                      344.0         372.1
Lane 2's cursor                             340.1         371.5
Lane 3's first reach mask counts            319.5         310.7
Every ``clk_core`` flip-flop                335.9         342.4
==========================================  ============  ============

The clock tree stage's trim of the gates' own buffers ends at -29.2 to
+29.9 ps of their level's mean, with the late trees' leaves at the
largest size. Run layout_02b doubled the rounds of that trim, from 3 to
6 in each pass. It ended at -26.7 to +26.4 ps, but the routed spread at SS
rose to 73.1 ps and hold at FF fell to +3.02 ps, so the change was not
kept. The layout of run layout_02a is the release layout, with the spread
open in the pending list.

4. Release runs
===============

Each run is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
beside the locked limits, with an empty HOME, on 8 threads. Run signoff_16
ran on ``5e82c24`` beside a CI run, and signoff_17 on ``2994fdb`` alone.
Both built the same final layout, whose DEF has the SHA-256
``55562e944a9775d2306b...`` of run layout_02a.

==========  ===========  ============  ====================================
Run         Commit       Time          Result
==========  ===========  ============  ====================================
signoff_16  ``5e82c24``  72 min 5 s    SIGNOFF FAIL: gatesim
signoff_17  ``2994fdb``  76 min 7 s    SIGNOFF OPEN, the release run
==========  ===========  ============  ====================================

In run signoff_16 every gate-level run of the synthesized and the routed
netlist failed from the random and all-ones start states, on the
testbench's own fabric reset monitor.

.. code-block:: text

   fail synth/test=random: fails from seed2, seed3, ones: BENCH FAIL, after: error: hreadyout not low while the fabric side is in reset, outside an ERROR's second cycle, at 9.163 ns

The monitor began on the fourth fabric edge of the power-on reset. In
reset the slave's next state follows from the bus and three flags, which
are themselves unknown on the first edges, so its outputs settle only
after the fourth edge. The testbench now begins its checks on the fifth
edge, and plan 3.2 gives the rule. The same gate-level runs passed with
that change (``--only gatesim``, 24 of 24) and in run signoff_17. Run
signoff_17 also holds an ID read and a halfword write through the reset
in ``fabric_restart``, which took line coverage from 99.1% to 100%.

The summary lines of run signoff_17 are given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 5 s
   PASS  lvs          7 of 7 items passed, 768 s
   PASS  gatesim      24 of 24 items passed, 1549 s
   PASS  drc          3 of 3 items passed, 1607 s
   PASS  power        4 of 4 items passed, 1626 s
   OPEN  ir           0 of 2 items passed, 1824 s
           fail drop/VDD: 8.9733 % (at most 3), 62.8 mV at u_proj_buffer1.g_ram.u_fifo_ram.u_macro (171.142, 9.648)
           fail drop/VSS: 8.1973 % (at most 3), 57.4 mV at u_proj_buffer1.g_ram.u_fifo_ram.u_macro (171.142, 8.88)
   PASS  mutants      2 of 2 items passed, 1845 s
   PASS  clocks       16 of 16 items passed, 2107 s
   SIGNOFF OPEN windlass_tc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, levels, faults, record

Sign-off's power figures, in mW: clock network 5.14, sequential cells
4.76, combinational cells 1.80, leakage 2.37, macros 132.03, total 143.73.
The logic, 11.70 mW, is the total less the macros. Coverage is 100% of
lines and 97.2% of branches, and the mutants check caught 96.7% of all
and 90.0% of the control mutants, with survivors 14, 90 and 95, which are
release 1.5's 14, 90 and 94 renumbered by the changed RTL (design
review, section 3).

The routed netlist was proven equal to the RTL in 36 s, the read-back
proof passed in 25 s, the lane-cut proof in 328 s and the tag hold proof
in 48 s. The project's checks passed but the three below.

.. code-block:: text

   SS  FAIL  spread   70.2 ps over flops and macro clock pins (flops 70.2, macros 21.8), limit 60 ps
   TT  FAIL  spread   63.2 ps over flops and macro clock pins (flops 63.2, macros 22.4), limit 60 ps
   FF  FAIL  spread   62.9 ps over flops and macro clock pins (flops 62.9, macros 30.9), limit 60 ps
   placement        1000        0    -0.25%     1.03%     4.04%    -9.61%     27  FAIL
   global_route     1000        0    +0.84%     1.13%     2.70%    +5.37%      4  FAIL
   place        37.82     32.19     37.82     32.19    262.61     62.29    140.45    305.81     145.0  FAIL
   eco           6.39      0.76      5.22     -0.41      5.45     -2.92      5.28      7.01       5.0  FAIL

The views' netlist and SPEF read setup at SS 0.63 ps below sign-off's and
passed (hand-off views, section 6).

5. Not checked
==============

* ``status_window`` finds the window open one core edge earlier than the
  edge counts of plan 5.1, 5.2 and 8.1 give. The test allows both values
  there, and the difference was not traced.
* The new runs were not run at ``LANES`` other than 4.
* The bench's other runs were not run on the old RTL.
