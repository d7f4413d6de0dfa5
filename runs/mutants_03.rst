.. ===========================================================================
.. mutants_03.rst : survivors of the gated RTL's mutant draw
.. ===========================================================================

=============================================
Mutants 03: survivors of the gated RTL's draw
=============================================

1. Runs
=======

The sign-off command's mutant check (``signoff run --only
lock,design,bench,coverage,mutants``, 4 cores) was run on commit 4744573,
before and after the testbench changes of the run record Coverage 01. The
RTL was not changed, so the draw is the same in both runs. Its three
survivors are listed below, as the first run reported them.

.. code-block:: text

   note: survivor 14 (all): rtl/outer_crossbar.v:117: bit 0 of a constant inverted in 'after_last[bin] <= {LANES{1'b1}};', in the logic of u_outer_crossbar.after_last
   note: survivor 90 (control): rtl/pair_engine.v:129: 'mode[half] == WINDOW' stuck at 1 in '(mode[half] == WINDOW) & window_read', in the logic of lane_slice[1].u_lane.window_now
   note: survivor 94 (control): rtl/event_sequencer.v:155: the value after 'tag_hold[tag] <= TAG_HOLD;' stuck at 1 in 'tag_hold[tag] <= 3'd0;', in the logic of u_event_sequencer.tag_hold

The figures of both runs are compared below. The second run's time grew
with the bench's new flood of 65,700 stub words and with a simulator build
that ran beside it.

=========================  ==========  ==========
Draw                       Before      After
=========================  ==========  ==========
All modules, caught        29 of 30    29 of 30
Control logic, caught      18 of 20    18 of 20
Survivors                  14, 90, 94  14, 90, 94
Check time                 733 s       1234 s
=========================  ==========  ==========

2. Survivor 94
==============

The mutant resets the event sequencer's tag hold counters to 1 in place of
0, so every tag is held in the first cycle after a core reset, and the
counters' clock gate opens in that cycle to count them down to 0. A window
that opened in that cycle would wait one cycle for tag 0. No window can
open there, because the stub writer's ``half_ended`` flags are cleared by
the same reset and an event needs three edges to end in a half: ``ready``
rises on the first edge after the reset, a word is taken on the second and
sets ``half_ended`` on the third. From the second cycle on both sequencers
hold the same state. The specification agrees with either (numbering from
0 after a core reset, plan section 5.7), so no test can catch the mutant.

The unobservability is proven on the writer and the sequencer together
(``make check-tag-hold-proof``, harness ``checks/proofs/tag_hold_reset.sv``).
The harness drives the RTL's event sequencer and a copy side by side from
one stub writer. The copy is made from the RTL by ``checks/proofs.mk`` with
the reset value of each tag's counter taken from a new input, which is free
at every reset, so every set of tags held at 1 is tried. Both stub streams,
``run``, ``tag_free`` and the lanes' flags are free in every cycle, and the
core reset is asserted in the first cycle and free after it. The proof has
three tasks, which are listed below.

=========  ===============================================  ====================
Task       What it shows                                    Result
=========  ===============================================  ====================
prove      every output of the copy equals the RTL's, in    pass, k-induction of
           every cycle, with the invariants of the state    depth 4, 2 s
outputs    the same, without the invariants, for seven      pass, 44 s
           cycles from the reset
cover      the copy holds a tag in the first cycle after    reached at steps 1,
           a reset, a window opens in the fourth cycle      7 and 11
           and a window opens while a tag is held
=========  ===============================================  ====================

The invariants state that in the first cycle after a reset no half has
ended and no window reads, the RTL's counters are 0 and the copy's at most
1, and that in every later cycle the two sequencers hold the same state.
The whole target takes about a minute.

The proof was seen to fail once (``make check-tag-hold-proof-fails``). A
copy whose counters reset to 4, with the bit-2 input in place of bit 0,
holds a tag into the fourth cycle after the reset, when the earliest window
can open. The outputs task fails on it with a counterexample.

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned FAIL
   summary:   failed assertion tag_hold_reset.outputs_agree at tag_hold_reset.sv:198.13-198.61 step 7
   check-tag-hold-proof-fails: the counters reset to 4 changed the outputs, with a counterexample

Both targets are in the CI list (``checks/ci.sh``). The sign-off command
could not decide the mutant within its own time, so it still counts as a
survivor there.

3. Survivor 14
==============

The mutant resets an outer bin's round-robin mask to 1110 in place of 1111,
so at the first contention at that bin after a core reset, lane 1, 2 or 3
is granted before lane 0. This changes the order of outer reads between
lanes and so the order and indices of tracklets. The specification leaves
that order free (windlass-tc interface, section 3, and plan section 5.7), and
plan section 5.5 says only that the round robin starts after the lane
granted last, which names no lane after a reset. No test can fail the
mutant without a new rule in the specification, such as lane 0 first after
a core reset. It is left as a survivor.

4. Survivor 90
==============

The mutant drops the mode term from a lane's ``window_now``. The run record
Mutants 01 (section 4) shows that a half is in mode ``WINDOW`` in every lane
whenever the window reads it, because the sequencer's window registers and
the lanes' modes load on the same edge under the same condition. With the
clock gates, the sequencer's window registers sit behind ``u_window_gate``,
whose enable holds whenever a window opens, so the argument still holds. The
k-induction proof of that record was run on the RTL before the clock gates
and was not repeated here. The mutant is left as a survivor.

5. Open
=======

Survivors 14 and 90 stay in the draw. The proof of survivor 94 covers the
writer and the sequencer with every other input free, in functional mode
(``test_enable`` held at 0).
