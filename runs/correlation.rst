.. ===========================================================================
.. correlation.rst : estimated against extracted delay, and stage margins
.. ===========================================================================

==================================================
Correlation 01: estimated against extracted delay
==================================================

1. Run
======

``make check-correlation LAYOUT_BUILD=build/correlation/run_0810`` was run on
a copy of every stage of one flow run (commit bd383db with the port buffers
of the placement script's working tree), with the layer values of RC fit 01
(commit eea52ef). It took 9 min 37 s on 4 threads, of which 6 min went to
timing the layout as sign-off does, in one thread. The 1,000 worst paths are
the worst path to each of the 1,000 worst endpoints at SS, from OpenRCX
extraction. Each is timed again through the same pins with the placement
estimate and with the estimate from the global route's guides. The error is
that of the path delay, from the launch register's clock pin to the
endpoint, and the specification's limit of 5% holds for every path.

2. Results
==========

Both estimates miss the limit on a few paths, although their median error
is under 1%. The table gives the errors before and after the fit, on the
same 1,000 paths.

=============  ======  ========  ===========  =======  ========  =======
Estimate       Values  Median    Median size  P95      Worst     Over 5%
=============  ======  ========  ===========  =======  ========  =======
Placement      former  +1.47%    1.69%        5.09%    +10.45%   53
Placement      fitted  +0.77%    1.29%        4.64%    -9.44%    45
Global route   former  +1.99%    2.03%        4.49%    -9.13%    26
Global route   fitted  +0.72%    0.85%        2.93%    -9.83%    13
=============  ======  ========  ===========  =======  ========  =======

.. code-block:: text

   placement    worst -9.44%: u_bin_table2.u_macro/rd_out[10] to u_reg_file.response_data[10]$_DFFE_PP_/D, extracted 604.1 ps
   global_route worst -9.83%: u_bin_table2.u_macro/rd_out[10] to lane_slice[2].u_lane.aligned_high$_SDFF_PP0_/D, extracted 588.0 ps

3. Cause
========

All 13 paths that the global-route estimate misses start at the read data
of ``u_bin_table2`` and ``u_bin_table3``. Each read bit drives the lane's
alignment logic and the register file's read-back mux, which the placer put
near the centre of the strip, so the net runs about 150 um. Bit 10 of table
2 is 179 um of route with 153 vias, mostly between M4 and M6, and 0.24 fF
per um in a dense bundle, against a layer mean of 0.16 to 0.19. Extraction
gives it 42.5 fF and 4.79 kilohm, the global-route estimate 40.3 fF and
2.44 kilohm (half of the resistance is in vias that the guides do not
have), and the placement estimate 29.3 fF and 3.26 kilohm. The wire delay
to the first gate is then 133 ps extracted and 83 ps estimated.

The placement estimate also misses 33 paths of other kinds: 14 from the
stub and ``tpar_ready`` ports, 13 at the reach masks, 5 from the stub
writer and one from the bridge. Thirty of them are read slow, by 5 to 9%,
and three, from the stub writer to bin table 0's address, fast by up to 7%.

No value per layer can read both a dense bus and a lone wire right, so the
fit cannot close the tail. A buffer on the register file's branch of each
bin table read bit, at the macro, would take the long wire off the lanes'
paths, and the read-back mux would then carry its own short path.

4. Check that fails
===================

``make check-correlation-fails`` times the same paths with every wire value
halved. It must fail, with a median error beyond the limit that the fitted
values meet, and it did (1 min 19 s):

.. code-block:: text

   estimate        paths  missing    median  |median|   p95 |e|     worst   over  result
   placement        1000        0    -6.53%     6.53%    18.76%   -26.82%    634  FAIL
   global_route     1000        0    -6.29%     6.29%    17.70%   -25.33%    612  FAIL

The extracted paths compared with themselves pass with no error, so the
check can pass.

5. Stage margins
================

The same run checked each stage's slack against sign-off's, with the
margins of the stage margin table. Every stage was within its margin.

.. code-block:: text

   stage          wns      loss   retimed      loss  critical    median       p99       max    margin  result
   synth        10.41     19.83        --        --        --        --        --        --      20.0  PASS
   place        10.24     19.66     13.81     23.23     38.22     23.48     87.51    135.09      40.0  PASS
   cts           2.11     11.53      6.30     15.71     23.77    -11.06     26.31     46.23      25.0  PASS
   grt           1.88     11.30      8.57     17.99     18.16     -3.37     16.38     25.54      20.0  PASS
   route        -5.38      4.04     -5.38      4.04      4.04     -5.01      4.05      9.04       5.0  PASS
   eco          -5.38      4.04     -5.38      4.04      4.04     -5.01      4.05      9.04       5.0  PASS

The check ends with ``correlation FAIL`` because of the paths in section 2.

6. Not checked
==============

* The run judged a copy of the layout. The flow went on meanwhile, with
  setup repair in the ECO, and the current layout has not been checked.
* Only SS in the functional mode is compared. Hold, the fast corner and the
  shift mode are not.
* Sign-off's own timing was of an earlier layout, so sign-off's slack here
  is the same timing run by the check, which matched sign-off exactly on
  that earlier layout.
