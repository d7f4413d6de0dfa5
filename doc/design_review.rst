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

1.1 Clock gating
----------------

The clock gating of release 1.2 changed the clock structure, so plan
section 11.1 (now 11.6), the gating table and the gated RTL were read again against
the release 1.2 layout (gating run 4) in the same way. No gate misses a
load of the ungated RTL, no enable comes from the other clock domain, and
no gate endangers scan or the read-back. Three faults were found, and each
was fixed in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Each stub writer's ``u_stage_gate`` clocked the stage registers,
       which load on ``write``, and ``drop_count``, which loads on
       ``drop``: two banks behind one gate. The inner writer's gate stood at
       x = 246 um with ``drop_count`` at 54 to 68 um, ``stage_data`` at 178
       to 188 um and the slot, bin and half registers at 284 to 325 um, so
       one gated branch spanned 270 um with 20 buffers in 5 levels. The
       clock reached that gate 156 ps before its last register, against the
       30 to 60 ps of plan 11.1 (now 11.6), and its enable comes from the port
       registers, sign-off's critical ends.
     - low
     - ``drop_count`` has a gate of its own (enable ``reset | drop``), and
       the stage address registers another (enable ``write``), so each gate
       drives one bank and stands by it.
     - ``make gating-lead`` at SS: the inner writer's stage gate led its 58
       registers by 163.1 ps on the release 1.2 layout, the worst of its
       476 gates, and leads its 32 by 88.0 ps on release 1.3's, whose
       worst is lane 3's inner stub gate at 127.9 ps. ``make
       gating-slack``: the enables' worst setup at SS went from 114.61 to
       71.50 ps and hold at FF from 63.22 to 62.87 ps (run record Hand-off
       01). ``make check-gating``: the drop gates stay closed through the
       workload and open in the random case's stub flood, which the check
       runs since the first release run of release 1.3 found them never
       open (run record Sign-off 08)
   * - G2
     - Plan 11.1 (now 11.6) based the enables' timing on at most four levels of logic
       from registers, but lane 1 queue entry 1's enable ran through six
       cells from ``write_pointer[2]``, the ``u_known_gate`` enables five
       from the lane's mode, lane 3's ``u_trunc_gate`` five from the
       sequencer's ``window_half``, and release 1.1's configuration,
       ``RECIP`` and ``CORR`` gates seven to nine from ``access_address``.
     - low
     - The queue entries' gates open on the registered write pointer alone,
       ``(push_low | push_high) & (write_pointer == entry | write_pointer ==
       entry - 1 mod 7)``, with each entry's own load condition inside the
       gate. Plan 11.6 now states the rule that the gating slack supports.
     - ``make gating-depth``: 220 of 476 gates deeper than four levels on
       release 1.2, 204 of 480 on release 1.3, of which 199 are release
       1.1's configuration and table gates; lane 1 queue entry 1's enable
       now has two logic cells. ``make gating-slack``: every enable keeps
       71.5 ps or more at SS, the least at lane 3's queue entries 0 and 6
       (run record Hand-off 01)
   * - G3
     - The read-back capture words were to stand beside their bin tables,
       so that only the run across the strip falls in the two-cycle path,
       but ``capture[2]`` and ``capture[3]`` stood at x = 155 to 165 um,
       100 to 170 um from bin tables 2 and 3.
     - low
     - Placement holds each capture word in a region in front of its
       table's data pins, and the floorplan check holds every capture
       register within 20 um of them (plan 10).
     - ``make check-floorplan``: every capture register within 15.3 um of
       its table's data pins on release 1.3, where release 1.2 had 22.8,
       103.2 and 171.0 um for tables 1 to 3 (run record Hand-off 01)

1.2 Clock distribution
----------------------

