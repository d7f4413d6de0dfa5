.. ===========================================================================
.. plan.rst : windlass-tc block specification and plan
.. ===========================================================================

=====================================
windlass-tc specification and plan
=====================================

1. Design
=========

windlass-tc is one tracklet seeding and projection engine of a Level-1 track
trigger processor. It receives the stubs of two seed layers of one phi sector,
forms stub pairs (tracklets) whose bend and position agree with a high
transverse momentum track from the beam line, computes each tracklet's
curvature, phi0, z0 and dip in fixed point, and projects it to four outer
layers. The scheme follows "Architecture of a Level-1 Track Trigger for CMS"
(section on the tracklet method) and "Design for a L1 Tracking Trigger for
CMS" (section 3, off-detector data processing), where projections are table
driven and corrected per layer.

The block is one flat hardened level named ``windlass_tc`` in ASAP7. The
core clock runs at 1.4 GHz (714.3 ps). An event is accepted every 512 core
cycles, and each lane tests up to 1,024 stub pairs of it. The number of lanes
is the RTL parameter ``LANES`` (2 to 4). Section 14 gives the chosen value.

The ports and registers are specified in the interface description
(windlass-tc interface). The findings of the plan's review are in the plan
review (windlass-tc plan review).

2. Units
========

The units, their modules and their clocks are listed below.

========================  ==========================  ==========  ===========
Unit                      Module                      Clock       Slice
========================  ==========================  ==========  ===========
AHB-Lite slave            ``ahb_slave``               clk_fabric  west end
Register bridge           ``reg_bridge_fabric``,      both        west end
                          ``reg_bridge_core``
Register file, tables     ``reg_file``                clk_core    west end
Reset synchronizers       ``reset_sync``              each        west end
Stub writer               ``stub_writer``             clk_core    centre
Event sequencer           ``event_sequencer``         clk_core    centre
Pair engine, one a lane   ``pair_engine``             clk_core    lane slices
Reach masks               ``reach_masks``             clk_core    lane slices
Tracklet queue            ``tracklet_queue``          clk_core    lane slices
Outer-bin crossbar        ``outer_crossbar``          clk_core    centre
Lane arbiter, credits     ``lane_arbiter``            clk_core    centre
Tag tracker               ``tag_tracker``             clk_core    centre
Tracklet calculator       ``tracklet_calc``           clk_core    centre
Output buffers            ``output_buffer``           clk_core    centre
========================  ==========================  ==========  ===========

Memories, clock gates and synchronizers are used only through the wrappers
``sram_2p_128x64``, ``sram_1p_256x64``, ``sram_2p_32x46``, ``clock_gate``,
``sync_bit`` and ``reset_sync``.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The block has two asynchronous clocks and two modes. Clock names in every SDC
equal the port names.

==========  ========  =======  ==============================================
Clock       func      shift    Contents
==========  ========  =======  ==============================================
clk_core    714.3 ps  10 ns    stub writer, lanes, crossbar, calculator,
                               output buffers, core side of the bridge
clk_fabric  2.5 ns    10 ns    AHB-Lite slave, fabric side of the bridge
==========  ========  =======  ==============================================

Uncertainty is 21 ps for setup and 8 ps for hold in every mode. Mode ``func``
holds ``scan_en`` at 0. Mode ``shift`` holds it at 1 and runs both clocks at
100 MHz.

3.2 Resets
----------

Each reset input is asserted low, asynchronously, and is released through a
two-flop ``reset_sync`` in its own domain. Its output is the only reset of the
domain and acts synchronously, because the kit's scan flip-flops have no
asynchronous reset. A reset acts from the first rising edge of its clock
after the input falls, and a stub word taken on that edge is discarded with
its event. Clocks run during reset. Control flip-flops have a
synchronous reset. Data registers that a valid bit qualifies, the tables held
in flip-flops and the bridge's holding registers have no reset.

A core reset alone does the following.

* ``stub_inner_ready`` and ``stub_outer_ready`` are low while the core is in
  reset and rise in the third core cycle after ``rst_core_n`` rises (section
  5.1).
* Every output valid is low, and every buffered word, event and window is
  discarded. Counters, tags, ``run`` and the configuration registers return to
  their reset values. The bin tables (macros) and the tables held in
  flip-flops keep their contents.
* The fabric side reads ``core_ready`` = 0 in ``BRIDGE_STATUS``, and every
  core-side AHB access ends with ERROR until the bridge has recovered
  (section 8).
* Both stub streams must restart at the first word of one common event. The
  stub router sees ``stub_*_ready`` low for the whole reset and restarts both
  streams at an event boundary. The block cannot tell two events apart on one
  stream, so this is a rule of the interface.

A fabric reset alone leaves the core domain running. The fabric side is in
reset until the second fabric edge after ``rst_fabric_n`` rises. Meanwhile
the AHB slave accepts no transfer, and ``ahb_hreadyout`` is low except in
the second cycle of an ERROR. A transfer whose address phase is sampled on
either of the two edges after ``rst_fabric_n`` rises is held with
``ahb_hreadyout`` low and runs when the reset ends. One sampled while
``rst_fabric_n`` is low ends with ERROR and has no effect. A data phase of
the slave that the reset cuts short ends with ERROR within the reset. Its
access completes if the core side had already taken it, and is otherwise
not performed. Outside these cases the slave returns to idle with
``ahb_hreadyout`` high on the first edge after the reset. From an unknown
state, as at power-up, the slave's outputs are defined after the fourth
fabric edge of reset.

4. Word formats
===============

4.1 Stub
--------

A stub word is 32 bits, on ``stub_inner_data`` and ``stub_outer_data``.

=======  ========  ====================================================
Bits     Field     Meaning
=======  ========  ====================================================
31       present   1 for a stub, 0 for an empty event's only word
30:17    phi       unsigned, within the sector; bits 13:12 give the bin
16:7     z         two's complement
6        reserved  ignored
5:3      roff      unsigned radius offset
2:0      bend      two's complement
=======  ========  ====================================================

A word with ``present`` = 0 carries no stub, is never written to a bin or
looked up, and may appear only as an empty layer's only word, with ``_last``
= 1.

4.2 Projection
--------------

A projection word is 46 bits, on ``proj0_data`` to ``proj3_data``.

=======  ========  ====================================================
Bits     Field     Meaning
=======  ========  ====================================================
45:43    tag       event tag (section 5.7)
42:33    index     tracklet index within the event (section 5.7)
32:19    pphi      projected phi, unsigned
18:9     pz        projected z, two's complement
8:4      dphi      phi derivative, two's complement
3:0      dz        z derivative, two's complement
=======  ========  ====================================================

4.3 Tracklet parameters
-----------------------

A parameter word is 64 bits, on ``tpar_data``.

=======  ========  ====================================================
Bits     Field     Meaning
=======  ========  ====================================================
63:61    tag       event tag
60:51    index     tracklet index within the event
50:37    rinv      curvature, two's complement
36:22    phi0      two's complement
21:11    z0        two's complement
10:0     t         dip (tangent of lambda), two's complement
=======  ========  ====================================================

