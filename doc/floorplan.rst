.. ===========================================================================
.. floorplan.rst : die size, slices, macros, pins and power grid
.. ===========================================================================

=====================
windlass-tc floorplan
=====================

1. Die
======

The die is a 5:1 strip. Its core is sized from the synthesized netlist so
that standard cells, taps and macros fill 62% of it once scan, timing
repair, the clock tree and hold buffers have been added. The floorplan
script derived the size from the netlist of the RTL freeze (commit
``9a53f5a``) and now keeps that outline, 388.80 by 77.76 um, whatever the
netlist. It still reports the size that the rule would give.

======================================  ======================================  ==========
Quantity                                Rule                                    Value
======================================  ======================================  ==========
Cells of the synthesized netlist        A                                       9,873 um2
Flops                                   F                                       14,651
Scan growth, SDFHx1 over DFFHQNx1       0.0729 um2 x F                          1,068 um2
Repair, clock tree and hold buffers     0.10 x A                                987 um2
Macros, 17 of three kinds               M                                       5,746 um2
Taps, one cell each 25 um of row        t                                       0.4%
Core area                               (1.10 A + 0.0729 F + M) / (0.62 - t)    28,691 um2
======================================  ======================================  ==========

The die height h follows from (5h - 2m)(h - 2m) = core area, with a margin
m of 1.08 um round the core for the pins. The core height is rounded to the
nearest multiple of 2.16 um, which is a whole number of both rows (0.27 um)
and M4 tracks (0.048 um). The core's edges lie half an M4 pitch off the
track grid, so a macro at either edge stands 0.024 um inside it, where its
pins are on track. The die width is five times its height.

The rounding takes the core to 29,230 um2. The resulting outline is given
below. The plan's estimate of 12,000 um2 of
cells and 5,746 um2 of macros gave about 380 by 76 um.

==============================  ====================
Outline                         Size
==============================  ====================
Die                             388.80 x 77.76 um
Core                            386.64 x 75.60 um
Placed, before the clock tree   60% of the core
==============================  ====================

2. Slices
=========

The strip is cut into slices from west to east in the order of the data
flow. A slice's share of the core width is that of its logic and macros.
The logic of the west end and of the lanes comes from the unit counts of
synthesis (``make units``), the four pair engines share the lane slices
evenly, and the centre takes the rest of the netlist's cells. The west end
is at least two pin channels (16 um) wide.

===========  ==========================================  ==========  ================
Slice        Contents                                    Area        x (um)
===========  ==========================================  ==========  ================
West end     AHB slave, bridge, reset synchronizers,     203 um2     1.08 to 17.08
             register file
Lane 0       pair engine, inner bin 0, bin table 0       2,551 um2   17.08 to 78.22
Lane 1       pair engine, inner bin 1, bin table 1       2,551 um2   78.22 to 139.36
Centre       stub writer, sequencer, outer bins,         4,810 um2   139.36 to 254.64
             crossbar, arbiter, tag tracker,
             calculator, output buffers
Lane 2       pair engine, inner bin 2, bin table 2       2,551 um2   254.64 to 315.78
Lane 3       pair engine, inner bin 3, bin table 3       2,551 um2   315.78 to 376.92
===========  ==========================================  ==========  ================

Only the macros are placed by slice. The placer spreads each unit's logic
by its connections, and the lanes' logic settles between their macros.

3. Macros
=========

Every macro's signal pins lie on its west edge on M4 at R0. A macro faces
the logic that reads and writes it: R0 where that logic lies to its west and
MY where it lies to its east. No macro is rotated. A macro that touches a
core edge is flush with it, so that no short row is left between them. The
macros are found by instance name and placed as follows.

============================  ===============================  =======  ==============
Macros                        Place                            Edge     Orientation
============================  ===============================  =======  ==============
``u_bin_table0``, ``1``       east end of lanes 0 and 1        north    R0
``u_inner_bin0``, ``1``       west end of lanes 0 and 1        south    MY
``u_bin_table2``, ``3``       west end of lanes 2 and 3        north    R0
``u_inner_bin2``, ``3``       east end of lanes 2 and 3        south    R0
``u_outer_bin0`` to ``3``     two pairs either side of a       north    MY, MY, R0, R0
                              24 um gap at the centre
