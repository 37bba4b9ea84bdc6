Run 11: the release build from an empty build folder, with the chains ordered by leaf
=====================================================================================

Question
--------

Release 1.0 needs one ``make signoff`` from a clean checkout with an empty
build folder. Before starting it, two of issue 9's open items were traced to
their causes on run 10's layout, and their fixes went into the flow that the
build runs: can the build reproduce run 10's closure with them, and do they
meet their aims (shift hold met by the tree rather than by buffers, and B's
sample bus on A's layout with 10 ps to spare)?

Diagnosis, on run 10's layout
-----------------------------

Scan chains against clock leaves (``flow/scan_leaf_report.tcl``, now ``make
scan-leaf-report``; ``reports/10-scan-leaves.txt``): the chains, stitched by
location at placement before the tree exists, changed leaf 5,647 times
between neighbours, where an order by leaf leaves 1,013 (each chain's
distinct leaves less one). Of the 1,822 buffers and delay cells on the shift
paths between flops, 1,815 sat between neighbours on two leaves and 7
between neighbours on one.

B's sample bus on A's layout (``make report-revision-b``, which now writes the
worst path in full; ``reports/10-revision-b-sample-paths.txt``): the worst
input, ``smp_data[68]``, read -7.2 ps at SS against B's 65% input delay. The
budget counts from the mean register arrival, 395.9 ps at SS with the late
derate. The sample register's clock arrives at 318.0 ps with the early
derate, behind a chain of eight balance buffers; without the derates that is
42 ps before the mean, and the 5% derates on the two clock paths, which share
only the trunk, cost about 36 ps more. The data path from the port is 186.7
ps, 121.3 ps of it in four BUFx2 hold buffers, which the global route hook's
hold repair added under A's 50% budget. The same input has +43.0 ps of hold
at FF, so two of the four are more than hold needs; the worst input at FF
(``smp_data[0]``, +14.5 ps) has two. The ECO stage's step for sample input
hold buffers looks for HB delay cells, which run 06's repair used; in runs
09 and 10 the repair used BUFx2 cells, so the step found none (its report
line reads 0 taken out, 0 kept). That step is unchanged and still finds
nothing on these layouts.

Sign-off's count of 17 moved cells in B, not traced in run 10: every
instance of A's and B's final layouts was compared
(``flow/trials/dump_instances.tcl``, ``flow/trials/compare_instances.py``;
``reports/10-revision-b-moved.txt``). The 17 are among B's 112 resized
hold buffers on the sample inputs: a BUFx2 that became a BUFx3, BUFx4f or
BUFx6f was shifted by legalization one to four sites (54 to 216 nm), or
into the next row. Sign-off counts them as moved besides resized (127
resized, 17 moved, 144 changed); besides them, only filler and decap cells
differ, and those are placed again after routing.

What changed
------------

Commit 67f7773 (the RTL, synthesis, floorplan, placement and clock tree
steps are those of run 10):

* ``flow/scan_order.tcl``, sourced by the global route hook after clock
  balancing and before timing repair, ordered each chain by clock leaf: the
  chain keeps its flops and ports, synchronizer pairs stay together with
  the first stage ahead, the flops of one leaf follow one another, and the
  leaves come in the order of their mean place in the chain by location.
  It rewrote the chain list that the scan flush and the floorplan checks
  read. Commit 6d80c58 took it out of the flow again (below); it is now
  ``flow/trials/scan_order.tcl``.
* ``flow/eco.tcl`` times the sample inputs' setup at B's 65% input delay
  plus 10 ps in its session, so that its setup repair mends them to B's
  budget with A's closure's 10 ps to spare, and its hold repair keeps to
  that. A's own constraints (50%) are what sign-off and the stage's judge
  read.
* ``make signoff`` also runs ``make scan-leaf-report`` and ``make
  report-revision-b`` on the final layout (reports; they fail only where
  they cannot run).

Trials before the build
-----------------------

Both were run on run 08's databases in the old build folder, before the
build started (``reports/11-trial-scan-order.txt``,
``reports/11-trial-eco-sample-budget.txt``):

.. list-table::
   :header-rows: 1

   * - trial
     - without
     - with
   * - order by leaf, global route hook on run 08's tree: leaf changes
     - 5,638
     - 1,011
   * - hold buffers of the hook's repair
     - 1,378
     - 991
   * - setup / hold after the hook's repair (placement estimates)
     - +0.8 / +10.0 ps
     - +0.8 / +10.0 ps
   * - global route: wire length, overflow
     - 693,762 um, 0
     - 730,681 um (+5.3%), 0
   * - ECO session on run 08's layout: sample inputs at B's 65% + 10 ps
     - -15.0 ps on 105 ports
     - +22.6 ps after repair
   * - ECO setup repair: cells resized
     - 18 (15 Vt)
     - 748 (640 Vt)
   * - ECO hold buffers; slack after, SS setup / FF hold (estimates)
     - 188; +21.4 / +12.0 ps
     - 188; +21.4 / +12.0 ps

The scan flush passed on all 17 chains of run 08's clock-tree database with
its chains ordered by the new step (178 s). The order by leaf costs 5% more
wire, since a chain now goes from leaf to leaf rather than along one line.

The build
---------

``make signoff`` started at 11:23 UTC on a fresh clone of commit 67f7773,
with no build folder, at 14 threads (``flow/config.mk``).

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
     - result
   * - synthesis to clock tree
     - 11:23 to 11:52
     - ``4_cts.odb`` identical, byte for byte, to run 08's (same MD5)
   * - global route hook and global route, chains ordered by leaf
     - 11:52 to 12:12
     - leaf changes 5,638 to 1,011; 991 hold buffers; +0.8 / +10.0 ps after
       repair; 730,677 um, no overflow
   * - detailed route
     - 12:12 to 13:12
     - 0 violations (65 minutes)
   * - ECO stage, edits (round 1)
     - 13:19 to 13:26
     - sample inputs at B's 65% + 10 ps: -10.6 ps on 105 ports before,
       +20.4 ps after; 18 port buffers, 24 clock buffers, 95 slew buffers,
       741 cells resized (612 Vt), 18 buffers in, 5 out, 24 hold buffers;
       +20.3 ps setup at SS, +12.1 ps hold at FF, estimated

The ECO round's edit session listed 134 signal pins over 315 ps of slew at
SS before its slew step (run 10: 3), and 39 still over after it, each within
20 um of its driver, which the step leaves to repair. A session on the
round's database, with the routed layout's parasitics on unchanged nets as
the round reads them, counted 285 signal pins over the 320 ps limit at SS
after all the edits: every one on the QN net of an SDFHx1 flop with 2 to 9
loads, whose next SI now lies a leaf away. The global route hook does not
repair slew after it reorders the chains, and the ECO's step buffers only
long wires from the pin's side. Sign-off's electrical check would have
failed on them, so the build was stopped at 13:35, during the ECO's detailed
route.

A second trial ran the global route hook on run 08's tree with
``repair_design`` after the reorder (``flow/trials/scan_order_hook.tcl``;
``reports/11-trial-scan-order-repair.txt``), beside the build: placement
estimates read 8 slew misses before the reorder, 646 after it and 1 after
``repair_design`` (337 buffers in 123 nets). The hold repair then added 994
buffers; setup after the hook's repair, which takes 5% of the failing
endpoints a pass, read -12.2 ps at SS (without the reorder: +0.8 ps). It was
not routed.

Commit 6d80c58 takes the order by leaf out of the global route hook, whose
content is then that of runs 08 to 10 again, and keeps the ECO's timing of
the sample inputs at B's budget. ``make signoff`` went on at 13:35 in the
same build folder, from a checkout moved to that commit: its content hashes
kept synthesis to the clock tree and redid global routing and everything
after it.

The build at commit 6d80c58
---------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
     - result
   * - global route hook and global route
     - 13:35 to 14:00
     - as run 08: 1,378 hold buffers, +0.8 / +10.0 ps after repair,
       693,762 um, no overflow
   * - detailed route
     - 14:00 to 15:06
     - 0 violations, with the same violation counts at each iteration as
       run 08's route
   * - ECO stage, edits (round 1)
     - 15:14 to 15:22
     - the same lines as the trial on run 08's layout
       (``reports/11-trial-eco-sample-budget.txt``): sample inputs at B's
       65% + 10 ps, -15.0 ps on 105 ports before and +22.6 ps after; 748
       cells resized (640 Vt), 16 buffers in, 3 out, 188 hold buffers;
       +21.4 ps setup at SS, +12.0 ps hold at FF, estimated
   * - ECO stage, detailed route
     - from 15:22
     - still running at 16:23 (iterations 0 to 2: 25,444, 2,841 and 1,883
       violations; run 10's route of the same edits had ended in 58 minutes)

What was not run
----------------

At this record's writing the ECO stage's detailed route, extraction and
judge, A's views, revision B, B's views, both sign-offs and the project's
checks of ``make signoff`` had not run in this build; the session had to
land first. The folder keeps the finished stages for the next session's
``make signoff``. CI was not run this session (its last run, at stop 13,
took 1,062 s).