4.4 Bin table entry
-------------------

Each inner bin ``b`` has its own bin table of 256 entries of 64 bits. The
entry of inner stub ``I`` is read at address
``{I.phi[11:10], I.z[9:7], I.bend[2:0]}``.

==============  =======  ===================================================
Bits            Field    Meaning
==============  =======  ===================================================
63:60           mask     bit j set when outer bin j is reachable
15j+5:15j       zlo      lower z bound for outer bin j, two's complement
15j+11:15j+6    zhi      upper z bound for outer bin j, two's complement
15j+14:15j+12   btol     bend tolerance for outer bin j, unsigned
==============  =======  ===================================================

5. Data flow
============

5.1 Stub writer
---------------

Each stream is registered at the port. A stub ``S`` goes to bin
``S.phi[13:12]`` of its layer, into the half of its event (event ``e`` uses
half ``e`` mod 2), at the next free stub slot of that bin and half. Slot ``k``
is the low 32 bits (``k`` even) or the high 32 bits (``k`` odd) of word
``k / 2``, written with the bit mask. A bin holds 128 stubs of each half; a
129th stub of a bin in one event is dropped and counted in ``DROP_INNER`` or
``DROP_OUTER``.

The writer is a fixed pipeline. A word accepted at the port on edge ``A`` is
in the stage register at ``A+1`` and is written into its macro on edge
``A+2``. The per-bin stub counts of each half are updated at ``A+1``.

A stream's last word ends its part of the event, and the stream moves to the
other half. A stream holds ``ready`` low only while the half that its next
word goes to is still in use by a window that has more than two read cycles
left. The two streams may be up to one event apart. A stream that has ended
an event in each half is held with ``ready`` low until the earlier half is
released. An event is complete when
both streams have ended it. On the full-rate workload both streams send an
event of 512 stubs every 512 cycles and ``ready`` never falls.

After a core reset, ``ready`` rises on the third rising edge of ``clk_core``
after ``rst_core_n`` rises at least a setup time before an edge, once the
synchronized reset has been released.

5.2 Event sequencer and window
------------------------------

Let ``W`` be the edge on which the last stub write of event ``N`` lands
(``A+2`` for the later of the two last words). The window of event ``N``
opens on edge ``W+1`` when all of the following hold: the previous window has
closed, ``run`` = 1, and event ``N``'s tag is free (section 5.7). The window
holds 512 read cycles, the edges ``W+1`` to ``W+512`` when it opens at once.
It closes after its 512th read cycle, or one cycle after every lane has
issued its last read. A window that closes early releases its half on its
closing edge. The next window can open on that edge, and its first read and
the first word taken for the released half are on the edge after it. A closed window's tag stays in use for seven more
edges, because the last tracklets reach the tag tracker three edges after the
close. A window that opens late keeps its 512 read cycles, and the
writer waits for it (section 5.1).

Every lane may issue one outer read in each read cycle of the window. The
next event is written into the other half meanwhile. A half is released when
its window closes, and a stub of the event after next is never written there
before the window's last read. A macro word is never read in the cycle in
which it is written.

Clearing ``run`` lets an open window finish and opens no new one. ``idle`` is
1 when no window is open and every lane, queue and the calculator are empty.
Words in the output buffers do not count.

5.3 Reach masks
---------------

Each inner bin keeps, for each half, a 4-bit reach mask for each of its
stubs: the ``mask`` field of the stub's bin table entry. The masks of an event
are looked up while the event is written. Every inner stub is looked up from
the writer's port register on the edge after it is taken, unless its bin
table is read by the open window on that edge, and is otherwise read back
from its bin after its write. A look-up whose table data arrives in the cycle
before an edge counts as known on that edge. The last stub of the inner
stream is therefore known on ``W``, unless the previous window's lane started
a stub of the same bin on ``W-2``, in which case its first read is late by
up to two cycles.

An inner stub ``k`` is live when ``mask[k] & nonempty`` is not zero, where bit
``j`` of ``nonempty`` is set when outer bin ``j`` holds a stub of the event.
A lane spends no read cycle on a stub that is not live. Masks are looked up
while ``run`` = 1, and for the open window whatever ``run`` is. Clearing
``run`` discards the masks of every event whose window has not opened, and an
open window keeps its masks and finishes. This is safe because the tables can
be written only once ``idle`` = 1.
A stub whose mask is still unknown when the window opens is looked up then,
at one stub a cycle.

5.4 Pair engine
---------------

Inner bin ``b`` is served by lane ``b mod LANES``. A lane serves its bins in
increasing order, and each bin's stubs in slot order. For each live inner
stub ``I`` of bin ``b``, the lane reads ``I`` and its bin table entry ``E``,
and then reads every word of each outer bin ``j`` with ``E.mask[j]`` set and
``nonempty[j]`` set, in the bin order ``b``, ``b+1``, ``b+2``, ``b+3``
(mod 4), and within a bin in word order. An outer bin holding ``n`` stubs has
``ceil(n/2)`` words.

Each word read gives two comparator slots, one for each of its stubs. The
high slot of the last word of a bin with odd ``n`` is unused. The pair
``(I, O)`` with ``O`` in outer bin ``j`` passes when all of these hold:

* ``|O.phi - I.phi| <= DPHI_MAX``
* ``E.zlo[j] <= (O.z - I.z) >>> 4 <= E.zhi[j]``
* ``|O.bend - I.bend| <= E.btol[j]``

Differences are exact (15, 11 and 4 bits) and ``>>>`` is an arithmetic shift,
which rounds toward minus infinity. Every passing pair is a tracklet.

A lane's budget is one word read in each read cycle, 512 an event. Moving to
the next live inner stub, or to the lane's next bin, costs no read cycle. The
pair-test results are written straight into the lane's tracklet queue of 8
entries, up to two a cycle. A read is in flight from its issue until its pair
test, so at most three reads are in flight, the new one included. A lane
issues a read only when the queue has room for two tracklets for every read
in flight, so no stage after the read stalls, and a lane with up to two
tracklets queued still reads in every cycle. The queue is counted after the
edge on which the read is granted, without the tracklet that the lane arbiter
takes on that edge.

When a window closes after its 512th read cycle, ``TRUNCl`` adds two
(comparator slots) for each word read that lane ``l`` still had to issue: the
rest of the stub being read, including the word of the last read cycle unless
it was granted, and every word of each later live stub of the window whose
mask was known when the window closed. The lane walks those stubs at one a
cycle before the half is refilled. A window that closes early adds nothing.
Masks still unknown at the close occur only under contention and are not
counted.

5.5 Outer-bin crossbar
----------------------

Each outer bin macro has one read port. An arbiter at each outer bin grants
one requesting lane a cycle, round-robin starting after the lane granted
last, and the macro registers the address. The data returns through a 4:1,
64-bit multiplexer into the lane's outer-word register on the next edge. A
lane that loses arbitration keeps its request and waits.