``u_proj_buffer0`` to ``3``   two pairs either side of the     south    MY, MY, R0, R0
                              parameter buffer
``u_tpar_buffer``             centre of the strip              south    MY
============================  ===============================  =======  ==============

A lane's macros are read and written by that lane alone, so each faces the
mean place of the cells on its signal pins. The outer bins and the output
buffers are shared. Every outer bin is written by the stub writer and read by
the crossbar of all four lanes, and every output buffer is written by the
calculator and read by port registers spread along the south edge on both
sides of it. The writer, the crossbar and the calculator stand at the
centre, so each of these macros faces the centre line of the strip, and the
parameter buffer, which stands astride that line, may face either way. Each
macro of a pair has a pin channel of its own between it and its neighbour.

In each lane the bin table and the inner bin stand at opposite ends of the
slice. The table's read data is used in the cycle of the read, while the
inner bin's is registered beside the macro, so the table stands at the end
nearer the logic that reads it. The placer pulls each lane's logic towards
the crossbar in the centre, so every table stands at its slice's end nearest
the centre: the east end in lanes 0 and 1 and the west end in lanes 2 and 3.
The two halves of the strip mirror each other. In lanes 2 and 3 this took
sign-off setup at SS from +12.95 to +28.4 ps in a trial layout. In lanes 0
and 1 the tables stood at the west ends until run 6, where lane 1's table
had the mean place of its readers 12 um behind its back. The table
(42.0 um) and the inner bin (33.6 um) are together as tall as the core, so
they cannot share a column. The 24 um gap between the outer bin pairs holds
the stub writer under the stub pins.

Lane 0's bin table stands back to back with lane 1's inner bin, and lane
2's inner bin with lane 3's bin table. Flush, each such pair would close the
strip on M1 to M4, since the macros block those layers, and left the router
only M6 to cross it. Each macro therefore stands 2 um back from that slice
edge, and the 4 um column between them lets wires change layers there.

Where an M5 track, or at R0 an M3 track, crosses a macro's pin strip, the
router drops vias on the pins whose M4 enclosure reaches the macro's own
supply rails 0.048 um inside its edge. Each macro is therefore moved by up
to seven sites into its own pin channel until no such track crosses its
pins.

4. Channels and taps
====================

An 8 um channel lies in front of each macro's pin edge, over the macro's
full height. It holds the pin escapes, and no cell stands in it but taps and
fill. Each channel is a hard placement blockage from the floorplan on. A
soft blockage keeps only global placement out, and in run signoff_04c
legalization and repair had left 530 logic cells in the channels. The hold
buffers of the macro inputs stand at the channel's outer edge, 8 um from the
pins. The floorplan check fails on any other cell in a channel.

Taps (``TAPCELL_ASAP7_75t_L``) stand every 25 um of each row and at both
ends of every row piece, and rows are cut 0.54 um round the macros. Row
pieces that get no tap are dropped, so every cell lies within the kit's
30 um of a tap.

5. Pins
=======

Every signal pin has a fixed place, set by the pin plan (``flow/pins.tcl``)
from the die, the macros and the M5 straps, so every layout of the block
has the same pins. The floorplan places them with ``place_pin`` and writes
the pin table, and ``make check-pins`` holds a layout to the plan: each
port on its edge and layer, at its position to the database unit. The plan
is frozen from release 1.1 on, as the outline was at RTL freeze, because
the chip plans its buses and channels against it twelve times over. A
change to it is a change of the block's interface. Pins on
the north and south edges are on M5, those on the west edge on M4. Every
shape is 0.084 um deep and 0.024 um wide, the least that the layers allow.

Each stream is one group in bit order, its data bits first and then its
handshake. A group stands over the logic or macro at its end of the data
flow, as listed below.

