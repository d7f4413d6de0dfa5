.. ===========================================================================
.. interface.rst : ports, registers and ordering rules
.. ===========================================================================

==========================
windlass-tc interface
==========================

1. Ports
========

Every port is driven by ``BUFx4_ASAP7_75t_L`` and every output loads 5 fF.
The budgets are delays outside the block, counted from the mean clock arrival
at the block's registers.

1.1 Stub streams
----------------

The stub streams sit on the north edge and are clocked by ``clk_core``.

=========================  ===  =====  =======================================
Port                       Dir  Width  Description
=========================  ===  =====  =======================================
``stub_inner_data``        in   32     inner-layer stub (plan 4.1)
``stub_inner_valid``       in   1      word valid
``stub_inner_last``        in   1      last word of the event on this layer
``stub_inner_ready``       out  1      block accepts a word
``stub_outer_data``        in   32     outer-layer stub
``stub_outer_valid``       in   1      word valid
``stub_outer_last``        in   1      last word of the event on this layer
``stub_outer_ready``       out  1      block accepts a word
=========================  ===  =====  =======================================

A word is transferred on a rising edge of ``clk_core`` on which valid and
ready are both high. Valid may rise without waiting for ready, and a word
offered must stay unchanged until it is taken. The budget is 290 ps in and
out.

1.2 Output streams
------------------

The output streams sit on the south edge and are clocked by ``clk_core``.

=========================  ===  =====  =======================================
Port                       Dir  Width  Description
=========================  ===  =====  =======================================
``projN_data`` (N = 0..3)  out  46     projection to layer N (4.2)
``projN_valid``            out  1      word valid
``projN_ready``            in   1      match engine accepts a word
``tpar_data``              out  64     tracklet parameters (4.3)
``tpar_valid``             out  1      word valid
``tpar_ready``             in   1      track fit accepts a word
=========================  ===  =====  =======================================

The transfer rule is that of the stub streams. The budget is 320 ps in and
out on the projections and 390 ps on the parameters. While a stream's
buffer is empty, its data shows the calculator's last output, so the tag
and tracklet index fields hold those of the last tracklet until the next
one arrives or a core reset.

1.3 AHB-Lite slave
------------------

The slave sits on the west edge and is clocked by ``clk_fabric``. Its budget
is 1.25 ns in and out.

=======================  ===  =====  =========================================
Port                     Dir  Width  Description
=======================  ===  =====  =========================================
``ahb_hsel``             in   1      slave select
``ahb_haddr``            in   16     byte address
``ahb_htrans``           in   2      transfer type
``ahb_hwrite``           in   1      write
``ahb_hsize``            in   3      transfer size; only 2 (word) is legal
``ahb_hburst``           in   3      ignored
``ahb_hprot``            in   4      ignored
``ahb_hmastlock``        in   1      ignored
``ahb_hwdata``           in   32     write data
``ahb_hready``           in   1      bus ready
``ahb_hrdata``           out  32     read data
``ahb_hreadyout``        out  1      slave ready
``ahb_hresp``            out  1      1 for ERROR
=======================  ===  =====  =========================================

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high. Fabric-side registers answer with no wait state. Core-side
registers take wait states until the handshake ends. An ERROR response takes
two cycles, as AHB-Lite defines. A transfer with ``ahb_hsize`` other than 2,
an address that is not a multiple of 4, or an unmapped address ends with
ERROR and has no effect. Unmapped addresses from 0x0100 up end with ERROR
after the handshake's wait states, and other refused transfers with no wait
state. A write to a read-only register has no effect and
ends with OKAY.

1.4 Clocks, resets and scan
---------------------------

These ports sit on the west edge.

==================  ===  =====  ===============================================
Port                Dir  Width  Description
==================  ===  =====  ===============================================
``clk_core``        in   1      core clock, 1.4 GHz
``clk_fabric``      in   1      fabric clock, 400 MHz, asynchronous to the core
``rst_core_n``      in   1      core reset, asynchronous, active low
``rst_fabric_n``    in   1      fabric reset, asynchronous, active low
``scan_en``         in   1      scan shift enable
``scan_in``         in   16     scan chain inputs
``scan_out``        out  16     scan chain outputs; tied low in the RTL
==================  ===  =====  ===============================================

2. Registers
============

2.1 Register map
----------------