5.6 Lane arbiter and credits
----------------------------

The lane arbiter takes at most one tracklet a cycle from the heads of the
lane queues, round-robin starting after the lane taken last, and only when
each of the five output buffers has a credit. A buffer's credit count starts
at its depth (32 for a projection buffer, 128 for the parameter buffer). It
falls by one for each tracklet taken, and rises by one for each word that
leaves the buffer's port, and for each tracklet whose projection to that
layer is out of range, at the calculator's last stage.

5.7 Event tag and tracklet index
--------------------------------

Events are numbered from 0 after a core reset, in the order in which they are
completed, and the tag is the event number mod 8. A tag is in use from its
window's opening until every tracklet of the event has left the lanes, queues
and calculator, and every word of the event has left the output buffers. A
window opens only when its tag is not in use.

The lane arbiter gives the tracklets of each event the indices 0, 1, 2, and
so on, in the order in which it takes them. An event gives at most
``512 + 8 * LANES`` tracklets (one a read cycle through the arbiter, and
eight queued a lane), which 10 bits cover. Indices of one event are distinct.
The order of tracklets within an event, across lanes, is free.

5.8 Tracklet calculator
-----------------------

The calculator is a pipeline of 10 stages that never stalls. Its inputs are
the two stubs ``I`` and ``O``. The programmed values are ``RADIUS_INNER``,
``RADIUS_OUTER``, ``RADIUS_PROJ[j]`` (12 bits, unsigned), ``RECIP[64]``
(17 bits, unsigned) and ``CORR[j][32]`` (8 bits, two's complement). The
results are exact integer arithmetic followed by the shifts and saturation
shown. ``sat(x, n)`` clamps ``x`` to the range of an ``n``-bit two's
complement number.

.. code-block:: text

   r_i   = RADIUS_INNER + 4 * I.roff
   r_o   = RADIUS_OUTER + 4 * O.roff
   dr    = r_o - r_i
   inv   = RECIP[(dr >>> 3) mod 64]
   dphi  = O.phi - I.phi
   dz    = O.z - I.z
   rinv  = sat((dphi * inv) >>> 12, 14)
   t     = sat((dz * inv) >>> 10, 11)
   phi0  = sat(I.phi + ((rinv * r_i) >>> 14), 15)
   z0    = sat(I.z - ((t * r_i) >>> 10), 11)

   for each outer layer j = 0 .. 3:
   pphi  = phi0 - ((rinv * RADIUS_PROJ[j]) >>> 14) + CORR[j][(rinv >>> 9) mod 32]
   pz    = z0 + ((t * RADIUS_PROJ[j]) >>> 10)
   in range when 0 <= pphi <= 16383 and -512 <= pz <= 511
   dphi_der = sat(rinv >>> 9, 5)
   dz_der   = sat(t >>> 7, 4)

``mod`` gives the non-negative remainder, so the ``RECIP`` index is bits 8:3
of ``dr`` in two's complement and the ``CORR`` index is bits 13:9 of
``rinv``. Every product is of two operands of at most 18 bits, signed, and every
multiplier is pipelined over two stages. A tracklet sends its parameter word
always, and a projection word on each layer where it is in range. The
calculator's last stage hands a tracklet's parameter word and its projection
words to the five buffers on the same edge.

5.9 Output buffers
------------------

Each projection stream has a 32-entry FIFO in a 32x46 macro and the parameter
stream a 128-entry FIFO in a 128x64 macro. Each has an output register at the
port. A word that reaches an empty buffer whose output register is empty, or
is being emptied, goes straight into the output register on the next edge.
Otherwise it is written into the macro and read back in order. A macro word is
never read in the cycle in which it is written. Each buffer passes one word a
cycle while its port's ``ready`` is high, with one exception. A word that
arrives while the skid register, the macro or its read data holds an
earlier word is written into the macro, and reaches the output register no
earlier than the second edge after its write. It reaches it on the later of
that edge and the edge on which the word ahead of it leaves the port, so a
backlog written two or more edges before ``ready`` rises leaves at one word
a ready cycle. If the words ahead of it
leave sooner, the port shows ``valid`` low for one cycle with ``ready`` high
before that word, but never for two cycles in a row while the buffer holds
a word. Words that arrive one every other cycle after such a cycle can each
be preceded by one. The buffer still passes words at the rate at which they
arrive, and a stream that is never held back passes every word without a
gap. The write decision is kept independent of ``ready`` because ``ready``
arrives with 320 ps of the cycle already spent and the macro's write enable
needs 50 ps of setup, against about 12 ps for a register.

6. Latency
==========

The latency without contention, from an outer read to the first projection
out, is allowed as follows. The edge on which the macro registers the read
address is ``t``.

=========================================  ======  ==========
Step                                       Cycles  Edge
=========================================  ======  ==========
Arbitration and address register           1       ``t``
Macro read, crossbar, outer-word register  1       ``t+1``
Alignment with the inner stub and entry    1       ``t+2``
Pair test, written into the queue          1       ``t+3``
Queue head (bypassed when empty)           1       ``t+4``
Lane arbiter                               1       ``t+5``
Calculator                                 10      ``t+15``
Output register (bypassed buffer)          1       ``t+16``
Total                                      16
=========================================  ======  ==========

The requirement's bound is 22 cycles. The latency of a tracklet is counted
from the edge ``A+3+k`` of its lane's ``k``-th read, in the order of section
5.4, to the edge after which its first projection is valid, and the workload
figure is the least over its tracklets. At the ports, the first outer read of a
window is on edge ``A+3``, where ``A`` is the edge on which the later of the
two last stub words was accepted and the window opens at once. A tracklet from
that read is valid at its ports after edge ``A+19``.

7. Counters
===========

All counters are 16 bits, saturate at 0xFFFF and return to 0 at a core reset.
``TRUNCl`` is updated after its window closes, so every counter is final once
``STATUS.idle`` is set.

==============  ============================================================
Counter         Counts
==============  ============================================================
``DROP_INNER``  inner stubs dropped because their bin held 128
``DROP_OUTER``  outer stubs dropped because their bin held 128
``EVENTS``      windows opened
``TRACKLETS``   tracklets taken by the lane arbiter
``TRUNC[l]``    comparator slots truncated in lane ``l``, two a word read
==============  ============================================================

8. Register bridge
==================

8.1 Handshake
-------------

Core-side registers and tables are reached through one four-phase handshake.
The fabric side loads the address, write data and direction into holding
registers, and then raises ``req``. The core side performs the access, loads
its read data and error flag into its own holding registers, and raises
``ack``. The fabric side sees ``ack``, ends the AHB transfer with the core's
response, and drops ``req``. The core side sees ``req`` low and drops
``ack``. A new access starts only after the fabric side has seen ``ack`` low.
Request and acknowledge each cross through a two-flop ``sync_bit``. Address,
data, direction, read data and error are held stable while they are read
across, and are qualified by the handshake. The holding registers have no
reset and are loaded only when no handshake is in progress.

A core-side access takes the edges listed below. The counts hold when no
edge of one clock falls within a few picoseconds of an edge of the other.
A bin table read raises ``ack`` three core edges later than the table
gives, on the eighth. The macro is read first, its word is captured in a
register beside each table, and the response takes it two edges after the
capture, so the run across the strip to the response has two cycles.
For a second access whose address phase was held through the first one's
data phase, the first row counts from the edge on which the fabric side
returns to idle.

==============================================  ==============  =====================
Step                                            Edge            Counted from
==============================================  ==============  =====================
``req`` rises                                   first fabric    end of address phase
Core side performs the access                   third core      ``req`` rising
Core side raises ``ack``                        fifth core      ``req`` rising
Fabric side drops ``req``, loads the response   third fabric    ``ack`` rising
AHB data phase ends (``ahb_hreadyout`` high)    fourth fabric   ``ack`` rising
                                                (fifth for an
                                                ERROR)
Core side drops ``ack``                         third core      ``req`` falling
Fabric side returns to idle                     third fabric    ``ack`` falling
==============================================  ==============  =====================

8.2 Abort rule
--------------

After its reset, a side ignores the other's request or acknowledge until it
has seen it low in a sample taken after its synchronizer has had two clock
edges out of reset. The core side shows this with ``core_ready``, a core
register that reset clears. It is set only on an edge at which the core side's synchronized ``req``
and its synchronized copy of ``core_ready`` are both low, so the fabric side
always sees a core reset before the core side takes a request again, however
short the reset and whether or not an access was in flight. ``core_ready`` crosses to the fabric side through a
``sync_bit`` and is read as ``BRIDGE_STATUS.core_ready``. The fabric side
likewise keeps ``fabric_ready`` low until it has seen ``ack`` low.

A core reset during an access, cycle by cycle in fabric cycles:

1. The core reset clears ``ack`` and ``core_ready``. The core side ignores
   ``req`` from now on.
2. ``core_ready`` = 0 reaches the fabric side two or three fabric edges later.
   Because the core side waits for the fabric side's copy of ``core_ready``
   to come back low, ``core_ready`` stays 0 until the fabric side has seen
   it.
3. The fabric side drops ``req`` on the next edge.
4. The core side sees ``req`` low, two or three core edges later, and sets
   ``core_ready``.
5. The fabric side, once it sees ``ack`` low, ends the AHB transfer with
   ERROR.

A register write that the core side performed before the reset is cleared by
the reset. A bin table write that it performed stays in the macro, so
software rewrites the entry after an ERROR. An access that starts while
``core_ready`` = 0 on the fabric side ends with ERROR without a handshake.

A fabric reset during an access, cycle by cycle:

1. The fabric reset clears ``req`` and ``fabric_ready``. The AHB slave ends
   the transfer with ERROR within the reset (section 3.2).
2. If the core side had already taken the request, it completes the access,
   raises ``ack``, sees ``req`` low and drops ``ack``. Otherwise it never
   takes it.
3. The fabric side waits for two fabric edges after its reset and for ``ack``
   low, and then sets ``fabric_ready``. A core-side AHB access that arrives
   before that, or was held through the reset, is held with
   ``ahb_hreadyout`` low and then runs normally.
   ``ID`` and ``BRIDGE_STATUS`` answer with no wait state at any time outside
   reset.

8.3 Access rules
----------------

The bin tables, ``RECIP``, ``CORR``, the radii and ``DPHI_MAX`` can be read
or written only while ``run`` = 0 and ``idle`` = 1. At any other time such an
access has no effect and ends with ERROR. A bin table is written as a 64-bit
entry: a write to the low word is held in a staging register, and a write to
the high word writes the high word and the staged low word together. One
staging register serves the four tables, it has no reset, and a refused
low-word write does not change it.

8.4 Crossings
-------------

Every signal that crosses between the two clocks is one of the following.

===================  =============================  ======================
Signal               Scheme                         Into
===================  =============================  ======================
``rst_core_n``       reset synchronizer             clk_core
``rst_fabric_n``     reset synchronizer             clk_fabric
``req``              two-flop synchronizer          clk_core
``ack``              two-flop synchronizer          clk_fabric
``core_ready``       two-flop synchronizer          clk_fabric
``core_ready`` copy  two-flop synchronizer          clk_core
address, data, dir   qualified by ``req``           clk_core
read data, error     qualified by ``ack``           clk_fabric
===================  =============================  ======================

9. Memories
===========

The block holds 17 macros, at every value of ``LANES``.

===========================  =====  ==================  ============  =======
Use                          Count  Macro               Size (um)     Wrapper
===========================  =====  ==================  ============  =======
Inner stub bins              4      fakeregfile_128x64  8.36 x 33.6   ``sram_2p_128x64``
Outer stub bins              4      fakeregfile_128x64  8.36 x 33.6   ``sram_2p_128x64``
Bin tables                   4      fakeram_256x64      16.72 x 42.0  ``sram_1p_256x64``
Projection buffers           4      fakeregfile_32x46   6.08 x 16.8   ``sram_2p_32x46``
Tracklet parameter buffer    1      fakeregfile_128x64  8.36 x 33.6   ``sram_2p_128x64``
===========================  =====  ==================  ============  =======

The register files have one read and one write port and a bit mask, and read
218 ps after the clock edge. Their Liberty is one view for every corner, so
timing derates them by 10% and the read counts as 240 ps. The kit ships no
usable model for them, so the project's own models stand in simulation and
drive X on a read of a word in the cycle in which it is written. The bin
tables are single-port. Their contents are undefined after power-up.

10. Floorplan
=============

The die is a 5:1 strip sized for 62% utilization of standard cells, taps and
macros over the core. The floorplan description (windlass-tc floorplan)
derives its size from the synthesized netlist and gives the slices, macro
places, channels, pins and power grid. The outline is fixed at RTL freeze (section 14).

The outer-stub read, crossbar and lane register are the block's one-cycle
risk, so the outer bins sit at the centre of the strip with the lanes on
either side. No crossbar wire is longer than about 200 um. Stub pins sit at
the centre of the north edge and output pins at the centre of the south
edge, and the AHB-Lite slave, clocks, resets and scan sit on the west edge.
Each stream's pins stand over the logic or macro that takes or drives it,
at positions that the pin plan fixes, so every layout of the block has the
same pins (windlass-tc floorplan, section 5).

Each bin table's read-back capture word stands in a region in front of the
table's data pins, just beyond the pin channel, so that the table's read
data reaches it within the access cycle and only the run across the strip
to the register file's response falls in the two-cycle path (section 14).
Every capture register must stand within 20 um of its table's data pins,
which the floorplan check holds.

10.1 Spare cells
----------------

Spare cells allow a late logic fix by a change of metal and vias alone.
They are placed by the flow after global placement, from the places of the
registers, and the RTL has none. A group holds four cells of each kind
below, in the RVT flavour that most of the block's logic uses, and a tie
cell for each kind.

==============  ======================  =====  ==========
Kind            Cell                    Count  Area um2
==============  ======================  =====  ==========
NAND2           ``NAND2x1``             4      0.350
NOR2            ``NOR2x1``              4      0.350
Inverter        ``INVx1``               4      0.175
AND-OR          ``AO21x1``              4      0.350
OR-AND          ``OA21x2``              4      0.408
XOR2            ``XOR2x2``              4      0.642
Buffer          ``BUFx4``               4      0.408
Scan flip-flop  ``SDFHx1``              4      1.458
Tie low         ``TIELOx1`` (LVT)       8      0.350
Group                                   40     4.491
==============  ======================  =====  ==========

Every input of a kind's cells hangs on that kind's tie cell, and every
output is left open. The flip-flops' clock, data, scan input and scan
enable are tied low like any other input, so they stay out of the clock
tree and the scan chains, and a fix that uses one connects its clock to
the nearest leaf of free-running registers (``clock_leaf_*``) of the
``clk_core`` tree. The logic and tie cells are
dont_touch, so that no repair sizes or removes them. The flip-flops are
not, because the clock tree builder stops on a dont_touch flip-flop, and
every spare is fixed in place after legalisation instead.

One group stands at the register centre of each unit of the data flow: in
each lane slice beside the pair engine, its queue and its reach masks, in
the centre beside the lane arbiter, the calculator and the output buffers,
and beside each stub writer and the register bridge (18 groups). Further
groups go wherever a register is still more than 28 um from a group, each
at the centre of the registers out of reach around the farthest one, and
outside the macros. No register may stand more than 30 um from the mean
origin of a group's cells (``make check-spare-reach``). On the release
layout this gives 31 groups, 1,240 cells and 139.2 um2, which is 1.1% of
the 12,718 um2 of standard cells. The utilization of standard cells, taps
and macros over the core is then 63.6%, against 63.1% without the spares
and the floorplan check's limit of 63.8%.

11. Clocking
============

``clk_core`` and ``clk_fabric`` enter at the middle and the upper quarter of
the west edge (section 10). Every cell on a clock net is a buffer or
inverter of x4 and up, or a clock gate. Core-domain skew across
flip-flops, gated flip-flops and macro clock pins must stay within 60 ps at
every corner, and the registers on port paths within 30 ps of their mean.
Clock gates stand only in the ``clock_gate`` wrapper, with their test
enable on ``scan_en``, so every gate is transparent in shift mode.

The core clock reaches 14,674 flip-flops and 30 macro clock pins in a strip
389 um long and 78 um high. Of the flip-flops, 1,940 run free and 12,734
stand behind 480 gates. A trunk along the strip's long axis
carries it to taps in every slice, and local trees below the taps reach
the gates, the macros' clock pins and the free-running registers. The
clock tree stage (``flow/cts.tcl``) builds both from the placed design and
finds every object by query. No later repair sizes, moves or buffers a
tree cell or gate. The layout tool's tree builder is not used.

11.1 Trunk
----------

The trunk runs along the centre line of the core (y = 38.9 um). A root
inverter beside the port and three inverters at thirds of the way carry
the edge 192 um to the middle of the strip. From there the trunk branches
as a binary tree of equal arms, a quarter of the core's width (96.7 um) to
the first branch points and an eighth (48.3 um) to the four second branch
points. Every second branch point is therefore six inverters and about
337 um of wire from the port, and the even count keeps the edge's polarity. The
ten trunk cells are INVx13 in SLVT, the fastest inverter of the kit, which
took 22 ps off the insertion delay at SS against LVT.

The trunk's nets keep to M6 and M7, at double width on those layers and at
double spacing on M4 to M7 (rule ``clock_trunk``). Double width halves a
net's resistance, and double spacing keeps the coupling of switching
neighbours off the clock's edge. The taps' nets take the same rule, and
every other clock net is routed on M4 to M7. Electromigration on the trunk
and crosstalk on the local clock nets are not checked.

The tree has eight ends, an eighth of the core's width apart, one on each
side of each second branch point. The slices come from the floorplan, with
the centre slice taken as two halves. Each end belongs to the slice that
holds it. A slice that holds no end (the west end) takes the end nearest
its middle from a slice that holds two. An end that is the only one of its
slice moves to the slice's middle and keeps its branch point. Each region
so formed serves the sinks of its slice nearest to it, so that every
slice's sinks hang from taps of their own. The regions on the release
netlist are given below.

=================  ==================  ===============  ===================
Region             Slice               End at x (um)    Branch point (um)
=================  ==================  ===============  ===================
``west_0``         west end            9.1              49.4
``lane0_0``        lane 0              48.5             49.4
``lane1_0``        lane 1              111.4            146.1
``centre_west_0``  centre, west half   172.6            146.1
``centre_east_0``  centre, east half   232.2            242.7
``lane2_0``        lane 2              266.9            242.7
``lane2_1``        lane 2              315.2            339.4
``lane3_0``        lane 3              356.3            339.4
=================  ==================  ===============  ===================

Each region's drivers and buffered gates (section 11.2) share its taps, up
to eight loads to a tap. A tap is a buffer at the centre of its loads, fed
from the region's second branch point. Buffers in place of inverters keep
the branch points' loads light (2.4 fF a tap against 7.8 fF for an
INVx13).

