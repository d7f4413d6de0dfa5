.. ===========================================================================
.. mutants_01.rst : mutant survivors and the tests added for them
.. ===========================================================================

===============================================
Mutants 01: survivors of the sign-off mutants
===============================================

1. Runs
=======

The mutants check of the sign-off command (``--only mutants``, 4 threads)
was run on commit bd6a9b5 and again on commit 9d68e81, which changes only
the testbench. They took 521 s and 499 s. The draw is the same in both,
because it comes from the RTL's own text. Both runs pass the check's bars
(26 of 30 over all modules and 14 of 20 in control logic).

The figures of the two runs are given below.

============================  ===============  ===============
Draw                          bd6a9b5          9d68e81
============================  ===============  ===============
All modules, caught           26 of 30         28 of 30
Control logic, caught         18 of 20         19 of 20
============================  ===============  ===============

The first run left six survivors. These lines come from its report.

.. code-block:: text

   note: survivor 3 (all): rtl/pair_engine.v:622: bit 0 of a constant inverted in 'stub_half[0]', in the logic of lane_slice[3].u_lane.cut_first_half
   note: survivor 13 (all): rtl/outer_crossbar.v:95: bit 0 of a constant inverted in 'after_last[bin] <= {LANES{1'b1}};', in the logic of u_outer_crossbar.after_last
   note: survivor 17 (all): rtl/lane_arbiter.v:163: u_lane_arbiter.calc_tag[0] stuck at 1 in 'if (take) begin', ...
   note: survivor 20 (all): rtl/reg_bridge_fabric.v:82: bit 1 of a constant inverted in 'if (ack_sync) begin', ...
   note: survivor 90 (control): rtl/pair_engine.v:128: 'mode[half] == WINDOW' stuck at 1 in '(mode[half] == WINDOW) & window_read', ...
   note: survivor 99 (control): rtl/reg_bridge_core.v:78: the value after 'busy <= 1'b0;' stuck at 0 in 'busy <= 1'b1;', ...

2. Results
==========

Each survivor, what it changes at the ports and the outcome are listed
below. The RTL was not changed.

=====  ==============================  ==========================================  ==============================
No.    Change                          Effect at the ports                         Result
=====  ==============================  ==========================================  ==============================
3      lane 3 counts the first         none in any reachable state at              still survives, argued in
       queued stub's truncation in     ``LANES`` = 4 (section 4)                   section 4, not proven
       the half of the second entry
13     bin 2's round-robin mask is     none after a reset of two or more edges     still survives, proven
       written from the cycle's        (section 4)                                 equivalent on the crossbar
       grants during reset
17     the held calculator tag         the tag shown on every output while its     caught, ``smoke`` and others,
       reads 1 in bit 0 whenever no    valid is low                                drained-output check
       tracklet is taken
20     the fabric side goes from       the second of two pipelined core reads      caught, ``tables``, pipelined
       request straight to idle        ends one fabric cycle early                 read timing
90     a lane's read window ignores    none (section 4)                            still survives, proven
       the half's mode                                                             equivalent on the lane
99     the core side never sets        a read is taken again each core cycle       caught, ``tables``, STATUS
       ``busy``                        until the acknowledge, so it returns the    read at a window opening
                                       value of two cycles later
=====  ==============================  ==========================================  ==============================

3. Tests added
==============

**Drained outputs.** The calculator's input registers hold the last
tracklet taken, so its last stage repeats that tracklet, and a buffer whose
port register is empty loads the calculator's output in every cycle. Every
output therefore shows the tag and index of the last tracklet while its
valid is low. The end-of-run check now compares those fields on all five
outputs with the last parameter word taken, unless a core reset came after
it. Mutant 17 shows tag 1 where the smoke run's only event has tag 0.

.. code-block:: text

   error: tpar shows valid 0, tag and index 0x0403 when drained, expected 0x0003

