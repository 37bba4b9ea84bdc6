Run 19: the ECO stage splits ang_ready's enable net
====================================================

Question
--------

Run 18 built both revisions from the mended RTL (the standard's Golay
order) and missed setup in A by 20.3 ps at SS, on ``ang_ready``'s path
through one BUFx24 with 115 loads to the enables of the angle output
registers. Its clock report also failed on three unit skews without an open
row. Does an ECO stage that splits such a net close A, and can both
revisions then be recorded?

The fix
-------

Commit 360760b changes two things in the ECO stage. Before the setup repair,
each signal net on a failing path at SS with more than 32 loads is split by
place into groups of at most 32, each behind its own BUFx6f_ASAP7_75t_SL at
the group's centre. The clock-pin slew fix no longer puts a clock buffer in
front of a tree buffer. In run 18 one of those, in front of the long-wire
buffer ``wire10030``, had made three ``u_frame_ctl`` registers the latest
clock pins of the block (432.2 ps at SS).

A probe on run 18's routed layout (``6_final.odb`` of the ECO stage, placement
estimates on the new nets) split ``net6635`` into four groups and read the
setup WNS at SS at +19.8 ps before any repair, against -20.6 ps.

The run
-------

Run 18's clone (``/var/cache/zelienople-che/run18``) was brought to commit
360760b. The flow's content hashes then redid only the ECO stage and what
follows it, on run 18's routed database of A, at the flow's 14 threads. The
synthesis, placement, tree, global route and A's detailed route are run
18's, built from an empty folder at commit 4382f67, and no flow input before
the ECO stage changed since then. A clean build at a later commit should
therefore reach the same layout, but no such build was run. Lines from the
logs are in ``reports/19-build.txt`` and ``reports/19-signoff-a.txt``.

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
     - result
   * - ECO stage, round 1
     - 16:13 to about 17:03 (edits to 16:40, full detailed route 33 minutes)
     - one net split (115 loads, 4 groups); repair resized 953 cells (733 to
       a faster Vt) and added 342 hold buffers; +0.2 ps estimated; the judge
       read func setup +9.4 ps at SS, hold +17.6 / +12.5 / +3.7 ps at SS /
       TT / FF, 0 failing; ``flow: ECO round 1 meets timing``
   * - GDS and A's views
     - 17:03 to 17:08
     - the LEF and pin table equal the committed ``views/a``
   * - B's edits and full detailed route
     - 17:08 to 17:46
     - 66 angle pins north, 0 violations
   * - B's Vt swaps and views, with A's sign-off (``make record-a``) and A's
       own checks beside them
     - 17:46 to 18:31
     - B: -29.2 ps at SS after routing, 55 cells swapped to SLVT in one
       pass, then +6.3 ps setup at SS and +3.7 ps hold at FF. A: **SIGNOFF
       OPEN che**, 27 passed, only the power goal open
   * - B's sign-off (``make record-b``) with B's checks beside it
     - 18:31 to 19:08
     - **SIGNOFF OPEN che_b**, 28 passed, only the power goal open
       (83.549 mW); setup +6.5 ps at SS, hold +3.7 ps at FF, 55 changed
       cells. B's scan flush passed on 17 chains, and its frozen check
       compared 15,360 instances with 0 failures (2 on its bad input)

Revision A
----------

Sign-off's worst setup path at SS is the same path, now met by 9.4 ps. The
OA211x2 that took 166.9 ps behind the BUFx24 in run 18 takes 80.1 ps behind
its group's buffer. The hold repair added a second hold buffer
(``hold14182``, 36.4 ps) at the port.

.. code-block:: text

   Startpoint: ang_ready (input port clocked by clk)
        1    4.7766    0.0320    0.0153    0.7988 v ang_ready (in)
        1    0.6716    0.0114    0.0364    0.8352 v hold14182/Y (BUFx2_ASAP7_75t_R)
        1    0.9213    0.0122    0.0296    0.8649 v hold12114/Y (BUFx2_ASAP7_75t_R)
        4    9.3127    0.0209    0.0384    0.9730 v place6640/Y (BUFx24_ASAP7_75t_SL)
       28   22.9128    0.0375    0.0328    1.0058 v eco_fanbuf_114012/Y (BUFx6f_ASAP7_75t_SL)
        1    2.0921    0.0302    0.0801    1.0859 v _135464_/Y (OA211x2_ASAP7_75t_R)
                                           0.0094   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0 (run 15)
     - run 18
     - run 19
   * - setup slack at SS
     - +1.3 ps
     - -20.3 ps
     - +9.4 ps
   * - hold slack at FF
     - +7.3 ps
     - +3.7 ps
     - +3.7 ps
   * - power
     - 83.484 mW
     - 83.639 mW
     - 83.545 mW
   * - cell area
     - 15,771 um2
     - 15,796 um2
     - 15,780 um2
   * - wire length
     - 516,110 um
     - about 512,410 um
     - 512,021 um
   * - synthesized cells
     - 106,611
     - about 106,420
     - 106,418

Sign-off ran with ``--record`` (``make record-a``), so its ``record`` check
wrote the figures and did not compare them. ``equiv`` (the routed netlist
against the mended RTL), ``bench``, ``gatesim``, ``drc``, ``lvs``, ``ir``
and ``rebuilt`` (against the views copied from this build) passed. The
``lock`` check reads N/A in the clone, which has no locked limits beside it.

A's own checks all passed (``make -k signoff-checks-a``, exit 0): the scan
flush through all 17 chains, the four-state reset simulation, the final
layout targets (106,863 placed cells, SLVT 10.1%, utilization 54.9%) and
their bad input, the ECO judge's bad inputs, the clock report's two bad
inputs, and B's budgets on A's routed layout (sample bus +10.3 ps setup at
SS and +12.2 ps hold at FF, ``ang_ready`` +11.2 ps on the north edge).

Clock tree
----------

With commit 5f52a43's open rows the clock report reads 53 targets checked,
17 open and 0 missed. Four unit skews miss that had no row, and each now has
one with its figure and cause.

.. list-table::
   :header-rows: 1

   * - unit skew
     - target
     - run 18
     - run 19
   * - ``u_frame_ctl`` at SS / FF
     - 50 / 30 ps
     - 73.2 / 51.1 ps
     - 56.3 / 41.6 ps
   * - ``u_bin_transform`` at SS
     - 50 ps
     - 63.0 ps
     - 63.1 ps
   * - ``u_angle_out`` at FF
     - 30 ps
     - 29.7 ps
     - 30.02 ps

In ``u_frame_ctl`` the latest registers now sit behind ``wire10030`` and
then one ECO clock buffer (BUFx8_ASAP7_75t_L), 56 ps after a register on
``wire10030``'s own net. In ``u_bin_transform`` the eight registers behind
the ECO clock buffer on leaf ``clkbuf_leaf_24`` are the latest (419.2 ps
against 356.0 ps). SLVT clock buffers in the slew fix, or upsizing the leaf
driver, might reduce both, but neither was tried, since either changes the
layout that this run records. The global skew at SS fell from 84.2 to
74.7 ps.

Recorded
--------

Both sign-offs ran with ``--record`` on views copied from this build, so
their ``record`` checks wrote ``runs/signoff.csv`` and compared nothing. The
views are committed in 6759e32 and the figures in bb79f74. No ``make
signoff`` from an empty build folder had ended at these commits when this
record was written. That run is the repair release (run 20), and its
``record`` check compares with these figures.

.. image:: img/routed-19.png

.. image:: img/congestion-19.png