11.2 Local trees
----------------

Below its tap, every register is three cells from the tap: a driver, a
gate or level-1 buffer, and a leaf. The groups and cells of each level are
given below.

=====================  ================================================  ==================
Level                  Group                                             Cell
=====================  ================================================  ==================
Leaf, free registers   24 registers, 40 um of half perimeter at most     ``BUF`` x4 to x24
Leaf, gated registers  32 registers of one gate, 40 um                   ``BUF`` x4 to x24
Level-1                6 leaves, 40 um                                   ``BUF`` x4 to x24
Gate                   the leaves of its own registers                   ``ICG`` x2 to x5
Driver                 gates and level-1 buffers, 35 fF, 60 um           ``BUF`` x4 to x24
Macro buffer           one macro clock pin, fed from the nearest driver  ``BUF`` x4 to x24
=====================  ================================================  ==================

A group is halved at the median of its longer side until it meets its
limits, and its cell stands at its centre. Each cell is sized to its load
at 2.5 fF for each unit of drive, so that the cells of one level have
about the same delay. The clock tree stage builds the taps, the drivers
and the gates' own buffers in SLVT, the level-1 buffers, leaves and macro
buffers in LVT, and the gates stay RVT. The SLVT upper levels bring the
mean arrival about 18 ps earlier at SS than an LVT tree, and the LVT
leaves leave the ECO's trim a faster flavour for a late leaf (section
11.3).