**Pipelined reads.** The bus master can now hold a second address phase
through the data phase of a first read, as AHB-Lite allows. The tables run
times four such pairs against a log of both clocks' edges, counting the
synchronizer and register stages of the handshake of section 8.1 of the
specification. A pair whose prediction would hinge on two edges within 5 ps
of each other is left out. Mutant 20 returns its fabric side to idle as
soon as it sees the acknowledge, so the second read's request rises one
fabric edge early.

.. code-block:: text

   error: pipelined reads ended 6.0 and 13.0 fabric cycles after the first address phase, expected 6.0 and 14.0

**STATUS at a window opening.** The tables run sends event 3 once more,
with its last inner word held back and then released so that the window
opens on the fifth core edge after a STATUS read's request rises. The core
side takes the read on the third, so the read must show no window. Mutant
99 takes the read again on the fourth and fifth edges and returns the last
value.

.. code-block:: text

   error: STATUS reads 0x00000002 before the window can have opened

The two bridge checks hold the block to its present cycle counts, which the
specification does not give. If the bridge is retimed, the bench's model of
it must follow, and the specification should then state the counts.

The twelve runs take 7.5 s together in the sign-off's bench check (design
and bench pass). All twelve also pass in the simulator of the four-state
check, and so do that check itself and the smoke and random runs at
``LANES`` = 2 and 3.

4. Survivors that no test can catch
===================================

**Mutant 90.** A window's ``window_read`` and ``window_half`` are set on
the same edge, under the same condition, as the mode of that half in every
lane, and a half in mode ``WINDOW`` keeps it while the window reads it. So
whenever the window reads half h, half h is in mode ``WINDOW``, and the
mutant's term is 1 wherever it is used. This invariant was proven by
k-induction with SymbiYosys on the event sequencer and lane 1 together,
with every other input free, for every cycle after a first reset.

**Mutant 13.** In the mutant's netlist the reset writes bin 2's mask from
the grants of the same cycle, with bit 0 clear. The core reset lasts two
edges or more, and ``window_read`` is cleared on the first, so no lane
requests before the last. The mask is then 0000. A mask of 0000 and one of
1111 both grant the lowest requesting lane first, so the arbiter behaves
the same. SymbiYosys (abc pdr) proved the crossbar equal at all its outputs
to a copy written to act as the mutant's netlist does, with requests gated
by a register that the reset clears and a reset of at least two edges.

**Mutant 3.** The register differs from the unmutated one only when the
window closes after its 512th read cycle (read cycle F) while lane 3 reads
a stub with its cursor and holds one stub queued, and the queue's second
entry holds the other half. The argument runs as follows.

1. The second entry is loaded only in a cycle of the window with exactly
   one stub queued and none taken, and it is then loaded with the window's
   half. Such a load must therefore not have happened in this window.
2. Without it, the queue never holds two stubs. In no cycle before F can
   the cursor be valid with one stub queued, or the head wait ungranted.
3. So a stub is inserted in cycle F-1, and the search finds a live stub
   then.
4. Lane 3 serves one inner bin of at most 128 stubs. Its masks are looked
   up at one a cycle, pausing only in the cycles in which the lane starts a
   stub, so every mask of the half is known by read cycle 259.
5. After that no stub becomes live, so the search, which finds a stub in
   cycle F-1, finds one in every cycle from 259 to F-1. The queue never
   holds two stubs and the lane has not finished, so a stub is inserted in
   every one of those cycles.
6. That is more than 250 distinct stubs, against 128.

In the twelve runs, a probe in the simulator saw this state (cursor valid
and a queued stub at the close) once, in the truncation run, with the
second entry in the window's half. The argument depends on ``LANES`` = 4,
where lane 3 serves one bin. No tool proved it.

5. Not run
==========

The new checks were not run on netlists (the sign-off's gate-level runs),
and coverage was not rerun. The proofs of mutants 13 and 90 were run on
parts of the block with their inputs free or constrained as described
above, not on the whole block, and the sign-off command still counts both
as survivors. Their harnesses are not kept in the project.
