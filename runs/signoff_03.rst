.. ===========================================================================
.. signoff_03.rst : setup at SS closed, port paths and long nets
.. ===========================================================================

=====================================================
Sign-off 03: setup at SS closed, inputs and long nets
=====================================================

1. Runs
=======

Three layouts were built from the netlist of synthesis onward and judged by
``make signoff-timing`` (the slack and electrical checks alone), and by
``make check-correlation``. Each row below names the commit whose scripts
and RTL built it.

===========  =======  =============================================  =========  ===========  ==========
Run          Commit   Change                                         ECO SS     Sign-off SS  Hold, FF
===========  =======  =============================================  =========  ===========  ==========
signoff_02c  9a53f5a  earlier run (``signoff_02.rst``)               +4.9 ps    -1.6 ps      +2.4 ps
03a          ef508cf  ``room`` takes the test results last           +5.3 ps    +12.7 ps     +3.6 ps
03b          9e4dc3e  port buffers out of hold sizing, 10 ps extra   +7.8 ps    +13.8 ps     +1.9 ps
                      hold uncertainty behind the inputs
03c          f4c58c4  repeaters on nets over 150 um, 100 ps extra    +5.5 ps    +11.8 ps     +3.8 ps
                      setup uncertainty behind the inputs at
                      placement
===========  =======  =============================================  =========  ===========  ==========

The electrical check passed in every run. The router left no violation in
03a and 03b. In 03c the first attempt, with repeaters on nets over 100 um,
left two shorts and a cut spacing fault on M6 near the outer bins, and
extraction in the ECO stopped on them (RCX-0577). At 150 um the route was
clean.

2. Setup at SS
==============

The miss of ``signoff_02`` ran from bin table 3's read data through the
pair test into lane 3's ``room`` register. ``room`` was computed as
``fits[late]`` with ``late`` the sum of the test results, the grant and the
pop, so the test results went through an adder and a compare after the
pair test. The pair engine now works out the three reservations without
the test results and selects among them by the results. The function is
unchanged and the routed netlist is still proven equal to the RTL. This is
the first RTL change after the freeze, listed in the plan (section 14).

.. code-block:: text

   signoff_02c  fail setup/func/SS: -0.001606 ns
   03a          figures: setup_slack_ns=0.012749 hold_slack_ns=0.00359

3. Port buffers and input hold
==============================

After 03a the worst paths at sign-off started at the input ports. Hold
repair in the clock tree and global route stages had resized 36 of the
buffers that placement puts on the ports into delay cells (``HB1`` and
``HB2``), which then drove the whole wire to the port registers.
``stub_inner_data[6]`` showed a 222 ps edge on that wire. Timed at FF in a
session of one corner, as sign-off times it, the inputs met hold by 8.5 ps
at the least and by 20 to 60 ps on most paths, so the extra hold
uncertainty of ``eco_01.rst`` padded them more than sign-off needs.

In 03b hold repair may no longer size the port buffers, and the extra hold
uncertainty behind the inputs is 10 ps in place of 20. No port buffer is a
delay cell in 03b and 03c. In 03c the ECO's FF pass mended hold misses of
up to 10.8 ps, on 7 nets.

4. Long nets and the placement stage
====================================

The correlation check of 03b failed on two counts. The estimates missed
extracted delay by up to 10.5% on the read of bin table 2 into lane 2, whose
read nets run about 150 um to the lane logic near the centre. The
placement stage also predicted sign-off's critical ends 102 ps too well,
because those ends were reached from the inputs (``tpar_ready`` and
``projN_ready``), whose hold cells only come after the clock tree.

In 03c placement buffers every net over 150 um (251 nets), and times the
699 registers that the inputs reach with 121 ps of setup uncertainty in
place of 21. The 100 ps is the median loss of the input paths from
placement to sign-off, 94 ps, rounded up.

=======================================  ============  ============
Figure, ``make check-correlation``       03b           03c
=======================================  ============  ============
Global route estimate, worst path        -10.55%       -7.73%
Global route estimate, paths over 5%     9             52
Placement estimate, worst path           -10.16%       +24.99%
Placement estimate, paths over 5%        22            64
Placement loss at the critical ends      102.5 ps      74.6 ps
Clock tree loss at the critical ends     28.2 ps       25.8 ps
Global route loss at the critical ends   23.3 ps       2.3 ps
=======================================  ============  ============

The worst global-route error fell, but more paths now miss 5%. Of the 52,
37 start at ``proj2_ready``, which reaches about 100 registers through a
buffer tree that both estimates read 5 to 6% slow. The worst placement
error is a scan input path of 242 ps. The placement and clock tree stages
still lose more than their margins (40 and 25 ps) at sign-off's critical
ends, and both misses stand in ``signoff/pending``.

5. Not checked
==============

Runs 03a to 03c were judged by the slack and electrical checks alone. The
whole sign-off of layout 03c is recorded in ``signoff_04.rst``.