Each gate drives the leaves of its own registers. ICGx3 to ICGx5 load the
clock no more than the wrapper's ICGx2, so every gate is sized to its
leaves. A gate whose leaves need more than ICGx5 drives them through a
buffer of its own at their centre and hangs from a tap directly, which
makes up for the buffer's level. A gate too far from its leaves for ICGx5
to drive the wire to that buffer has the buffer beside it, and one over
100 um away hangs from its region's second branch point for the long
wire's delay. A gate with a buffer whose leaves spread over 120 um drives
them through a second level of buffers, one for each 40 um group of
leaves, and hangs from the branch point too. Lane 3's truncation gate,
with registers from 57 to 221 um, set the layout's spread at SS before
this rule (run record Clock 01).

A gate over 10 um from its leaves' centre moves there if its enable,
timed with ideal clocks before the tree, keeps the 50 ps gating margin
(section 11.6) after the gate's lead on its registers and 1 ps for each um
of the move. The lead is taken as 110 ps at SS, and as 160 ps for a gate
with a buffer of its own, which hangs a level higher. These are what a
table entry's gate lost when moved 42 um (148 ps in all) and lane 3's
truncation gate when moved 42 um with its buffer (202 ps). Otherwise the
gate stays beside its enable logic.

No gate is copied. Release 1.4's tree builder made 2,290 copies of the
gates' buffers, which served as the gated branches' leaves. The planned
gated leaves take their place, and no copies are kept.

