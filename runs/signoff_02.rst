.. ===========================================================================
.. signoff_02.rst : port buffers and setup at SS
.. ===========================================================================

==========================================
Sign-off 02: port buffers and setup at SS
==========================================

1. Runs
=======

After ``signoff_01.rst`` the flow was changed and rerun three times, each
judged by ``make signoff-timing`` (the slack and electrical checks alone,
10 to 16 min each). The netlist was that of commit 9a53f5a for the first
two and, after the layer values were fitted to extraction (commit eea52ef)
and the stage margins of the design description were put into the clock
tree and global route scripts, that of the same RTL resynthesized for the
third.

===========  ===========================================  ==========  ===========  ==========
Run          Change                                       Flow SS     Sign-off SS  Hold, FF
===========  ===========================================  ==========  ===========  ==========
signoff_01   first whole run                              +3.7 ps     +8.9 ps      +3.4 ps
02a          every port buffered in placement             +0.2 ps     -3.8 ps      +3.5 ps
02b          ECO setup margin 10 ps                       +4.7 ps     -7.4 ps      +3.3 ps
02c          fitted layer values, stage margins           +4.9 ps     -1.6 ps      +2.4 ps
===========  ===========================================  ==========  ===========  ==========

The flow's figure is the ECO's last SS pass, on its own extraction.

2. Port buffers
===============

Placement now puts a buffer on every input and output before repair, and
the electrical check passes in every run above. The buffers moved the
placement, and the worst setup path after the route became the read of bin
table 3 into lane 3, at -5.4 ps in the ECO's SS session.

3. Setup at SS
==============

The ECO's SS pass now repairs setup by threshold swaps and sizing, with
the cells that keep their footprint locked, and reroutes only the nets of
resized or new cells. A final FF pass takes back any hold that this costs.
The worst path at sign-off is the same in all three runs.

.. code-block:: text

   fail setup/func/SS: -0.001606 ns (at least 0),
   u_bin_table3.u_macro/rd_out[1] to lane_slice[3].u_lane.room$_SDFF_PP1_/D;
   1 of 31255 endpoints miss, by 0.001606 ns in all

The macro read takes 240 ps of the 714 ps period, and 18 cells follow it,
all of them SLVT already. The macro's clock path parts from the capture
register's at the second level of the tree, so only 21 ps of the derates
are taken back. Clocking each macro from the tree branch of the registers that
read it was tried once (run 02d, not judged by sign-off): the macros'
leaf buffers then hung on feed nets up to 60 um away, and the spread of
the core clock over flops and macro pins rose from 26 to 116 ps, so the
change was taken back.

The miss stands in ``signoff/pending`` with its figure. The path belongs
to the lane's RTL (``room`` from the bin table entry).
