.. ===========================================================================
.. integration.rst : hard block data for chip integration
.. ===========================================================================

=============================
windlass-tc integration notes
=============================

1. Block
========

``windlass_tc`` is placed in the trigger processor as a hard block, twelve
instances to a chip, with ``LANES`` = 4. Each instance is one flat level in
ASAP7 with 71,531 synthesized cells and 17 macros (run signoff_09). The
views that the chip reads are listed in the hand-off views description
(windlass-tc hand-off views, section 1).

Unless marked otherwise, every figure below comes from the release run
signoff_09, the whole sign-off of commit ``8d8492f`` from a clean checkout,
whose layout is that of hold repair run 7 (release 1.4).
The block is not signed off (section 8).

1.1 Outline
-----------

The outline was fixed at RTL freeze and is the same in every layout.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Die                             388.80 x 77.76 um (30,233 um2), 5:1
Core                            386.64 x 75.60 um, 1.08 um inside the die
Orientation                     R0, long edges north and south
Utilization                     60.5% of the core
==============================  ==========================================

1.2 Pins
--------

Signal pins lie on the die edge, on M4 on the west edge and on M5 on the
north and south edges. Each pin shape is 0.084 um deep and 0.024 um wide.
The pins are counted by edge below.

======  =====  ====  ===  =====  ====================================
Edge    Layer  In    Out  Total  Ports
======  =====  ====  ===  =====  ====================================
north   M5     68    2    70     ``stub_inner_*``, ``stub_outer_*``
south   M5     5     253  258    ``proj0_*`` to ``proj3_*``,
                                 ``tpar_*``
west    M4     85    50   135    AHB-Lite, clocks, resets, scan
top     M9     --    --   2      ``VDD``, ``VSS`` (section 6)
======  =====  ====  ===  =====  ====================================

Every signal pin has a fixed position, set by the block's pin plan, and
the same positions come out of every layout. The chip can plan its buses
and channels against them. The pin table ``views/windlass_tc_pins.csv``
gives each port's direction, edge, layer and centre in um, and is generated
by the floorplan with the abstract (windlass-tc hand-off views, section 1).
The groups are listed below, each in bit order from its lowest bit, data
before handshake, along the edge from west to east or from south to north.

==============================  =====  =================  =======
Group                           Edge   Span (um)          Pitch
==============================  =====  =================  =======
``stub_inner_*`` (35)           north  183.852 - 192.876  0.240
``stub_outer_*`` (35)           north  195.420 - 204.876  0.240
``proj0_*`` (48)                south  150.300 - 163.788  0.240
``proj1_*`` (48)                south  164.316 - 177.996  0.240
``tpar_*`` (66)                 south  185.580 - 203.436  0.240
``proj2_*`` (48)                south  210.588 - 224.316  0.240
``proj3_*`` (48)                south  224.892 - 238.716  0.240
scan (33)                       west   14.844 - 24.060    0.288
``rst_core_n``, ``clk_core``    west   38.748 - 39.036    0.288
AHB-Lite (100)                  west   40.188 - 68.700    0.288
==============================  =====  =================  =======

A slot on the north and south edges whose track lies on an M5 supply
strap is passed over, so the pitch within a group is 0.240 um with some
steps of two to five tracks. The floorplan description (section 5) gives
the order on the west edge and how the spans were derived.

The picture below shows the outline, the macros and the pins of each
interface, with each pin drawn as a 6 um tick. ``flow/pin_picture.py``
draws it in KLayout from a final DEF and the set-up's LEF files. This one
was drawn from the final layout of release 1.3 (``make gds``, run 2 of the
run record Hand-off 01).

.. image:: integration_pins.png
   :width: 900

2. Clocks
=========

The block has two clock inputs on the west edge, asynchronous to each
other. Every signal that passes between them goes through a two-flop
synchronizer or is qualified by the bridge handshake, and is bounded inside
the block by a maximum delay of 700 ps. The chip may therefore drive the
two clocks with any phase relation. The clocks are listed below.

==============  ==========  =========  ===============  =================
Clock           func        shift      Uncertainty      Port registers
==============  ==========  =========  ===============  =================
``clk_core``    714.3 ps    10 ns      21 ps setup,     631
                (1.4 GHz)   (100 MHz)  8 ps hold
``clk_fabric``  2.5 ns      10 ns      21 ps setup,     84
                (400 MHz)   (100 MHz)  8 ps hold
==============  ==========  =========  ===============  =================