A macro clock pin loads its buffer as much as a leaf's 24 registers, and
the buffer stands at the macro's edge, away from the level-1 buffers. Fed
from a level-1 net it came out 25 ps late at its largest size, so it is
fed from the nearest driver of its region, a level higher, and sized down.

The fabric clock's 111 registers all lie in the west end. A root buffer at
its port drives their local tree of drivers, level-1 buffers and leaves.

11.3 Balance
------------

Regions differ threefold in the density of their sinks, so cells of one
level carry different loads and wires. Once the tree is built and
legalized, each level in turn is sized a step at a time until the mean
arrival at the registers below each cell lies within 3 ps of the level's
mean. A cell's offset is the mean of its offsets at SS and at FF, the
latter scaled to SS, since wire-heavy branches that meet the mean at SS
fall late at FF. The taps take four rounds, the drivers, gates, level-1
buffers and gates' buffers three, and the leaves and macro buffers four,
and the whole is done twice, since the upper levels' loads change as the
lower levels are sized. The leaves then take six rounds more.

The balance works on estimated wires, with the clock nets priced as M5,
and routed branches come out later or earlier than that. On release 1.6's
layout the second branch point ``clock_branch_west_1``, which drives 16
taps and far gates, was 9.8 ps slower at SS than estimated, lane 2's
truncation registers below it through their gate and three buffers
24 ps slower, and short local branches up to 6 ps faster, so the spread
rose from 52.6 ps at the clock tree stage to 70.2 ps routed (run record
Skew 01). The ECO therefore begins with a threshold trim on the routed
block (``flow/clock_trim.tcl``). It times OpenRCX's extraction at SS, TT
and FF, and a leaf whose nearest or farthest register lies more than 25 ps
from the clock's mean arrival at any corner is brought back by swapping a
tree cell above it one flavour faster (SLVT) or slower (RVT). The cell is
the lowest of the leaf's chain that can move that way and all of whose
leaves keep 10 ps inside the band on that side. A swap keeps the cell's
footprint and its wires, and the ECO's repair passes follow on the trimmed
clock. The trunk's inverters are not swapped. A swap stays only if every
register below it keeps its setup slack at SS: the data inputs of the
registers and macros below a faster swap, and their outputs below a slower
one, keep what they had before the trim, or 25 ps where they had more, so
that the slacks that the stages before the ECO timed still hold at
sign-off's critical ends. On the release 1.9 layout the trim swapped 100
cells, 2 of the swaps tried went back for setup and 15 leaves stay
outside the band (run record Skew 01 gives the rule's trials). The ECO
then repairs setup at SS to 16 ps, so that sign-off, which reads up to
1.5 ps less than the ECO's own timing, keeps 13.76 ps or more. Its setup
repair makes no cell smaller, since a smaller register or gate takes
setup from the paths through it that meet the margin.

11.4 Input capture registers
----------------------------

The port budgets count from the register nearest the mean clock arrival.
An input's hold starts from that register's early arrival and ends at the
capture register's late one, so at FF the 5% derates alone ask about
11 ps of the input's path, besides the 8 ps of hold uncertainty and the
capture flip-flop's hold time. The 698 registers that the data inputs
reach take leaves of their own, which the balance sets 5 ps before the
registers' mean at SS (about 3 ps at FF). This lead takes a part of that
requirement off every input's path, whether its register is gated or not.

On release 1.5's layout the lead was not reached. Timed on the routed
layout and its SPEF, the port registers' mean arrival lies 1.8 ps after
the flip-flops' at SS and 3.8 ps after it at FF. The balance sets the
lead only through the leaves' sizes, and the leaves of the tracklet
parameter buffer's skid registers are already the largest buffer
(``BUFx24``). Sign-off reads an input's capture register
late and the budgets' register early, up to 55 ps apart at FF on the
tracklet parameter buffer's skid registers, and the inputs carry 276 hold
cells against release 1.4's 162 (run record Clock 01, section 6). A lead
large enough to remove them would take the core clock's spread past the
60 ps limit, which it reached to within 7.6 ps at FF. The release
layout's count is in ``signoff/pending`` (``hold-cells/inputs``).

11.5 Insertion delay, skew and power
------------------------------------

Skew is the spread of the clock pins' arrivals at each corner, each taken
midway between its early and late value, as in every release. The 5%
derates act on every setup and hold check at sign-off, with the common
path's pessimism removed, and not on this figure.

The delay of each level follows from the kit's Liberty views and the
flow's layer values. The timer computes it on the placed design with the
tree built as planned, at the clock tree stage of run clock_01b, with
every cell below the trunk in LVT. The SLVT upper levels of release 1.9
take about 18 ps off the figures from the taps down (run record Clock
02). The
figures below are mean arrivals of the core clock's rising edge in ps,
midway between early and late, at the output of each level.

====================================  ===========  ===========  ===========
Output of                             SS           TT           FF
====================================  ===========  ===========  ===========
Root (port driver and root)           20.7         14.9         11.8
Third feed inverter, at the middle    96.1         79.8         72.3
First branch points                   131.6        110.7        100.8
Second branch points                  160.6        134.7        122.6
Taps                                  219.2        179.6        159.7
Drivers                               260.7        209.3        182.6
Gates                                 291.0        230.3        198.3
Level-1 buffers                       293.7        232.9        200.9
Leaves                                332.7        261.2        223.1
Register and macro clock pins         335.5        263.2        224.7
Port registers                        334.3        263.8        226.7
Spread over the clock pins            52.8         53.9         56.5
====================================  ===========  ===========  ===========

The plan's insertion delay is the mean arrival at the ``clk_core`` port
registers, those that the data inputs reach or that drive the outputs:
334 ps at SS, 264 ps at TT and 227 ps at FF. The port registers lie
within 17.5 ps of their mean at SS. The trunk is estimated on M5 here, and routed on M6
and M7 at double width it is faster, so the release layout may come in
below these figures.

The skew budget splits the 60 ps as follows at SS. The clock tree stage
of run clock_01b already spends 7.8 ps of the routing allowance and the
margin.

=========================================  ==========  ================
Part                                       Budget      Clock tree stage
=========================================  ==========  ================
Trunk, from the port to the branch points  15 ps       12.2 ps
Taps and local trees                       30 ps
Trunk, taps and local trees                45 ps       52.8 ps
Routing and extraction                     10 ps
Margin                                     5 ps
Total                                      60 ps
=========================================  ==========  ================

Routing and extraction added 8.4 ps to the spread of release 1.4's tree,
took 2.9 ps off that of run clock_01b (52.8 to 49.9 ps at SS), and added
17.6 ps to that of release 1.6 (52.6 to 70.2 ps), which the ECO's trim
takes back to 46.1 ps on release 1.7 and, with its setup rule, to 55.1 ps
on release 1.8 (section 11.3), and release 1.9's SLVT upper levels leave
46.2 ps at SS. The leaves drive 24 or 32 registers at most, and sign-off holds the slew at
the clock pins to 60 ps at TT.

Sign-off's release run of release 1.9, signoff_21, gave a mean arrival of
322.8, 256.6 and 222.5 ps at SS, TT and FF, a spread of 46.2, 50.4 and
53.9 ps on the routed layout after the ECO's trim, within the 60 ps
limit, and a clock network of 5.38 mW at the workload against the 6.1 mW
predicted below (run record Clock 02). The 300 ps insertion target of
release 1.5 is not met: the trunk reaches the first branch points at
131.3 ps at SS, and the levels below them add about 190 ps.

The clock network's power is predicted from the placed design at TT with
the timer's default activity for both release 1.4's tree and the planned
one, and scaled to the workload by release 1.4's sign-off figure.

================================  ==============  ===============  ==========
Clock network                     Release 1.4     Planned          Ratio
================================  ==============  ===============  ==========
Default activity, tree stage      12.7 mW         9.5 mW           0.75
Workload, sign-off                8.18 mW         6.1 mW           0.75
================================  ==============  ===============  ==========

11.6 Clock gating
-----------------

Release 1.1 gated the calculator's table entries and the configuration
registers. This section said that it also gated the output buffers' port
registers, which it did not. Its power at the workload was 166.6 mW (run
signoff_06), of which 132.0 mW was macro power and 34.5 mW logic: 11.2 mW in
the clock network, 21.5 mW in sequential cells and 1.8 mW in combinational
cells. Each of its 12,583 registers on the free core clock drew 1.71 uW,
nearly all of it in clocking, and the clock network drew about 0.88 uW for
each sink.

From release 1.2 every bank that loads under a condition, or behind the
valid bit of the word it takes, has a gate of its own if the bank holds at
least 8 registers. A bank is the set of registers that share one load
condition. A bank larger than about 64 registers is split on a field of its
own condition, so that the reach masks have one gate for each group of 8
slots (32 registers), and each tracklet queue entry one gate. The
calculator has one gate a stage in its main path and one a stage in each
projection, with up to 150 registers behind one valid bit. A smaller bank
would save under 10 uW and add a gate, its enable path and a branch of the
tree, so the 8-register floor keeps the tree's gates to banks that pay.

A gate's enable must meet the gate's setup at the clock's arrival at the
gate, which leads the gate's registers by the tree below the gate: 40 to
128 ps at SS on the release 1.3 layout (``make gating-lead``). The rule is
one of timing, not of depth. Every enable comes from registers of the
gate's own clock and must meet the gate's setup at SS with at least 50 ps
to spare, which leaves room for a later layout to move the gate or deepen
its branch. On the release 1.3 layout every enable does, with at least
71.5 ps (``make gating-slack``), at up to nine levels of logic from
registers (``make gating-depth``). The deepest, the enables of release
1.1's configuration, ``RECIP`` and ``CORR`` gates, start at the register
bridge's access address and keep 104 ps or more. Where a load condition
depends on a late signal (``out_ready``, the arbiter's pop, a crossbar
grant or a pair-test result), the gate opens
on an earlier superset and the registers keep their own load condition
inside the gate. Every bank with a load condition keeps it, so a gate held
open gives release 1.1's behaviour. A pipeline register that loaded every
cycle now loads only when the word it takes is valid, since nothing reads
it otherwise. A drained output port still shows the calculator's last
tracklet, so the port register's gate also opens on the edge at which the
calculator's last stage changes (``in_update``). The gates' setup and hold
checks are part of sign-off's timing at SS and FF. The ECO times every
gate's clock pin with 45 ps more setup uncertainty than the clock's, and
the gate's output with the clock's own, so that its repair to detailed
route's 5 ps margin leaves each enable the 50 ps. Without it, no stage
repaired towards that margin: on release 1.6 six enables kept 10.03 to
47.95 ps, and with the ECO's clock trim alone five kept 25.34 to 47.32 ps,
the least at lane 0's truncation gate, driven over a long wire by an
``INVx1`` (run record Skew 01).

The table below is the gating plan, from the synthesized netlist (registers
behind each gate) and the gating check's workload run (share of core
cycles with the gate open). A gate's saving is its registers' clocking and
their share of the tree, 2.59 uW a register, over the cycles it is closed,
less 1.58 uW for the gate itself and its own share of the tree. The
read-back capture gates never open in the workload, which reads no table
back, and open in the tables run.

