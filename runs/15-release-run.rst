Run 15: one make signoff from a fresh clone with no build folder
==================================================================

Question
--------

Release 1.0 asks for one ``make signoff`` from a clean checkout with an
empty build folder that builds revisions A and B to GDS with their views,
signs both off and runs every check of the project. Run 13's and run 14's
verdicts came from one folder in which ``make signoff`` was started three
times, at three commits, while committed views were being brought up to
date; the whole target, run stage after stage, took about 8 hours, as long
as a session. Can the target run once, uninterrupted, at one commit, and
end inside a session?

What changed
------------

Commit 9ec2804 changes only the order of the ``make signoff`` target, not
any stage or its inputs:

* B's detailed route has a stamp of its own (``eco-b-route``), and runs
  right after A's views, with the machine to itself (it peaks near 40 GB).
* A's sign-off (``signoff run signoff/che.toml -j 8 --record``, about 19
  GB) then runs in the background while B's extraction, reports, GDS, Vt
  swaps and views run, and after them A's own checks (``make -k
  signoff-checks-a``). The target waits for A's verdict before it starts
  B's sign-off, so two sign-off runs, or a sign-off and a detailed route,
  never share the machine.
* In runs 13 and 14 these steps ran one after the other: about 50 minutes
  of B's stages and A's checks now fall inside A's sign-off.

The run
-------

``git clone`` of commit 9ec2804 into ``/var/cache/zelienople-che/rel4``,
with no build folder, then ``make signoff`` at 07:18 UTC on 2026-12-27, at
the flow's 14 threads (``flow/config.mk``). CI ran beside it once, from
07:21 to 07:38 (below).

Each stage of the stock flow prints the SHA-1 of the database that it
writes. Up to the end of A's detailed route, every database was the same
as run 13's, which began from an empty folder at commit b6a723a:

.. list-table::
   :header-rows: 1

   * - stage
     - run 15 (s)
     - run 13 (s)
     - database SHA-1, first 20 digits, in both runs
   * - 1_synth
     - 27
     - 29
     - 08bce2e6a465ac53f448
   * - 2_4_floorplan_pdn
     - 35
     - 30
     - aa78418c1034e140338e
   * - 3_3_place_gp
     - 564
     - 603
     - 26a22eade45dd8c4184c
   * - 3_5_place_dp
     - 231
     - 232
     - 24219b59b791aa3fd473
   * - 4_1_cts
     - 92
     - 100
     - 5315434e2bc05bd9f696
   * - 5_1_grt
     - 1,047
     - 1,366
     - 73d3ee2259a0c35634b5
   * - 5_2_route
     - 3,825 (peak 40.3 GB)
     - 4,182 (peak 39.5 GB)
     - 2649eb4ebfb09219eee7

The rest of A's build, by the run's log and stamps:

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
     - result
   * - synthesis to A's detailed route, finishing and reports
     - 07:18 to 09:11
     - the databases above; detailed route 0 violations
   * - ECO stage, edits (round 1)
     - 09:11 to 09:19
     - the same lines as run 13: +21.4 ps setup at SS and +19.3 ps hold
       (estimated), sample inputs at B's 65% + 10 ps +22.6 ps worst, 2,085
       nets to route again, 639 existing cells moved or resized
   * - ECO stage, full detailed route, extraction, judge
     - 09:19 to 10:38
     - 0 violations, no antenna repair; the judge's six sessions read the
       same figures as run 13: func setup / hold +1.3 / +16.5 ps at SS,
       +152.7 / +10.7 ps at TT, +218.7 / +7.3 ps at FF; shift hold +36.3 /
       +20.4 / +10.9 ps; clock-pin slew 56.4 / 50.2 / 48.4 ps
   * - GDS and A's views
     - 10:38 to 10:44
     - ``eco/6_final.odb`` has the same SHA-1 as run 13's
       (bba39283ca0216f4073c3cf9b74feef546516a03); the built LEF, pin table
       and three Liberty models equal the committed ``views/a`` byte for
       byte

