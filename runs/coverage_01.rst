.. ===========================================================================
.. coverage_01.rst : branch coverage of the gated RTL
.. ===========================================================================

=============================================
Coverage 01: branch coverage of the gated RTL
=============================================

1. Runs
=======

The clock gates of release 1.2 left most gated banks with their own load
condition inside the gate, so the ``else`` of that condition can no longer
be reached, and commit 4744573 added two more such banks to the stub
writers. The sign-off command's coverage and mutant checks (``signoff run
--only lock,design,bench,coverage,mutants``, 4 cores) were run on that
commit before and after the testbench changes below. The RTL was not
changed, and the ``workload`` case is byte for byte the committed one.

The figures of both runs are compared below.

=============================  ===========  ===========
Figure                         Before       After
=============================  ===========  ===========
Lines covered                  99.55%       100.00%
Branches covered               95.47%       97.14%
Branches not reached           19           12
Mutants caught, all modules    29 of 30     29 of 30
Mutants caught, control        18 of 20     18 of 20
Simulation of the 12 runs      13.5 s       19.3 s
Whole subset                   12 min 16 s  20 min 38 s
=============================  ===========  ===========

2. Tests added
==============

Four directed tests were added, each inside an existing run, since the
bench already has the twelve runs that sign-off allows.

**Credit stall** (``dense``). Event 2 of the case is sent again with layer
0 held. Each of its 239 tracklets sends a layer 0 word, so the lane
arbiter must take exactly 32 tracklets, one for each credit of the layer's
buffer (plan section 5.6), and then wait with tracklets at the queue heads.
The bench counts the parameter words that leave while the layer is held,
then releases it, and the 32 held words must leave at one a ready cycle.
This reaches the arbiter's held cycles with a valid head and no credit
(``lane_arbiter.v`` lines 223, 231 and 254).

.. code-block:: text

   dense: 32 tracklets taken with layer 0 held, and its 32 words left in 32 ready cycles

**TRUNC saturation** (``truncation``). The case gains two events in which
the 128 stubs of inner bin 3 each reach three full outer bins, so lane 3
wants 24,576 reads in each and ``TRUNC3`` passes 0xFFFF (plan section 7,
counters saturate). The bench now checks the counters after the first four
events, where every lane's figure is exact, and again after the last two
(``pair_engine.v`` line 892).

.. code-block:: text

   counters: DROP_INNER 0 DROP_OUTER 0 EVENTS 4 TRACKLETS 22 TRUNC 270 1996 1808 144
   counters: DROP_INNER 0 DROP_OUTER 0 EVENTS 6 TRACKLETS 22 TRUNC 270 1996 1808 65535

**DROP saturation** (``random``). After the case, the bench sends one event
of 65,700 copies of one inner stub and one outer stub. Each bin keeps 128,
so both ``DROP`` counters must read 0xFFFF. The inner stub is one of the
case's whose table entry reaches no outer bin, so the event reads nothing
and gives no tracklet (``stream_writer.v`` line 304). The event takes
65,700 core cycles, 47 us of the run.

**Masks after run** (``dense``). With the parameter stream held, eight light
windows take every tag. ``run`` is cleared, two events fill both halves with
no mask looked up, and ``run`` is set again. Neither window can open until
the first tag is free, so each lane looks up the masks of both halves by
turns (``reach_masks.v`` lines 174 and 206). ``EVENTS`` must not move until
the parameter words are released, and both events must then complete.
.. code-block:: text

   dense: two events written with run clear, 60 held parameter words left in 60 ready cycles

The ``truncation`` case is written by ``model/make_cases.py``, whose other
runs draw from their own seeds and are unchanged. ``make_cases.py --check``
passes, and ``tests/cases/README.rst`` lists the new events.

The second run took longer than the first partly because a simulator build
ran beside it. The ``random`` run's flood adds about 5 s of the 5.8 s of
simulation that the twelve runs gained.

3. Failing copies
=================

Each new check was seen to fail once, in a copy of the RTL with three
planted faults, built outside the repository. The runs and their first
errors are listed below.

==========================================  ==============  ================================================
Fault                                       Run             First error
==========================================  ==============  ================================================
Projection credits start at 33              ``dense``       33 tracklets taken with layer 0 held,
                                                            expected 32, the depth of its buffer
``DROP`` counters do not saturate           ``random``      ``DROP_INNER`` reads 0x00000028, expected
                                                            0x0000ffff
``TRUNC`` counters wrap                     ``truncation``  ``TRUNC3`` reads 30864, the model gives 96400
==========================================  ==============  ================================================

The masks-after-run test adds no check of its own beyond ``EVENTS`` and the
completed events, which the tag checks of ``dense`` already hold.

4. Branches not reached
=======================

The branches that the bench does not reach are listed below. In each gated
bank the clock gate's enable is the bank's own load condition, or implies
it, so with ``scan_en`` held at 0 the block's clock never reaches the bank
without the condition. The ``else`` is then dead in functional mode.

=========================  ==============  ==============================================
Place                      Branch          Reason
=========================  ==============  ==============================================
``pair_engine.v:545``      ``else``        gate enable ``read_valid & read_first``
``pair_engine.v:568``      ``else``        gate enable ``read_valid``
``pair_engine.v:597``      ``else``        gate enable ``test_valid & test_first``
``pair_engine.v:655``      ``else``        gate enable ``test_valid``
``pair_engine.v:662``      ``else``        gate enable ``test_valid``
``reg_file.v:188``         ``else``        gate enable ``staging``
``reg_file.v:291``         ``else``        gate enable ``table_read_pending``
``reg_file.v:315``         ``else``        gate enable ``access_valid |
                                           table_read_settled``, both arms taken
``stream_writer.v:230``    ``else``        gate enable ``write``
``stream_writer.v:236``    ``else``        gate enable ``write``
``pair_engine.v:217``      ``? :`` first   ``source_bin_second`` is 1 only in a lane
                                           serving two inner bins, which needs
                                           ``LANES`` below 4
``reach_masks.v:271``      ``else``        a completing look-up always has the slot
                                           of the known count, since look-ups
                                           complete in slot order (an invariant
                                           of the lane-cut proof, Mutants 02)
=========================  ==============  ==============================================

Raising ``scan_en`` in the bench would open every gate and reach the ten
gated branches, but the RTL has no scan chain, so such a run would check
nothing that the netlist does. The arm of ``pair_engine.v:217`` is live
only at ``LANES`` = 2 and 3, whose runs (``make lanes-variants``) are
outside sign-off.

5. Open
=======

``TRACKLETS`` saturation is not run, because it needs 65,536 tracklets at
one a cycle, beyond the bench's budget. Its branch is reached by the credit
stall, which holds the counter's gate open without a take. Coverage
exclusions for the twelve branches of section 3 were not added to the
sign-off configuration.