.. include:: gating_table.rst

The table is the plan of release 1.2. Release 1.3 gives each stub writer's
``u_stage_gate`` bank three gates: the stage data and the stage address,
each on ``write``, and the drop count on ``reset | drop`` (plan review,
section 1.1, G1). The drop count's gate never opens in the workload, which
drops no stub, and opens in the random run's stub flood, which the gating
check also runs.

The following banks of 8 registers or more stay on the free clock.

=======================================  =========  ===============================================
Bank                                     Registers  Reason
=======================================  =========  ===============================================
Reach masks' live bits                   1,024      the next state follows the masks and the bins
                                                    while a half fills, the search while its window
                                                    is open, and the clear in between, so an early
                                                    enable would be open on most cycles (reasoned
                                                    from the load condition, not measured)
Pair engine's queue head (``head_*``)    60         loads in 74.6% of workload cycles
Pair engine's search source              56         loads every cycle, from the grant and the search
Stub writers' port registers             82         the load needs ``stub_valid``, an input with
                                                    290 ps of input delay, and its early superset
                                                    ``stub_ready`` is high in 99.98% of cycles
Stub writers' published counts           144        loads in 84% of cycles
Calculator's radius copies               67         loads every cycle from the register file at the
                                                    far end of the block, with no early enable
Register bridge's command and response   80         registers of a qualified crossing, whose load
                                                    enable is the scheme's qualifier