So A's layout of record rebuilt unchanged from committed files, in 3 hours
26 minutes against run 13's 3 hours 43.

Revision B, by the run's log and stamps:

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
     - result
   * - B's edits on A's final database
     - 10:44 to 10:48
     - as run 14: reference slack +1.3 ps setup at SS, +7.3 ps hold at FF;
       the 66 angle pins moved north and their wires taken off; 0
       instances added, removed, resized or moved
   * - B's full detailed route, alone on the machine
     - 10:48 to 11:58
     - 0 violations
   * - A's sign-off starts in the background
     - 11:58
     - see below
   * - B's extraction, reports and GDS; Vt swaps; views (beside A's
       sign-off)
     - 11:58 to 12:27
     - as run 14: -6.0 ps setup at SS after routing, one pass of 17 swaps
       to SLVT, then +6.6 / +106.8 / +142.9 ps setup and +16.4 / +10.7 /
       +7.3 ps hold at SS / TT / FF; ``revb/6_final.odb`` has the same
       SHA-1 as run 14's (532d1db660ccb2d934e291e94775befb481ece7d); the
       built LEF, pin table and three Liberty models equal the committed
       ``views/b`` byte for byte
   * - A's own checks (beside A's sign-off)
     - 12:27 to about 12:50
     - scan flush through all 17 chains of A's final netlist PASS (165 s);
       four-state reset simulation 615 samples, 0 with unknown outputs;
       floorplan and cell targets 0 failures, and 3 on the bad layout as
       expected; the clock report with its open rows printed as OPEN, and
       both of its bad inputs failed as expected; the ECO judge's two bad
       inputs failed as expected; scan leaf report and B's budgets on A's
       layout ran
   * - A's sign-off ends
     - 12:57
     - **SIGNOFF PASS che: 28 passed; not applicable: lock, frozen,
       antenna, levels, faults, record**; figures as run 13 (setup +1.3
       ps, hold +7.3 ps, 83.484 mW, 516,110 um); ``make signoff`` printed
       ``signoff: revision A signed off and its own checks passed``
   * - B's sign-off
     - 12:57 to about 13:55
     - **SIGNOFF PASS che_b: 29 passed; not applicable: lock, antenna,
       levels, faults, record**; figures as run 14 (setup +5.5 ps, hold
       +7.3 ps, 83.486 mW, 518,520 um, ``eco_changed_cells`` 17, bench
       latency 61,396 cycles)
   * - B's own checks
     - about 13:55 to 13:57
     - scan flush through all 17 chains of B's final netlist PASS (181 s);
       the frozen check compared 15,391 flops, clock gates, clock cells and
       SRAMs of A's and B's final databases, 0 failures, and its bad input
       (one flop moved, one SRAM changed) failed with 2 failures, as
       expected
   * - ``make signoff`` ends
     - 13:57
     - exit status 0; 6 h 39 min 1 s of wall clock (GNU time), peak
       resident memory 41.3 GB (A's detailed route), uninterrupted

``lock`` reads N/A, as in runs 13 and 14: the clone lies in
``/var/cache``, where no locked limits sit beside it.

Both revisions are thus signed off, and every one of the project's own
checks for each passed, in one uninterrupted ``make signoff`` from a fresh
clone of commit 9ec2804 with no build folder, in 6 hours 39 minutes, which
ended with exit status 0. Its two sign-off logs and B's checks' verdicts
are excerpted in ``reports/15-signoff.txt``. The
``runs/signoff.csv`` that ``--record`` wrote in the clone equals the one
committed from runs 13 and 14, figure for figure.

The target ended after the six-hour landing time of the session in which
it ran, so its end was written into this record in the next session, from
the run's log, which was kept in ``/var/cache``. Nothing was run again for
it.

CI beside the run
-----------------

``.ci/run`` on a fresh clone of commit 9ec2804 with an empty HOME, niced,
from 07:21 to 07:38 while the run synthesised and placed A: passed, 1,028
s of wall clock. The run shared the machine, so the time says only that CI
stayed under its 20 minutes at this commit even then.
