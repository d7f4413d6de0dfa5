.. ===========================================================================
.. rc_fit_04.rst : layer values fitted on several layouts
.. ===========================================================================

==================================================
RC fit 04: layer values fitted on several layouts
==================================================

1. Runs
=======

RC fit 03 (section 5) left a fit on the nets of two layouts together
untried. ``make rc-fit-pooled`` now makes that fit on every layout listed
in ``FIT_LAYOUTS``. When it was written only the final layout of release
1.3 was at hand, as a copy of its final folder, written ``LAYOUT`` below.
Runs 1 to 4 therefore fitted that layout alone, once by ``make rc-fit``
and once through the pooled target, and ran the pooled target on two
copies of it. They used 4 threads and left ``flow/layer_rc.tcl`` as it
was. Runs 5 and 6 fitted layouts of release 1.4 (section 5).

The commands and their times are listed below. Run 1 was given a copy of
the committed values as ``LAYER_RC``, so that its fit was written into the
build.

=====  ==========  ===========================================================
Run    Time        Command
=====  ==========  ===========================================================
1      1 min 59 s  ``make rc-fit FIT_DEF=LAYOUT/windlass_tc.def
                   FIT_ODB=LAYOUT/windlass_tc.odb
                   LAYER_RC=build/rc-fit/layer_rc.tcl``
2      2 min 4 s   ``make rc-fit-pooled FIT_LAYOUTS=LAYOUT``, from an empty
                   ``build/rc-fit-pooled``
3      49 s        run 2 again, with the layout's extraction and estimates
                   kept
4      3 min 45 s  ``make rc-fit-pooled FIT_LAYOUTS="LAYOUT
                   build/layout-twin/rel13_twin" POOLED_DIR=build/rc-fit-twin``,
                   where the second folder holds links to the same DEF and
                   database
5      3 min 51 s  ``make rc-fit-pooled FIT_LAYOUTS="RELEASE_1_3 RUN_1"
                   FIT_OUT=flow/layer_rc.tcl`` at 8 threads, release 1.4
6      3 min 45 s  ``make rc-fit-pooled FIT_LAYOUTS="RELEASE_1_3 RUN_1
                   RELEASE_1_4"``, release 1.4
=====  ==========  ===========================================================

``RELEASE_1_3`` and ``RELEASE_1_4`` are the final layouts of the two
releases, and ``RUN_1`` that of hold repair run 1.

Extraction took about 1 min of each fresh run and the guide estimates 8 s.
The rest is the fit script, which reads each DEF and nine SPEF files of 50
to 150 MB.

2. Method
=========

The pooled fit is the method of RC fit 03 on the rows of every layout at
once. Each layout contributes its signal nets of 1 um and more, and the
placement values are fitted on its Steiner trees of 10 um and more with a
pin access term for each pin. Its nets whose guides are over twice their
route stay out of the global-route fit. The rows of all layouts then go
into one least-squares fit per quantity, so that a layout with more nets
weighs more. Layouts of one netlist have about the same count. Nets are not
matched between layouts, and the layer values are then written and
verified on each layout as in the single fit.

Each layout gets a folder under ``build/rc-fit-pooled`` named after its
own folder, so that two layouts in folders of the same name are refused.
Its extraction and estimates are kept while the SHA-256 of its DEF, of the
set-up, of ``flow/extract.tcl`` and ``flow/estimate_lengths.tcl``, the
layout tool's version and the via values of ``LAYER_RC`` stay the same.
The via values are part of the key because the guide estimates carry
them. Dates are not compared.

The pooled target writes the files listed below under
``build/rc-fit-pooled``.

======================  ==================================================
File                    Contents
======================  ==================================================
``layer_rc.tcl``        pooled values, unless ``FIT_OUT`` names another
                        file, with each DEF named in the header
``fit.txt``             the pooled fit's report, each layout's residuals
                        under the pooled values and the verify step on
                        each layout
``spread.txt``          the spread report of the fits below
``NAME/layer_rc.tcl``   the layout's own fit, as ``make rc-fit`` gives it
                        on the same layout and values
``NAME/fit.txt``        the report of that fit
``NAME/inputs.sha256``  the hashes that keep the extraction
======================  ==================================================

