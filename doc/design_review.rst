.. ===========================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ===========================================================================

=======================
windlass-tc plan review
=======================

1. Findings
===========

The plan was reviewed against the requirements before design work began, by
readers who had no part in it. Each worked concrete cases through the plan
and reported only faults it could show. A second reading of the plan found
six more cases. The table below gives each failing case, its severity, the
fix taken into the specification and the test or run that covers it. Runs
are the testbench's ``+test=`` names.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back events at full rate leave only edges ``W+1`` to
       ``W+512`` for reads. Reading the first inner stub and its table entry
       after the event completed gave 510 reads and truncated 4 tests a lane.
     - high
     - The window opens on the edge after the last write and holds 512 read
       cycles. The writer is a fixed pipeline, and the inner stream's last
       stub is looked up from the port register, so its reach mask is known
       on ``W`` (plan 5.1 to 5.3).
     - ``workload``, with an event in which a lane's only live inner stub
       is the inner stream's last word, while the other lanes read 512 words
       each
   * - R2
     - Outer bins of odd counts leave comparator slots idle, so 1,022 pairs
       need 584 word reads.
     - high
     - Pair tests are counted in comparator slots, two a word read. The
       budget is 512 word reads a lane, and truncation counts two slots for
       each word read not issued (plan 5.4).
     - ``truncation``
   * - R3
     - Credits taken for out-of-range projections were never returned, so
       the lane arbiter stopped after 32 such tracklets.
     - high
     - Each out-of-range layer returns its credit at the calculator's last
       stage (plan 5.6).
     - ``out_of_range``
   * - R4
     - A 7-bit index repeats within an event of 200 tracklets, and a 3-bit
       tag repeats while parameter words of the older event are held.
     - high
     - The index is 10 bits. A window opens only when its tag is not in use
       anywhere in the block (plan 5.7).
     - ``dense``
   * - R5
     - A table written eight cycles after clearing ``run`` meets a lane's
       read on the single port.
     - medium
     - Tables, radii and ``DPHI_MAX`` are reachable only while ``run`` = 0
       and ``idle`` = 1, and otherwise the access ends with ERROR (plan 8.3).
     - ``tables``
   * - R6
     - A 3 ns core reset during an access lets the core perform a write that
       the fabric answers with ERROR, and a stale acknowledge completes the
       next access early.
     - high
     - Abort rule: after its reset a side ignores the other's signal until
       it has seen it low, and the fabric side answers ERROR only after
       dropping its request and seeing the acknowledge low (plan 8.2).
     - ``reset_core``
   * - R7
     - At ``LANES`` = 3 inner bin 3 was unserved, and at 2 one table served
       two bins.
     - medium
     - Inner bin ``b`` is served by lane ``b mod LANES``, and every bin keeps
       its own table.
     - ``smoke`` and ``random`` at ``LANES`` = 2 and 3, recorded in runs/
   * - R8
     - The macro orientation rule turned the macros' pins away from their
       logic.
     - medium
     - R0 where the served logic lies to the west, MY where it lies to the
       east.
     - the floorplan check
   * - S1
     - A core reset in mid-event leaves the two stub streams paired one
       event apart for good.
     - high
     - The stub router restarts both streams at a common event after a core
       reset. The block cannot tell events apart on one stream, so this is a
       rule of the interface (plan 3.2).
     - ``reset_core``
   * - S2
     - A table entry fetched ahead of a window goes stale when the tables are
       reloaded, or blocks ``idle``.
     - medium
     - Reach masks are looked up only while ``run`` = 1 and are discarded when
       it is cleared, and they do not count against ``idle`` (plan 5.3).
     - ``tables``
   * - S3
     - A fabric reset clears the bridge's held address and data while the
       core side uses them.
     - high
     - The holding registers have no reset and are loaded only when no
       handshake is in progress (plan 8.1).
     - ``reset_fabric``
   * - S4
     - A core reset shorter than a fabric cycle is never seen by the fabric
       side, and the bus hangs.
     - high
     - ``core_ready`` stays 0 after a core reset until the core side has
       seen the request low in a valid sample (plan 8.2).
     - ``reset_core``
   * - S5
     - A window can produce about 540 tracklets, so a 9-bit index repeats.
     - high
     - The index is 10 bits and covers ``512 + 8 * LANES`` tracklets
       (plan 5.7).
     - ``dense``
   * - S6
     - Inner stubs with nothing to read use window cycles, so a legal event
       with 1,024 tests is truncated.
     - high
     - Reach masks are looked up while the event is written, and a lane
       spends no read cycle on a stub that is not live (plan 5.3).
     - ``skip``