==============================  =====  =========================  =================  =======
Group                           Edge   Over                       Span (um)          Pitch
==============================  =====  =========================  =================  =======
``stub_inner_*`` (35)           north  stub writer, west half     183.852 - 192.876  0.240
``stub_outer_*`` (35)           north  stub writer, east half     195.420 - 204.876  0.240
``proj0_*`` (48)                south  ``u_proj_buffer0``         150.300 - 163.788  0.240
``proj1_*`` (48)                south  ``u_proj_buffer1``         164.316 - 177.996  0.240
``tpar_*`` (66)                 south  ``u_tpar_buffer``          185.580 - 203.436  0.240
``proj2_*`` (48)                south  ``u_proj_buffer2``         210.588 - 224.316  0.240
``proj3_*`` (48)                south  ``u_proj_buffer3``         224.892 - 238.716  0.240
scan (33)                       west   lower quarter              14.844 - 24.060    0.288
``rst_core_n``, ``clk_core``    west   middle of the edge         38.748 - 39.036    0.288
AHB-Lite (100)                  west   upper quarter              40.188 - 68.700    0.288
==============================  =====  =========================  =================  =======

The stub pins share the 23.9 um between the outer bin pairs, where the stub
writer stands, each stream centred on its half. At a pitch of five M5
tracks (0.240 um) a stream of 35 pins takes 8.4 um, and four free tracks
lie between neighbouring pins for their wires. Each output stream is
centred on the buffer macro that drives it. Its port wires rise over the
macro on M5, which the macros leave free. A slot whose track lies within
0.036 um of an M5 strap is passed over, so that no pin wire starts under a
strap. Over the macros the straps stand every 2.16 um, so a group of 48
pins takes 13.5 to 13.7 um instead of 11.3 um.

The west edge takes 135 pins at six M4 tracks (0.288 um), south to north:
``scan_out[0]`` to ``[15]``, ``scan_in[0]`` to ``[15]``, ``scan_en``, then
``rst_core_n`` and ``clk_core`` at the middle of the edge, where the core
clock tree starts, then ``ahb_hrdata[0]`` to ``[31]``, ``ahb_hresp``,
``ahb_hreadyout``, ``ahb_hwdata[0]`` to ``[31]``, ``ahb_haddr[0]`` to
``[15]``, ``ahb_htrans[0]``, ``[1]``, ``ahb_hwrite``, ``ahb_hsize[0]`` to
``[2]``, ``ahb_hburst[0]`` to ``[2]``, ``ahb_hprot[0]`` to ``[3]``,
``ahb_hmastlock``, ``ahb_hready``, ``ahb_hsel``, ``rst_fabric_n`` and
``clk_fabric``. The fabric side of the register bridge stands behind the
AHB-Lite group, and the scan group is centred on the lower quarter of the
edge.

6. Power grid
=============

The grid is a mesh from the M1 and M2 rails to the main straps on M8 and
M9, whose M9 straps are the block's supply pins. Its layers are listed
below, each as a VDD and VSS pair every pitch.

=======  ==========  ===========  =============================================
Layer    Width       Pitch        Role
=======  ==========  ===========  =============================================
M1, M2   0.018 um    row          rails on every row
M5       0.120 um    5.4 um       straps to the rails; 2.16 um over macros,
                                  where they cross the macros' M4 supply pins
M6       0.288 um    8.64 um      mesh, four pairs over each register file
M7       0.544 um    21.6 um      mesh
M8       1.600 um    17.28 um     main straps
M9       1.600 um    21.6 um      main straps and supply pins
=======  ==========  ===========  =============================================

Vias from M6 to M7 are cut at a 0.078 um pitch and from M8 to M9 at 0.114 um,
because the default arrays break the kit's spacing rules there. ``make ir``
estimates the static drop on the placed design with each macro at the
specification's power and the logic toggling at a tenth of the clock. It
gives 1.28% on VDD and 1.21% on VSS on the placed design of run 04c, against
the specification's 3%. The figure rests on the macros' single Liberty view
and on that activity, so it is an estimate. Sign-off's own check reads 11.3%
because it adds these powers to the macros' own Liberty power.