The spread report (``flow/layer_rc_spread.py``) reads labelled layer
values files and prints a table in the form of RC fit 03, section 3. Its
spread column is max minus min over mean of the single fits. It then gives
each single fit's largest and next largest move from the pooled values and
from each other file. It reads only comments, ``set_layer_rc`` and
``set_wire_rc``, with their own options and numbers, and it stops on any
other line. It was seen to fail on each bad copy of ``flow/layer_rc.tcl``
listed below.

==================================  ============================================================
Copy                                Message
==================================  ============================================================
letter in a number                  ``bad_number.tcl:20: -capacitance 1.9l613e-01 is not a number``
misspelt option                     ``bad_option.tcl:21: set_layer_rc takes no option -layr``
option without a value              ``no_value.tcl:22: -capacitance has no value``
other Tcl command                   ``other_command.tcl:23: unknown command puts``
layer line removed                  ``... and missing_row.tcl differ in their rows: M6 C, M6 R``
vertical placement values removed   ``short_signal.tcl:56: set_wire_rc -signal needs the four
                                    values by direction``
==================================  ============================================================

3. Values on release 1.3
========================

The single fit on release 1.3 (run 1) is listed below against the
committed values, which are the fit of closure run 12 of release 1.1, in
kilohm and fF per um. M1 carries no signal route and keeps its values.

======  ==  =========  ===========  ======
Layer       Committed  Release 1.3  Move
======  ==  =========  ===========  ======
M2      R   0.0243     0.0310       +27.4%
M2      C   0.1916     0.1821       -5.0%
M3      R   0.0387     0.0352       -9.0%
M3      C   0.1222     0.1331       +8.9%
M4      R   0.0172     0.0199       +15.9%
M4      C   0.1759     0.1708       -2.9%
M5      R   0.0236     0.0227       -3.9%
M5      C   0.1503     0.1524       +1.4%
M6      R   0.0122     0.0120       -1.7%
M6      C   0.1603     0.1594       -0.6%
M7      R   0.0186     0.0188       +0.9%
M7      C   0.1510     0.1551       +2.7%
Horiz.  R   0.0167     0.0188       +13.0%
Horiz.  C   0.1937     0.1976       +2.0%
Vert.   R   0.0256     0.0248       -3.2%
Vert.   C   0.1343     0.1365       +1.7%
======  ==  =========  ===========  ======

The residuals on the 11,930 signal nets of 10 um and more, with the
committed values and with those of the fit, are given below. Six nets were
left out of the global-route fit for guides over twice their route.

.. code-block:: text

   estimate               values     nets     median    p95 abs      sum
   global route C         before    11930      +1.6%      26.5%    1.018
   global route C         after     11930      +1.7%      25.8%    1.016
   global route R         before    11930      -3.2%      32.8%    0.998
   global route R         after     11930      -2.0%      35.0%    1.012
   placement C            before    11930      -1.6%      42.0%    0.986
   placement C            after     11930      +0.3%      43.8%    1.005
   placement R            before    11930      -7.0%      75.0%    1.113
   placement R            after     11930      -2.1%      78.9%    1.173

4. Result
=========

The release 1.3 fit moves five values by more than 5%: M2's resistance by
+27.4%, M4's by +15.9%, the horizontal placement resistance by +13.0%,
M3's resistance by -9.0% and M3's capacitance by +8.9%. M2's resistance of
0.0310 is within 1% of what its routed wire carries on this layout
(0.0307) and of the fit on closure run 15 (0.0307), which continues the
trend of RC fit 03, section 4. The medians of the residuals change by at most
5 points, so the committed values still estimate this layout's nets about
as well as its own fit. The values were not adopted, because a fit on one
layout has moved by up to 10.6% between runs.

A pooled fit on one layout gives exactly the single fit. The value lines
of runs 1 and 2 are equal byte for byte, and only their headers differ.
The pooled fit of run 4, on the same layout twice, also gave the single
fit's values to every printed digit, a spread of 0.0% and the same
residuals on both copies, so the path for several layouts runs to its end.