The port budgets of section 4 count from the mean clock arrival at the
block's flip-flops. The chip's tree should therefore treat each clock
pin as a sink with that insertion delay, so that the chip's registers at
the ports are clocked together with the block's. Any difference between
the two counts against the budget. Sign-off's release run of release 1.9,
signoff_21, gave the figures below, in ps, but for the spreads marked as
the project's. The core-domain skew comes from the layout tool's timing
of the same layout and SPEF, and the port registers' spread from the
clock tree stage's report, which times the slow and fast corners only.

================================================  =======  =======  =======
Figure                                            SS       TT       FF
================================================  =======  =======  =======
Mean arrival, ``clk_core`` flip-flops             322.8    256.6    222.5
Earliest and latest ``clk_core`` flip-flop        300.8,   236.6,   202.3,
                                                  346.8    286.9    256.2
Port registers' spread, ``clk_core``, project's   51.8     --       34.7
Mean arrival, ``clk_fabric`` flip-flops           116.5    85.7     68.2
Earliest and latest ``clk_fabric`` flip-flop      111.0,   81.6,    64.8,
                                                  121.7    89.3     70.9
Core-domain skew, project's check                 46.2     50.4     53.9
================================================  =======  =======  =======

Sign-off's port skew, the largest distance of a register on a port path
from its clock's mean, is 20.8 ps, within its 35.7 ps. The core-domain
skew covers every
flip-flop and macro clock pin of ``clk_core``, gated or not, against the
specification's 60 ps, and is taken without the SDC's clock port driver,
as the hand-off views see the pins; the earliest and latest flip-flops
above include it. The worst clock slew was 51.1 ps at TT. The mean
arrivals include the driver that the SDC places at each clock port, which
the chip's own tree replaces: 16.4, 10.7 and 7.8 ps for ``clk_core`` at SS,
TT and FF, timed on the release 1.5 layout over its flip-flops and macro
clock pins (26.6, 15.7 and 10.0 ps with release 1.4's tree). The fabric
clock's mean arrival rose from 76.8 ps at SS in release 1.4 to 113.4 ps in
release 1.5 and 119.8 ps in releases 1.6 to 1.8, and is 116.5 ps in
release 1.9, and its registers now sit behind four cells: a root buffer at the port, a
driver, a level-1 buffer and a leaf (plan section 11.2). The models' insertion delays start at the pin,
and are compared with these figures in the hand-off views, section 7.

3. Resets
=========

``rst_core_n`` and ``rst_fabric_n`` are asserted low, asynchronously, and
each is released through a two-flop ``reset_sync`` in its own domain. The
clocks must run during reset. What each reset does alone is summarized
below, and the plan gives both cases cycle by cycle (plan 3.2 and 8.2).

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - Core reset alone (``rst_core_n``)
     - Fabric reset alone (``rst_fabric_n``)
   * - Ports during reset
     - ``stub_*_ready`` and every output valid are low. Core-side AHB
       accesses end with ERROR. ``ID`` and ``BRIDGE_STATUS`` still answer.
     - No transfer is accepted, and ``ahb_hreadyout`` is low except in
       the second cycle of an ERROR. A transfer taken on either of the two
       edges after ``rst_fabric_n`` rises is held and runs after the reset.
       One taken while ``rst_fabric_n`` is low, and one that the reset cuts
       short, ends with ERROR. The streams run on.
   * - Cleared
     - Buffered words, events and windows, counters, tags, ``run``, the
       radii and ``DPHI_MAX``.
     - The bridge request and ``fabric_ready``.
   * - Kept
     - The bin tables, ``RECIP`` and ``CORR``.
     - The whole core domain and the bridge's holding registers.
   * - After release
     - ``stub_*_ready`` rises on the third ``clk_core`` edge after the
       release (plan 5.1). ``core_ready`` is set once the fabric side has
       seen it low (abort rule).
     - ``ahb_hreadyout`` rises on the first edge after the synchronized
       reset ends, unless a transfer is held. Core-side accesses wait until
       ``fabric_ready`` is set.

Under the abort rule a side ignores the other's request or acknowledge
after its reset until it has seen it low, so both sides agree on the
outcome of every access.

After a core reset, software should wait for ``BRIDGE_STATUS.core_ready``,
reload the radii and ``DPHI_MAX``, and set ``run`` again. A bin table write
that ended with ERROR across a core reset may still have reached the macro,
so the entry must be written again. The macros and the registers without a
reset hold no defined value after power-up. At power-up the AHB slave's
outputs are defined after the fourth ``clk_fabric`` edge of reset.

4. Streams and port budgets
===========================

4.1 Stream rules
----------------

Every stream port is clocked by ``clk_core``. A word is transferred on a
rising edge on which valid and ready are both high. Valid may rise without
waiting for ready, and a word offered must stay unchanged until it is taken.
The rules that the chip's neighbours must keep are the following.

* ``stub_*_last`` marks the last stub of an event on each stream. An event
  with no stub on a layer is sent as one word with ``_last`` set and the
  present bit (bit 31) clear.
* The two stub streams may be up to one event apart, and a stream further
  ahead is held (plan 5.1). On the full-rate
  workload both streams send an event of 512 stubs every 512 cycles, and
  ``ready`` never falls. A bin holds 128 stubs of an event, and further
  stubs of that bin are dropped and counted.
* After a core reset, the stub router must restart both stub streams at the
  first word of one common event. It sees ``stub_*_ready`` low for the whole
  reset. The block cannot tell two events apart on one stream, so this is a
  rule of the interface (plan 3.2).
* Each projection and parameter word carries the event tag (event number
  mod 8) and the tracklet's index within its event, which pair projections
  with parameters. The order of tracklets within an event is free. A
  tracklet sends its parameter word always, and a projection word only on
  each layer where it is in range.
* An output stream can show valid low with ready high for one cycle before
  a word that went through its macro, but never for two cycles in a row
  while its buffer holds a word (plan 5.9). The receivers must accept such
  a gap.

Output ready may be held low at any time. The buffers hold 32 projection
and 128 parameter words. While a buffer has no credit the lane arbiter
takes no tracklet, and the lanes stop reading once their queues are full.
Pair tests left undone when the window closes are counted in ``TRUNCl``.

4.2 Port budgets
----------------

A budget is the delay outside the block, counted from the mean clock
arrival at the port registers (section 2). An input must arrive at most the
budget and at least 0 ps after that arrival. An output settles at least the
budget before the next edge, counted the same way, and does not change
before the edge. The budgets of mode ``func`` are given below in ps.

===============================  ==========  =============  ==========
Ports                            Clock       In, max/min    Out, max/min
===============================  ==========  =============  ==========
``stub_*``                       clk_core    290 / 0        290 / 0
``proj*``                        clk_core    320 / 0        320 / 0
``tpar_*``                       clk_core    390 / 0        390 / 0
``ahb_*``                        clk_fabric  1,250 / 0      1,250 / 0
``scan_en``, chains 0 to 14      clk_core    285.7 / 0      285.7 / 0
chain 15                         clk_fabric  1,000 / 0      1,000 / 0
===============================  ==========  =============  ==========

In mode ``shift`` every port has 4,000 ps (40% of the 10 ns period),
counted from the clock of the logic behind it. The resets have no budget.

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives
5 fF, in both modes. The timing models are written without the driver, so
that the chip counts its own (hand-off views, section 1). What the block
left beyond these budgets in run signoff_09 is given in the hand-off views
description (section 6).

5. Scan
=======

Every flip-flop except the 12 of the synchronizers is a scan flip-flop.
The 16 chains are stitched by location after placement, never mix clocks
and hold at most 2,000 flip-flops each. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``. The chains of run signoff_09, traced
from its final layout by the scan check, are listed below.

===========  ==========  =====================  ====================
Chains       Clock       Flip-flops each        Output inverted
===========  ==========  =====================  ====================
0 to 14      clk_core    978, or 977 in 0 and   0 and 7
                         7
15           clk_fabric  105                    yes
===========  ==========  =====================  ====================

The chains hold 14,773 flip-flops. The 124 spare flip-flops (section 6.4)
are on no chain. The lengths and inversions depend on the layout, and the
scan check writes them anew for each one. The shift simulation through
every chain passed on the release layout in run signoff_09.

``scan_en`` is held at 0 in mode ``func`` and at 1 in mode ``shift``. It also
drives the test enable of every clock gate, so shift opens every gate.
Because each mode holds it constant, its change between shift and capture
is timed in neither mode. The chip should change it only while both clocks
are stopped. Capture runs with the timing of mode ``func``, and no other
capture mode is constrained. In the RTL the scan outputs are tied low, and
the chains exist only from the scan netlist on.

6. Power grid and routing
=========================

6.1 Supply pins
---------------

The grid is a mesh from the M1 and M2 rails through M5, M6 and M7 to straps
on M8 and M9 (floorplan description, section 6). The supply pins are the M9
straps, listed below.

=====  =====  ======  =======  ========  ============================  ===============
Net    Layer  Straps  Width    Pitch     Centres (x)                   Length (y)
=====  =====  ======  =======  ========  ============================  ===============
VDD    M9     18      1.6 um   21.6 um   12.68 to 379.88 um            1.071 to 76.689
VSS    M9     18      1.6 um   21.6 um   10.08 to 377.28 um            1.071 to 76.689
=====  =====  ======  =======  ========  ============================  ===============

The drop figures below assume an ideal supply along every strap of both
nets. The chip's grid must therefore reach each of the 36 straps over its
length. At 31.4 mW (section 7) and 0.70 V one instance draws about 45 mA.

6.2 Static IR drop
------------------

In a hierarchy the drops of the levels add, so the limit is shared out
between them. The specification gives the block 3% on each rail, counted
from its M9 pins, and sets no figure for the chip. The chip's grid up to
the block's straps must therefore be held to the chip's total limit less
3%. The project's stand-in (run record IR 01, section 8) gave the block's
own drop below, on the routed layout of run signoff_09 at the workload's
power, TT and 0.700 V, with each macro at the specification's power.

=====  ============  ================  ============  =====================
Rail   Block limit   Block drop        Left          Sign-off's check
=====  ============  ================  ============  =====================
VDD    3%            2.25% (15.8 mV)   0.75 points   8.98%, open
VSS    3%            1.80% (12.6 mV)   1.20 points   8.20%, open
=====  ============  ================  ============  =====================

The worst points are leaf buffers of the macros' clock tree,
``macro_clock_buffer_7`` on VDD and ``macro_clock_buffer_5`` on VSS,
beside the north edge of the core.

Sign-off's own check adds the specification's macro powers to the kit
macros' Liberty power and judges about 132 mW of macro power. It stays open
in the pending list as a fault of the check. Given sign-off's macro powers,
the stand-in reads 9.49% and 8.90%, within 10% of the check. Its figures
rest on the macros' single Liberty view, and are estimates.

6.3 Routing layers and keep-outs
--------------------------------

Signals and clocks are routed on M1 to M7 inside the block, and the supply
on M8 and M9. The abstract closes every layer from M1 to M7 over the whole
core, and keeps the shapes between the die edge and the core as drawn, so
that the pins can be reached from outside (hand-off views, section 2). M8
carries four pairs of straps, 4.2 um tall at a pitch of 17.28 um from
y = 7.28 um, as obstructions. The chip may therefore route over the block
on M8 and M9 only, between the straps. The abstract sets no halo round the
block. Its cells stand inside the core, 1.08 um from the die edge, and the
ring between the die edge and the core holds the pins.

6.4 Spare cells
---------------

The block carries spare cells for a late logic fix by a change of metal
and vias alone. The 31 groups stand beside the units of the data flow and
wherever a register would otherwise be more than 28 um from one (plan,
section 10.1). ``views/windlass_tc_spares.csv`` gives each spare's instance,
cell, origin in um and group. Each group holds the cells below, all RVT but
the tie cells.

==============  ==============================  =====
Kind            Cell                            Count
==============  ==============================  =====
NAND2           ``NAND2x1_ASAP7_75t_R``         4
NOR2            ``NOR2x1_ASAP7_75t_R``          4
Inverter        ``INVx1_ASAP7_75t_R``           4
AND-OR          ``AO21x1_ASAP7_75t_R``          4
OR-AND          ``OA21x2_ASAP7_75t_R``          4
XOR2            ``XOR2x2_ASAP7_75t_R``          4
Buffer          ``BUFx4_ASAP7_75t_R``           4
Scan flip-flop  ``SDFHx1_ASAP7_75t_R``          4
Tie low         ``TIELOx1_ASAP7_75t_L``         8
==============  ==============================  =====

In all there are 992 spare cells and 248 tie cells, 139.2 um2. Every
input of a kind's four cells is on that kind's tie cell, on the net
``spare_GROUP_KIND_tied``, and every output is open. The flip-flops' clock,
data, scan input and scan enable are tied low as well, so a fix that uses
one connects its clock to a nearby leaf of the ``clk_core`` tree and leaves
it off the scan chains. The spares are fixed in place and the logic cells
are dont_touch in the flow.

The spares' pins are on M1. A metal-only change may touch M1 to M7 and the
vias V1 to V6: it reaches a spare's pins through V1 and M2, and the block's
signals run on M1 to M7. It must never touch M8 or M9, which carry the
supply straps and pins, the vias to them, or any base layer.

7. Macros and power
===================

The 17 macros are the kit's abstract macros. The specification assumes the
power of each as listed below, and the IR-drop limit holds at these
figures.

==================  =====  ======  =======  ==========================================
Kit macro           Count  Each    Total    Instances
==================  =====  ======  =======  ==========================================
fakeram_256x64      4      1.5 mW  6.0 mW   ``u_bin_table0`` to ``3``
fakeregfile_128x64  9      1.0 mW  9.0 mW   ``u_inner_bin0`` to ``3``,
                                            ``u_outer_bin0`` to ``3``, ``u_tpar_buffer``
fakeregfile_32x46   4      0.4 mW  1.6 mW   ``u_proj_buffer0`` to ``3``
Total               17             16.6 mW
==================  =====  ======  =======  ==========================================

Sign-off's power check ran the testbench's workload, which offers events
back to back at the full stream rate, in mode ``func`` at TT. It read the
power below for run signoff_09, beside release 1.2's (run signoff_07) and
release 1.3's (run signoff_08). The activity comes from a run without cell
delays, so glitch power is left out. Release 1.2 gates the clocks of 12,734
of the 14,785 registers (plan, section 11.6), and release 1.3 splits and
moves some of those gates and adds four. The workload is the same in the
three runs.

======================================  ===========  ===========  ===========
Figure                                  Release 1.2  Release 1.3  Release 1.4
======================================  ===========  ===========  ===========
Clock network                           8.9 mW       8.4 mW       8.2 mW
Sequential cells                        4.6 mW       4.5 mW       4.7 mW
Combinational cells                     1.8 mW       1.8 mW       1.9 mW
Logic, with its leakage                 15.3 mW      14.7 mW      14.8 mW
Leakage, within the logic               2.4 mW       2.4 mW       2.5 mW
Macros, kit Liberty plus specification  132.1 mW     132.1 mW     132.0 mW
Block, sign-off's total                 147.3 mW     146.8 mW     146.9 mW
Block, at the specification's macros    31.9 mW      31.3 mW      31.4 mW
======================================  ===========  ===========  ===========

The spare cells' leakage, 0.15 uW at TT, is within the logic's and too
small to show in the table. It is the sum of the 1,240 spare and tie cells'
rows of sign-off's power report by instance, and they draw nothing else.

The last row is the logic with the macros at 16.6 mW, as the IR stand-in
judges it. Twelve instances then draw about 0.38 W, and about 1.8 W if the
kit macros' Liberty power were real. The macros have one Liberty view for
every corner, so all these figures are estimates.

8. Known weaknesses
===================

The following items are open or rest on a rule that the block cannot
enforce. Each is stated in the specification, the plan review (section 3)
or the pending list of sign-off.

* The block is not signed off. Sign-off's static IR drop check stays open
  as a fault of the check, and the project's stand-in takes its place
  (section 6.2).
* The project's correlation check is not met on the release layout: of
  the 1,000 worst paths at SS, some differ between estimated and extracted
  delay by more than 5%, at placement and at global route. The pending row
  ``check-correlation/paths`` gives their counts, the worst paths and the
  attempts.
* Three targets of release 1.5 are missed on the release layout, each with
  its figure and cause in a pending row: setup at SS against 30 ps
  (``timing/setup``, limited by ``tpar_ready``), the mean arrival of
  ``clk_core`` at SS against 300 ps (``clock/insertion``), and the hold
  cells on input paths against 162 (``hold-cells/inputs``).
* The port budgets count from a register near each clock's mean arrival,
  which each timer picks anew. Registers near the mean differ in early
  and late arrival by more than 1 ps, so a chip timer that picks another
  can read the block's port paths that much apart from sign-off
  (hand-off views, section 5).
* Hold at FF has +7.07 ps of slack at sign-off in both modes, which keeps
  the block's hand-off hold margin of 6 ps (stage margins, section 5), so
  flat timing of the chip can read hold inside the block up to 6 ps worse
  without a miss.
* The bin table read-back is a two-cycle path in the constraints. Its proof
  covers the RTL of the register bridge and register file, but neither the
  netlist nor a capture after scan shift.
* The common restart of the stub streams after a core reset rests on the
  stub router, because the block cannot detect two streams paired one
  event apart (section 4.1).
* When the previous window's lane starts a stub of the same bin two edges
  before the window opens, the first read of the new window can be late by
  up to two cycles (plan 5.3).
* The one-cycle gap of an output stream (section 4.1) is allowed by the
  specification, but the upper bound on the arrival of the word behind it
  is a rule of the testbench until the specification states it (plan 5.9).
* A bin table write just before a core reset stays in the macro although
  it is answered with ERROR (section 3).
* Scan chain lengths and inversions change with each layout (section 5),
  and the figures there hold for the release layout alone. The pin
  positions are fixed by the pin plan and do not change (section 1.2).