Addresses are byte addresses. Every register is 32 bits wide, and unused
bits read 0. Fabric-side registers are in the AHB clock domain; all others
are on the core side. Access ``gated`` means readable and writable only while
``run`` = 0 and ``idle`` = 1, and otherwise ending with ERROR.

================  =================  ======  ==========  ==========================
Address           Name               Side    Access      Reset
================  =================  ======  ==========  ==========================
0x0000            ``ID``             fabric  RO          0x57544301
0x0004            ``BRIDGE_STATUS``  fabric  RO          see 2.2
0x0100            ``CONTROL``        core    RW          0
0x0104            ``STATUS``         core    RO          see 2.2
0x0108            ``DPHI_MAX``       core    RW, gated   0
0x0110            ``RADIUS_INNER``   core    RW, gated   0
0x0114            ``RADIUS_OUTER``   core    RW, gated   0
0x0120 + 4j       ``RADIUS_PROJj``   core    RW, gated   0 (j = 0..3)
0x0140            ``DROP_INNER``     core    RO          0
0x0144            ``DROP_OUTER``     core    RO          0
0x0148            ``EVENTS``         core    RO          0
0x014C            ``TRACKLETS``      core    RO          0
0x0150 + 4l       ``TRUNCl``         core    RO          0 (l = 0..3)
0x0400 + 4i       ``RECIPi``         core    RW, gated   none (i = 0..63)
0x0800 + 128j     ``CORRj_i``        core    RW, gated   none (j = 0..3,
+ 4i                                                     i = 0..31)
0x4000 + 0x800b   ``TABLEb_e``       core    RW, gated   none (b = 0..3,
+ 8e + 4h                                                e = 0..255, h = 0 low
                                                         word, 1 high word)
================  =================  ======  ==========  ==========================

Every other address is unmapped. ``TRUNCl`` of a lane that does not exist
(``l >= LANES``) reads 0.

2.2 Fields
----------

The fields of the control and status registers are as follows.

==================  =====  ============  =====  =================================
Register            Bits   Field         Reset  Description
==================  =====  ============  =====  =================================
``BRIDGE_STATUS``   0      core_ready    0      core side out of reset and
                                                ready for a handshake
``BRIDGE_STATUS``   1      fabric_ready  0      fabric side ready for a
                                                handshake
``CONTROL``         0      run           0      1 lets windows open
``STATUS``          0      idle          1      no window open, lanes, queues
                                                and calculator empty
``STATUS``          1      window        0      a window is open
``DPHI_MAX``        13:0   value         0      pair test phi window
``RADIUS_*``        11:0   value         0      radius in r units
``RECIPi``          16:0   value         none   reciprocal table
``CORRj_i``         7:0    value         none   correction, two's complement
==================  =====  ============  =====  =================================

A bin table entry is 64 bits (plan, section 4.4). A write to its low word is
held in a staging register. A write to its high word writes the whole entry
with the staged low word. A read of either word reads the entry from the
macro and returns that word.

3. Ordering and shared resources
================================

Where two requests can meet on one address or resource, the outcome is as
follows.

===============================  ==============================================
Requests                         Outcome
===============================  ==============================================
AHB and a lane on a bin table    Cannot meet. A table access is taken only
                                 while ``run`` = 0 and ``idle`` = 1, when no
                                 lane reads its table, and ends with ERROR
                                 otherwise. Reach-mask look-ups run only while
                                 ``run`` = 1.
AHB and the calculator on        Cannot meet, by the same rule.
``RECIP``, ``CORR``, radii
Stub writer and lanes on one     The writer writes a half only after its
half                             window's last read. A word is never read in
                                 its write cycle.
Lanes on one outer bin           Round-robin, one grant a cycle. The loser
                                 waits and its tests are delayed, not lost.
Lanes at the lane arbiter        Round-robin, one tracklet a cycle. The order
                                 of tracklets within an event is free, and
                                 indices follow the arbiter's order.
Output buffers' credits          A tracklet is taken only with a credit in
                                 all five buffers, so no buffer overflows.
                                 Out-of-range layers return their credit at
                                 the calculator's last stage.
Two AHB accesses                 In order. The second waits until the
                                 first's handshake has ended.
A reset during an access         Plan section 8.2 gives the outcome.
Window opening and tag reuse     A window waits until its tag is free.
===============================  ==============================================