2. Budgets checked without a fault
==================================

Area at 62% gives a strip of about 378 by 76 um, and the macros fit side by
side in that height. The crossbar path closes with about 100 ps to spare over
180 to 200 um of buffered wire. Port budgets close with registered ports. The
latency table sums to 16 cycles against 22. Static IR drop is left to the
grid design and is checked at sign-off. Hold into the macros needs one to
three delay cells on each macro input at the fast corner, which the planned
channels hold.

3. Known weaknesses
===================

The following weaknesses were found while the block was built and checked.
None of them fails a run, and each is stated in the specification or the
pending list.

* The inner stream's last stub is looked up from the writer's port register
  only when the open window does not read that bin table on the same edge.
  When the previous window's lane starts a stub of the same bin two edges
  before ``W``, the first read of the new window can be late by up to two
  cycles (plan 5.3).
* Two stub streams paired one event apart cannot be detected by the block,
  so the restart rule of plan 3.2 rests on the stub router.
* Reach masks still unknown when a window opens, which occurs only under
  contention, are looked up at one stub a cycle, and their words are not
  counted as truncated if the window closes first (plan 5.4).
* A bin-table write that the core side performed just before a core reset
  is answered with ERROR but stays in the macro (plan 8.2).
* An output buffer can show ``valid`` low with ``ready`` high for one cycle
  before each word that went through its macro, when the words ahead of it
  leave first. One or two such cycles a run were seen in ``backpressure``
  at some seeds. Sign-off's gate-level run from a random start met two
  such cycles one cycle apart on projection layer 1, which the testbench
  then took for a fault. The specification now states the case (plan 5.9):
  never two such cycles in a row, and the testbench checks that. Removing
  the case would put ``ready`` on the macro's write enable or add a second
  skid register.
* Three mutants of the sign-off draw survive its mutants check on the
  release RTL (29 of 30 and 18 of 20 caught in run signoff_07). Two, the
  crossbar's reset mask (14) and a lane's window mode (90), were proven
  equivalent on the units that hold them, not on the whole block. The
  third (94), the reset value of the event sequencer's tag hold counters
  stuck at 1, is new with the gated RTL of release 1.2. It holds each tag
  for one cycle after a reset, before any event can close, which is argued
  and not proven. The sign-off command cannot decide these and counts them
  as survivors. In release 1.1 the third survivor was lane 3's truncation
  count of the first queued stub, which is proven unreachable at
  ``LANES`` = 4 by k-induction on the stub writer, event sequencer,
  crossbar and lane 3 together (``make check-lane-cut-proof``, the run
  record Mutants 02, section 3). The output buffer's skid mutant of an
  earlier draw is caught by the ``dense`` run, whose released backlogs
  must leave at one word a ready cycle (plan 5.9).
* The bin table read-back is a two-cycle path in the constraints. Its
  invariant, that neither the captured word nor its select changes on the
  edge before the response takes them, is proven on the register bridge
  and register file together with the fabric side free
  (``make check-readback-proof``). The proof does not cover the netlist
  or a capture after scan shift.
* Hold at FF is thin on the final layout (+2.97 ps at sign-off in run
  signoff_07, +4.74 ps in release 1.1), although the ECO keeps 5 ps in its
  own view.
* Estimated and extracted delay differ by more than 5% on 32 of the 1,000
  worst paths at placement and 14 at global route on the final layout,
  gating run 4 (run signoff_07 and the pending list), against 17 and 4 on
  release 1.1's.
* The plan's estimate of the gated logic power, 8.7 mW, missed the run by
  6.6 mW, because the clock tree's upper levels and leaf buffers still
  span the strip to reach the gates (release description, section 1.2).
* The lane-cut proof does not reach the truncation registers' clock gates,
  and neither proof covers scan mode. The gated registers are covered by
  the bench and the gate-level runs, and the gates' duty and shift
  transparency by ``make check-gating``.
* The macro leaf buffers are placed by an arrival estimate at the clock
  tree stage. On gating run 4 the macros' spread at SS was 29.3 ps, but a
  layout in which no leaf buffer lies within 60 um of a macro keeps the
  old feed, and the skew check would then have to catch it.
* The testbench holds the bridge to the edge counts of plan 8.1 and the
  drained outputs to the rule of the interface description (section 1.2).
  Both were taken from the RTL when the survivors were answered, and were
  written into the specification afterwards.
