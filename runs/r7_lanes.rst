.. ===========================================================================
.. r7_lanes.rst : testbench runs at LANES = 2 and 3
.. ===========================================================================

==========================================
R7: testbench runs at LANES = 2 and 3
==========================================

1. Run
======

Finding R7 of the design review asks for the smoke and random runs at
``LANES`` = 2 and 3, outside the sign-off configuration, which stays at 4.
``make lanes-variants`` (``checks/lanes_variants.sh``) copies the RTL files
of ``design.json`` into ``build/lanes-variants/lanesN/rtl`` and changes only
the default of ``LANES`` in the top. It builds the bench of ``design.json``
with Verilator (``--binary --timing``, unique X start), the project's macro
models and a latch model of the clock gate cell, and runs it from the
project root with ``+test=RUN +lanes=N +period_ns=0.7143``. The ``+lanes``
argument tells the bench which lanes exist and leaves the design as built.

The RTL was that of commit cb89704, the last to change it, in a clean export
of b900f99. Each build took about 100 s of unoptimized C++, and the whole
target took 3 min 33 s.

2. Results
==========

All four runs passed, as listed below. The simulated time is the bench's
own figure, and the wall time is that of the run alone.

=====  ======  ======  ======  =========  ===========  ====  ============  ====
LANES  Run     Result  Events  Tracklets  Projections  AHB   Simulated     Wall
=====  ======  ======  ======  =========  ===========  ====  ============  ====
2      smoke   PASS    1       4          14           227   4,539 ns      1 s
2      random  PASS    6       56         219          579   12,317 ns     3 s
3      smoke   PASS    1       4          14           227   4,539 ns      1 s
3      random  PASS    6       56         219          579   12,302 ns     3 s
=====  ======  ======  ======  =========  ===========  ====  ============  ====

Every tracklet, projection and parameter word matched the reference model
as a per-event set, and the counters read as the model gives them. The random
run at ``LANES`` = 2 read the following.

.. code-block:: text

   run: test random, core period 0.7143 ns, fabric period 2.5000 ns, 2 lanes
   counters: DROP_INNER 4 DROP_OUTER 9 EVENTS 6 TRACKLETS 56 TRUNC 0 0 0 0
   summary: 0 errors (bench 0, scoreboard 0, bus 0, streams 0), 12316.663 ns simulated
   BENCH PASS

The two random runs end 15 ns apart, because the bins are shared out among
the lanes differently. The comparison is per event and does not depend on
timing.

3. Failing input
================

A copy of the RTL in which inner bin 3 is wired to lane 0 instead of lane
``3 mod LANES`` stands for the fault of R7. At ``LANES`` = 2 both runs
failed, as expected.

.. code-block:: text

   lanes_variants: LANES = 2 smoke: exit 0, first error: error: events: the block is idle with 1 events incomplete
   lanes_variants: LANES = 2 random: exit 0, first error: error: events: the block is idle with 5 events incomplete
   0 passed, 2 failed

The bench exits 0 after ``BENCH FAIL``, so the script judges each run by its
``BENCH`` lines. At ``LANES`` = 3 the same change wires bin 3 to lane 0,
which is ``3 mod 3``, and both runs passed.

4. Not checked
==============

The case files hold the model's results at ``LANES`` = 4. Their generator
marks every event whose tracklets and truncation do not depend on
``LANES``, and all seven events of these two runs carry that mark, but the
bench does not read it. At ``LANES`` other than 4 the bench requires only
that a lane's ``TRUNCl`` be at least the model's figure, and every one read
0 here. The other ten runs, synthesis and layout were not run at 2 or 3
lanes. The clock gate cell in these builds is the script's latch model,
not the kit's.