The single fit is unchanged by the new script. The fit scripts of
``9bfd4dd`` and ``1fef3da`` were both run on the extraction and estimates
of run 1, and they wrote the same layer values file and report, verify
step included, byte for byte. Both equal the output of run 1. Run 1's SPEF
and that of run 2 differ only in their date line.

5. Fits of release 1.4
======================

Release 1.4 fitted the values again, on the pooled nets of several
layouts of its netlist. Run 5 pooled the release 1.3 layout and hold
repair run 1 (the first layout of release 1.4, made with the values
above), and its values were adopted in ``flow/layer_rc.tcl``. Every later
layout of the release, the release layout among them (hold repair runs 4
and 7, which are the same layout), was made with them. Run 6 pooled those
two layouts and the release layout. Both took about 4 minutes at 8 and 4
threads, with the extraction of a layout already fitted kept.

The single fits and the pooled fits are listed below in kilohm and fF per
um, with the spread of the single fits, max minus min over mean.

======  ==  ===========  ===========  ===========  ==========  ==========  ======
Layer       Release 1.3  Run 1        Release 1.4  Pooled, 2   Pooled, 3   Spread
======  ==  ===========  ===========  ===========  ==========  ==========  ======
M2      R   0.0310       0.0314       0.0276       0.0312      0.0299      12.5%
M2      C   0.1821       0.1787       0.1708       0.1804      0.1772      6.4%
M3      R   0.0352       0.0351       0.0347       0.0352      0.0350      1.5%
M3      C   0.1331       0.1316       0.1352       0.1323      0.1333      2.8%
M4      R   0.0199       0.0199       0.0190       0.0199      0.0197      4.5%
M4      C   0.1708       0.1729       0.1728       0.1719      0.1722      1.2%
M5      R   0.0227       0.0228       0.0228       0.0227      0.0228      0.8%
M5      C   0.1524       0.1507       0.1494       0.1516      0.1511      2.0%
M6      R   0.0120       0.0118       0.0124       0.0119      0.0121      4.9%
M6      C   0.1594       0.1600       0.1664       0.1597      0.1617      4.3%
M7      R   0.0188       0.0185       0.0178       0.0186      0.0183      5.5%
M7      C   0.1551       0.1503       0.1508       0.1527      0.1522      3.2%
Horiz.  R   0.0188       0.0187       0.0189       0.0187      0.0188      1.3%
Horiz.  C   0.1976       0.1986       0.2035       0.1981      0.1997      2.9%
Vert.   R   0.0248       0.0248       0.0237       0.0248      0.0244      4.5%
Vert.   C   0.1365       0.1345       0.1361       0.1355      0.1359      1.5%
======  ==  ===========  ===========  ===========  ==========  ==========  ======

The single fits moved by up to 12.5% between layouts (M2's resistance,
which the release layout puts at 0.0276 and the two others at 0.031), and
by up to 7.7% from the three-layout pool. The pooled values moved by at
most 4.2% when the release layout joined (M2's resistance, 0.0312 to
0.0299), and every other value by 1.8% or less. The pooled values are
therefore the steadier ones and were kept. The values that made the
release layout are the two-layout pool. The three-layout pool is not
adopted, since a layout made with it would be a new release layout.

Both value sets were timed on one layout, hold repair run 2, against its
extraction (``checks/correlation.tcl`` with each file as ``LAYER_RC``), to
part the values' effect from the layout's.

==============  ============  ============  ============  ============
Values          Placement     Worst         Global route  Worst
==============  ============  ============  ============  ============
Release 1.1     39 over 5%    -13.90%       11 over 5%    +7.98%
Pooled, 2       39 over 5%    +13.55%       13 over 5%    +7.57%
==============  ============  ============  ============  ============

The refit changed the count of paths over the limit by two of the 1,000
on that layout, so the layer values do not set the correlation figure.
The paths over it are listed in ``signoff/pending`` with the release run's
figures.

6. Not checked
==============

* The three-layout pool was not used to make a layout.
* The release 1.1 values were not reproduced by a fit on their own
  layout, closure run 12, which is no longer kept. The single fit's
  code was shown unchanged on release 1.3 instead.
* The layout folders' own fits are not verified with estimates made from
  them. Only the pooled values are.
* ``make check-correlation`` was not run with the single fit of release
  1.3, and no layout was made with it.