=======================================  =========  ===============================================

The plan's estimate of the logic power at the workload after gating is
34.5 mW less the table's total saving, 25.9 mW, which is 8.7 mW. The
estimate holds the flip-flops' data-side power and the tree's trunk at
release 1.1's figures, and counts no power for the buffers that the tree
adds behind each gate. Release 1.2's run is compared with it in the
release description.

12. Scan
========

Every flip-flop except those of the synchronizers is a scan flip-flop. The
flow swaps the flip-flops for scan flip-flops after the floorplan and
stitches the chains by location after a first global placement. Chains never
mix clocks and hold at most 2,000 flip-flops each. Chains 0 to 14 are in
``clk_core`` and chain 15 in ``clk_fabric``, on ``scan_in`` and ``scan_out``
of the same index. No chain ends on a synchronizer's first stage.

13. Power
=========

The grid runs from the M1 and M2 rails to straps on M8 and M9, and the M9
straps are the block's supply pins. Signals and clocks route on M1 to M7.
The static IR drop is at most 3% on each rail with the macros at 1.5 mW per
256x64, 1.0 mW per 128x64 and 0.4 mW per 32x46 macro. The block is one
level, so the whole 3% is its own.

14. Size
========

The first synthesis of the full RTL is counted by unit below against the
plan's estimate. ``LANES`` = 4 comes nearest the planned 80,000 cells, so it
is the chosen value.

==========================================  =========  ==========
Unit                                        Estimate   Synthesis
==========================================  =========  ==========
AHB slave, bridge, registers                6,000      1,409
Stub writer and event sequencer             5,000      2,181
Pair engine and queue, each lane            6,500      11,748
Crossbar and arbiters                       3,000      2,938
Tracklet calculator                         32,000     12,374
Output buffers and stream control           5,000      2,159
Total at ``LANES`` = 4                      77,000     68,159
==========================================  =========  ==========

The lanes are larger than planned because each holds 1,024 reach-mask bits
for every inner bin it serves. The calculator is smaller because its
multipliers and tables are small. The planned size of the block is therefore
about 70,000 cells, and the limit of the specification (160,000 cells) holds.

The RTL is frozen at commit ``9a53f5a``. Its synthesized netlist has
70,363 cells and 14,655 registers, and the outline derived from it is a die of
388.80 by 77.76 um (30,233 um2), which the floorplan script keeps fixed. A
later change of the RTL needs a reason from a report, a review or a failing
test. The changes made since are listed below.

=================================  =============================================
Change                             Reason
=================================  =============================================
``room`` in the pair engine takes  Sign-off timing of the frozen layout: setup
the test results last, as the      at SS missed by 1.6 ps from bin table 3's
select of three reservations       read data through the pair test and the
worked out without them            reservation sum to lane 3's ``room``
Each entry of the tracklet queue   Sign-off's rtl check: 1,596 queue registers'
decodes its own write              next states differed from the RTL where a
                                   pointer lies past the last entry, which
                                   synthesis and the RTL reader treat
                                   differently
A bin table read-back word is      The project's correlation check on run
captured beside its table, and     signoff_04c: every path that the estimates
the register file answers a table  missed by more than 5% at global route
read two core cycles later         started at a bin table's read data, whose
                                   branch to the register file's read-back
                                   mux ran about 150 um on the lanes' paths
Clock gates on every register      Sign-off's power check on release 1.1
bank of 8 or more that loads       (run signoff_06): 166.6 mW at the workload,
under a condition or behind a      of which 34.5 mW logic, with 11.2 mW in the
valid bit (section 11.6), and a    clock network and 21.5 mW in sequential
drained port register that         cells, nearly all of it clocking 12,583
follows the calculator on its      registers that kept their value through
``in_update`` edge                 feedback multiplexers
Each stub writer's drop count and  The review of the clock gating (plan
its stage address registers have   review, section 1.1, G1 and G2): one gate
gates of their own, and each       clocked two banks across 270 um of the
tracklet queue entry's gate opens  strip, and the queue entries' enables ran
on the registered write pointer    through six cells from the write pointer
A second ``room`` flip-flop holds  A lane that got one tracklet from every
the reservation with the pop of    word read five words in six cycles, and 85
the grant's edge credited, and     of its 512 reads went to ``TRUNC``, because
the lane arbiter's pick in the     the room counted the tracklet that the lane
request's cycle selects it         arbiter takes on the grant's edge
                                   (section 5.4)
``idle`` falls on the edge on      ``STATUS`` read 0x3 in the first cycle of
which a window opens               every window (interface 2.2, section 5.2)
The AHB slave holds or refuses a   Such a transfer was dropped and answered
transfer taken in a fabric reset,  OKAY on a bus whose ready comes from
and refuses a data phase that the  another slave (section 3.2)
reset cuts short
=================================  =============================================

The first two changes do not alter the function from reset. The third adds
two core cycles to a table read's answer and 129 registers. The fourth
adds 277 clock gates and leaves every port's behaviour as it was, since
each bank keeps its own load condition or holds data that nothing reads
until its valid bit is set. A stage of the calculator holds its last word
instead of taking the word behind it, which the ports show only through
the drained port register's tag and index, and those stay the last
tracklet's. The fifth adds four clock gates and keeps every register's own
load condition. The last three change the behaviour at the ports as their
reasons say. They add one register to each lane, none, and five
registers. The netlist of each is proven equal to its RTL, and the outline
stays as fixed.

15. Verification
================

The reference model (``model/windlass_model.py``) computes each event's
tracklets, projections and counters from this specification.
``model/make_cases.py`` generates each run's stimulus and expected results
into ``tests/cases/``. The self-checking testbench (``tb/``) compares the
block's outputs with them as per-event sets, because the order of tracklets
within an event is free. Its runs are listed in ``design.json``, and each
review finding has a run (windlass-tc plan review, section 1).

The workload run offers events back to back at the full stream rate, each
giving every lane 1,024 contention-free comparator slots, except the event of
finding R1, in which one lane's only live stub is the inner stream's last
word. ``lane_pair_tests`` is the least, over lanes and over the events that
offer a lane its full 512 reads, of the comparator slots tested. It prints
``FIGURE cycles_per_event``, ``FIGURE lane_pair_tests`` and
``FIGURE latency_cycles``. Sign-off is the installed ``signoff`` command on
the one level, in modes ``func`` and ``shift``, at the SS, TT and FF
corners. The block is one flat level, so sign-off's timing is its flat
timing. The project's own checks cover scan shift through every chain, a
four-state simulation, core-domain skew, utilization and pin sides, the SLVT
share, and the correlation of estimated to extracted delay. From release
1.2 they also cover each clock gate's duty in the workload and its
transparency in shift, the sizes of the clock trees' buffers and inverters,
and the pins against the committed pin table. The testbench and its cases
are locked from release 1.2 on, so a test of the gates stands outside
them.