Release 1.5 replaces the tree builder's clock trees with a planned trunk
and local trees (plan section 11). Section 11 was reviewed against the
requirements before the first layout by a reader who had no part in it and
was given only the requirements and the plan. The reading found fourteen
faults, which are listed below with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The requirements set their targets at SS with OCV, but the plan's
       skew takes each arrival midway between early and late. Two
       registers on either side of the trunk's first branch share 96.1 ps
       of their 330.6 ps, and 5% on both unshared parts adds 23.5 ps, so
       the plan's 48.5 ps would read 72 ps with OCV.
     - high
     - The 60 ps limit is read as the clock's own spread at each corner,
       as in every release since 1.0 (plan 11.5 now says so). OCV and the
       removal of common-path pessimism enter every setup and hold check
       at sign-off, which is where the derates act on the data. The
       spread with OCV is reported beside it.
     - Release run signoff_21: sign-off's setup at SS +15.57 ps and hold
       at FF +7.07 ps, with OCV and common-path pessimism removal. The
       spread with OCV was not written beside the midway spread (open,
       release description section 4.5)
   * - C2
     - The rule for moving a gate to its leaves assumed a lead of 100 ps,
       but a gate with a buffer of its own hangs from a tap and leads its
       registers by 117 ps, and a gate on a branch point by 172 ps. Lane
       3's truncation gate, moved 42 um with its buffer, kept 46.2 ps of
       enable slack against the 50 ps rule.
     - high
     - A gate that needs a buffer moves only with 160 ps of lead in its
       allowance, what lane 3's truncation gate lost less its move, and
       gates that hang from a branch point never move.
     - ``make gating-slack`` on the release 1.9 layout: every enable keeps
       62.10 ps or more at SS, the least at lane 1's truncation gate,
       since the ECO repairs the enables with 45 ps of added setup
       uncertainty on the gates' clock pins (plan 11.6). On release 1.6 six gates kept 10.03
       to 47.95 ps
   * - C3
     - The 10 ps routing allowance comes from release 1.4's tree, whose
       leaves stood by their registers, while the planned tree has long
       local nets. A local net routed on M2 or M3 would take 10 to 20 ps
       more than its estimate on M5.
     - medium
     - Clock nets are routed on M4 to M7 only, as in every release
       (``set_routing_layers -clock``). The routed spread is measured
       against the clock tree stage's.
     - Run clock_01b: routing took the spread at SS from 52.8 ps at the
       clock tree stage to 49.9 ps (plan 11.5). On release 1.6 routing
       took it from 52.6 to 70.2 ps, with a branch point 9.8 ps and lane
       2's truncation registers 24 ps slower than estimated, and the ECO's
       threshold trim on extracted wires (plan 11.3) gives 46.1 ps on
       release 1.7, with its setup rule 55.1 ps on release 1.8 (run record
       Skew 01), and 46.2 ps on release 1.9 with SLVT upper levels (run
       record Clock 02)
   * - C4
     - The balance worked at SS only. Insertion scales by 0.67 from SS to
       FF, which predicts 32.5 ps of spread at FF, not 48.5 ps: wire-heavy
       branches balanced at SS fall late at FF.
     - medium
     - The balance takes the mean of each cell's offsets at SS and at FF,
       the latter scaled to SS, and the plan gives the spread at each
       corner.
     - ``make check-skew`` in run signoff_21: 46.2, 50.4 and 53.9 ps at
       SS, TT and FF, against the plan's 52.8, 53.9 and 56.5 ps and the
       60 ps limit, after the ECO's trim, which times SS, TT and FF.
       Release 1.8 read 55.1, 53.4 and 56.0 ps, release 1.7 46.1, 44.2
       and 45.9 ps, release 1.6 70.2, 63.2 and
       62.9 ps, and release 1.5 49.9, 50.6 and 52.4 ps
   * - C5
     - The port registers stand at the centre, on both sides of the
       trunk's first branch, and the plan gave no figure for their spread
       against sign-off's window of 30 ps from their mean, which it stated
       two ways.
     - medium
     - The window is stated once, and the clock level report gives the
       port registers' spread at each corner.
     - The clock tree stage's level report on the release 1.9 layout
       gives the port registers' spread as 51.8 ps at SS and 34.7 ps at
       FF, and sign-off's ``port_skew_ns`` is 20.8 ps, within its
       35.7 ps (run signoff_21; 32.2 ps on release 1.8)
   * - C6
     - An input's hold counts from the budgets' reference register's early
       arrival and its capture register's late one, so 5% OCV adds about
       11 ps at FF, and the 5 ps lead set at SS is about 3 ps at FF. The
       plan's claim that a hold cell is needed only below 3 ps of input
       path was wrong.
     - low
     - Plan 11.4 gives the hold requirement with OCV and no longer claims
       to remove the inputs' hold cells. The inputs' hold cells are
       counted at each stage.
     - ``make hold-cells`` on the release 1.9 layout: 254 hold cells on
       input paths, against 162 in release 1.4, 276 in release 1.5, 198
       in release 1.6, 186 in release 1.7 and 176 in release 1.8 (open in
       ``signoff/pending``)
   * - C7
     - A macro buffer fed from a driver must take 73 ps to meet the
       registers' mean, twice a leaf stage, so it is undersized and its
       edge slows towards the 60 ps limit at TT.
     - medium
     - The macro buffers keep their feed from the drivers. Their slew at
       TT is measured at the clock tree stage and at sign-off.
     - Run signoff_21: the macro clock pins spread over 22.5, 22.2 and
       29.5 ps at SS, TT and FF (``make check-skew``), and sign-off's
       worst clock slew is 51.1 ps at TT, within its 60 ps
   * - C8
     - The crossbar's paths from the outer bins to the lane registers pay
       OCV on unshared clock: 23.5 ps between the centre's east half and
       lanes 0 and 1, 17.2 ps between the centre's west half and lane 1.
       Lane 2 hangs from two branch points, and the other lanes from one.
     - medium
     - No change. The crossbar paths are timed with OCV and common-path
       pessimism removal at sign-off, and their worst slack is reported.
     - Run signoff_21: sign-off's worst setup paths at SS run from
       ``tpar_ready`` into the tracklet parameter buffer. On release 1.5's
       layout and SPEF at SS the worst path through the crossbar kept
       97.97 ps (into lane 0's ``room``) and the worst from an outer bin
       into a lane's words 191.97 ps. On release 1.6's, the worst path
       through any lane's ``room_popped`` keeps 86.16 ps, and the other
       crossbar paths were not timed again
   * - C9
     - Leaf means within 3 ps and a 5 ps lead predict about 20 ps of
       spread, not 48.5 ps, so the balance does not converge or cannot
       reach some branches.
     - medium
     - The levels are balanced twice over, and the run record gives the
       residual of each level and the latest and earliest branches.
     - Run clock_01b's clock tree log: after the last round the levels
       lie within -11.4 to +15.1 ps of their mean at SS (taps), -8.4 to
       +21.3 (drivers), -20.1 to +26.8 (gates), -9.9 to +9.1 (level-1),
       -28.2 to +25.8 (gate buffers) and -23.1 to +43.7 ps (leaves), so
       the trim does not converge on every branch. The spread stayed
       within 60 ps on release 1.5 but not on release 1.6, and on release
       1.7 the ECO's threshold trim brings every leaf within 25 ps of the
       mean at each corner on extracted wires; since release 1.8 it keeps
       the setup below each swap, and on release 1.9 15 leaves stay
       outside (C4)
   * - C10
     - The power prediction scales the default activity by release 1.4's
       ratio, which depends on how much of the tree stands behind gates.
     - medium
     - The prediction stands as an estimate. Sign-off's power check gives
       the clock network's power at the workload's activity on the
       release layout.
     - Run signoff_21: the clock network draws 5.38 mW at the
       workload, against the plan's 6.1 mW
   * - C11
     - The plan's sink count did not add up: 14,674 is the flip-flops
       alone.
     - low
     - Corrected in plan 11.
     - plan 11
   * - C12
     - The table of tap ends contradicted the text, which did not give the
       rule by which ends are moved to slice middles.
     - low
     - Plan 11.1 states the rule as the script applies it.
     - plan 11.1
   * - C13
     - Electromigration on the trunk and crosstalk on long local clock
       nets are checked nowhere.
     - low
     - Recorded as unchecked in plan 11.1. The trunk and taps' nets run
       at double width and spacing.
     - unchecked
   * - C14
     - A spare flip-flop's clock was to go to the nearest leaf, most often
       a gated one that may already drive 32 registers.
     - low
     - Plan 10.1 names the nearest free-running leaf.
     - plan 10.1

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
  release RTL (29 of 30 and 18 of 20 caught in run signoff_21). The
  crossbar's reset mask (14) lets lane 1, 2 or 3 win an outer bin's first
  contention after a core reset ahead of lane 0, an order that the
  specification leaves free. A lane's window mode (90) was proven
  equivalent on the lane before the clock gates, and the argument still
  holds on the gated RTL. The third (95), the reset value of the event
  sequencer's tag hold counters stuck at 1, is new with the gated RTL of
  release 1.2. It holds each tag for one cycle after a reset, before any
  window can open, and the writer and sequencer are proven to give the same
  outputs with it (``make check-tag-hold-proof``, the run record Mutants
  03). The sign-off command cannot decide these and counts them as
  survivors. In release 1.1 the third survivor was lane 3's truncation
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
* Hold at FF was thin on release 1.2 (+2.97 ps at sign-off in run
  signoff_07). Release 1.3 repairs to a 6 ps hand-off margin, and release
  1.4 repairs with setup at SS in view and times the ECO on OpenRCX's
  extraction, so that its view of hold equals sign-off's. It held +7.05 ps
  at sign-off in run signoff_09 (stage margins, section 5). The hold
  repair's own check of setup failed once, on a second repair round that
  was left out (run record Hold repair 01, run 6). On release 1.5's first
  layout hold fell to +3.84 ps at the input ``tpar_ready``, where each hold
  cell took more setup than the paths had, and the ECO now swaps cells on
  such paths to a slower threshold: +6.68 ps in run signoff_15 and
  +7.12 ps on releases 1.6 to 1.8 in runs signoff_17, signoff_19 and
  signoff_20, and +7.07 ps on release 1.9 in run signoff_21.
* Estimated and extracted delay differ by more than 5% on 67 of the
  1,000 worst paths at placement and 3 at global route on the release
  1.9 layout (run signoff_21 and the pending list), against 45 and 1 on
  release 1.8's, 45 and 2 on release 1.7's, 27 and 4 on release 1.6's,
  8 and 6 on release 1.5's, 45 and 28 on release 1.4's, 5 and 5 on
  release 1.3's, 32 and 14 on release 1.2's and 17 and 4 on release
  1.1's. Every stage keeps its margin at sign-off's critical ends on
  releases 1.5, 1.8 and 1.9 (stage margins, section 4).
* The testbench's ``status_window`` run finds the window open one core
  edge earlier than the edge counts of plan 5.1, 5.2 and 8.1 give for
  its read. The run accepts either value at the edges where the counts
  leave it open, and the difference was not traced.
* The AHB slave's outputs are undefined for the first four fabric edges of
  a reset that starts from an unknown state, so the testbench checks them
  from the fifth edge of its power-on reset.
* The plan's estimate of the gated logic power, 8.7 mW, missed the run by
  6.6 mW, because the clock tree's upper levels and leaf buffers still
  span the strip to reach the gates (release description, section 8.2).
* The lane-cut proof does not reach the truncation registers' clock gates,
  and neither proof covers scan mode. The gated registers are covered by
  the bench and the gate-level runs, and the gates' duty and shift
  transparency by ``make check-gating``.
* The macro leaf buffers are placed by an arrival estimate at the clock
  tree stage. On gating run 4 the macros' spread at SS was 29.3 ps, but a
  layout in which no leaf buffer lies within 60 um of a macro keeps the
  old feed, and the skew check would then have to catch it.
* The planned clock's port registers do not lead the flip-flops' mean as
  plan 11.4 sets them: on release 1.5's routed layout they clocked 1.8 ps
  after it at SS and 3.8 ps at FF, and the input paths of release 1.9
  carry 254 hold cells against release 1.4's 162. The 60 ps skew limit
  bounds the lead that would remove them (plan 11.4).
* The core clock's mean arrival at SS, 322.8 ps, misses release 1.5's
  300 ps target, which the trunk from the west-edge port and four local
  levels set (run record Clock 01, section 6, and run record Clock 02).
* The level trim does not converge on every branch: after its last round
  the leaves lie within -23.1 to +43.7 ps of their mean at SS at the clock
  tree stage (C9), and it works on estimated wires. The ECO's threshold
  trim on extracted wires brings the leaves within 25 ps of the mean at
  each corner where the registers below keep their setup at SS, leaves 15
  outside on the release 1.9 layout, reads hold only through the ECO's
  repair, and was tried on one routed database only (run record Skew 01).
* The clock's spread with OCV is not reported beside the midway spread,
  which the fix of C1 said it would be.
* The layout tool's timer reads the state-dependent arcs of some AO22
  gates faster than OpenSTA, by 2.4 ps on one path of run clock_01b, so the
  ECO and the model session can read hold below sign-off on such paths
  (hand-off views, section 6.2).
* The port budgets count from a reference register near each clock's
  mean, and registers there differ in early and late arrival by more
  than 1 ps. The views check takes sign-off's reference registers, but
  the views' own model session, like a chip's timer, picks its own, and
  read setup at SS 1.08 ps above sign-off's on the release 1.9 layout
  (hand-off views, sections 5 and 6).
* The testbench holds the bridge to the edge counts of plan 8.1 and the
  drained outputs to the rule of the interface description (section 1.2).
  Both were taken from the RTL when the survivors were answered, and were
  written into the specification afterwards.
