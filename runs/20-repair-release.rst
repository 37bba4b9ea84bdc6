Run 20: the repair release, one make signoff from a fresh clone of bb79f74
==========================================================================

Question
--------

The repair release asks for one ``make signoff`` from a clean checkout with
an empty build folder at a commit that holds the mended RTL (the standard's
Golay order), the one ``TAPS`` default, ``make signoff`` without
``--record``, and the figures recorded from the reviewed layouts of run 19.
Does that run build both revisions, pass every check of the project, fail
no sign-off item but the pending power goal, and does sign-off's ``record``
check compare the figures with ``runs/signoff.csv`` and pass?

What the commit holds
---------------------

Commit bb79f74 holds, since release 1.0: the mended reference generator,
model, vectors and generator test (e24ec1b), the one ``TAPS`` default
(d2b43c9), ``make signoff`` without ``--record`` and ``make record``
(4382f67, 7bda9dd), the ECO stage's split of nets over 32 loads on failing
setup paths (360760b), the clock report's open rows for run 19's layout
(5f52a43), run 19's views (6759e32) and run 19's recorded figures
(bb79f74 itself). The limits file and the pending list are the locked ones.

The run
-------

``git clone`` of commit bb79f74 into ``/work/release20``, ``build`` a link
to an empty folder under ``/var/cache``, then ``make signoff`` under GNU
time at 19:14 UTC on 2026-12-28, at the flow's 14 threads
(``flow/config.mk``). For its first stages it shared the machine with CI
at commit 945b11c (niced; passed in 627 s). Lines from the log are in
``reports/20-make-signoff.txt``; the times below are the flow's stamps and
the sign-off logs' dates.

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
     - result
   * - synthesis to A's detailed route, fill and final report
     - 19:14 to 20:16
     - synthesis 101 s, global placement 350 s, tree 56 s, global route
       629 s, detailed route 1,864 s (peak 39.6 GB); every database from
       the floorplan on has the SHA-1 of run 18's (built from an empty
       folder at commit 4382f67). Synthesis's netlist differs from run
       18's only in its source attributes, which name the clone's path
   * - A's ECO stage, round 1
     - 20:16 to 21:02
     - one net split (``net6635``, 115 loads, 4 groups); 2,217 nets to
       route again, 733 cells moved or resized; the judge read func setup
       +9.4 ps at SS, hold +17.6 / +12.5 / +3.7 ps at SS / TT / FF, shift
       hold +35.7 / +19.6 / +12.5 ps; ``flow: ECO round 1 meets timing``
   * - GDS and A's views
     - 21:02 to 21:07
     - ``eco/6_final.odb`` has the SHA-1 of run 19's; the LEF, pin table
       and three Liberty models equal the committed ``views/a`` byte for
       byte
   * - B's edits and full detailed route, alone on the machine
     - 21:07 to 21:48
     - 66 angle pins moved north, the router ended with 0 violations
   * - A's sign-off, in the background
     - 21:48 to 22:23
     - see below
   * - B's extraction, Vt swaps and views, then A's own checks (beside
       A's sign-off)
     - 21:48 to about 22:15
     - B read -29.2 ps setup at SS after routing; one pass swapped 55
       cells to SLVT, then +6.3 ps setup at
       SS and +3.7 ps hold at FF; ``revb/6_final.odb`` has the SHA-1 of
       run 19's and the built ``views/b`` equal the committed ones. A's
       checks: below
   * - B's sign-off
     - 22:23 to 22:54
     - see below
   * - B's own checks
     - 22:54 to 22:56
     - below
   * - ``make signoff`` ends
     - 22:56:42
     - exit status 0, 3 h 42 min 42 s of wall clock, peak resident memory
       40.6 GB (A's detailed route)

SHA-1 of the three final databases, the same in runs 18, 19 and 20:

.. code-block:: text

   73f45315...  base/6_final.odb  (A's stock route)
   c334e4a9...  eco/6_final.odb   (A after the ECO stage, A's layout)
   f5361855...  revb/6_final.odb  (B's layout)

Sign-off
--------

**Revision A**: ``signoff run signoff/che.toml -j 8``, **SIGNOFF OPEN che
(not signed off): 29 passed; open: goals; not applicable: frozen, antenna,
levels, faults**. The one failing item is the power goal, 83.545 mW
against 75 mW, on the locked pending list. ``lock`` passed (3 of 3: the
clone lay where sign-off finds the locked limits), and ``record`` compared
16 of 16 figures with the committed ``runs/signoff.csv`` and passed, every
figure equal to run 19's: setup +9.415 ps at SS (``ang_ready`` to
``u_angle_out.ang_data[33]``), hold +3.71 ps at FF, 14 exceptions over 320
endpoints, 58,450 timed endpoints, cell area 15,780 um2, wire length
512,021 um, 106,418 synthesized cells.

**Revision B**: ``signoff run signoff/che_b.toml -j 8``, **SIGNOFF OPEN
che_b (not signed off): 30 passed; open: goals; not applicable: antenna,
levels, faults**. Power 83.549 mW, the one failing item, on the pending
list. ``frozen`` passed (ports, logic, clock tree, outline: 0 changes),
``eco_changed_cells`` 55 of at most 1,500, the bench latency 61,396
cycles, the same as A's (the goal's minimum and maximum), setup +6.515 ps at SS,
hold +3.707 ps at FF; ``lock`` passed (2 of 2) and ``record`` compared 17
of 17 figures and passed.

Both revisions' ``equiv`` (the routed netlist against the mended RTL,
scan_en at 0), ``rtl``, ``bench`` (16 of 16), ``gatesim`` (24 of 24),
``mutants``, ``drc``, ``lvs`` and ``ir`` (1.55% on VSS) passed. The
command's own notes stand as printed in the excerpt: among them, the
SRAMs' views are typical only, so their paths are estimates; ``drc`` ran
on 119 of 594 windows; ``equiv`` compares with scan_en at 0 only.

``make signoff`` printed ``signoff: revision A signed off and its own
checks passed`` after A's verdict. That wording is wrong for a SIGNOFF
OPEN verdict: the target accepts OPEN when every failing item is on the
pending list, but only SIGNOFF PASS is signed off. A later commit changes
only that message; no stage changed.

The project's own checks
------------------------

Revision A (``make -k signoff-checks-a``, beside A's sign-off): scan flush
through all 17 chains of the final netlist PASS (14,264 scan flops); the
four-state reset simulation 615 samples, 0 with unknown outputs; the final
layout targets 0 failures (106,863 placed cells, SLVT 10.1%, utilization
54.9%), and 3 failures on the bad layout as expected; the clock report 53
targets checked, 17 open (each a row of ``flow/clock_pending.tcl``), 0
missed, and both of its bad inputs failed as expected; the ECO judge's two
bad inputs failed as expected; B's budgets on A's routed layout: sample bus
at 65% +10.3 ps setup at SS and +12.2 ps hold at FF, ``ang_ready`` +11.2 ps
setup at SS on the north edge.

Revision B: scan flush through all 17 chains of B's final netlist PASS; the
frozen check compared 15,360 flops, clock gates, clock cells and SRAMs of
A's and B's final databases with 0 failures, and its bad input (one flop
moved, one SRAM changed) failed with 2, as expected.

Answer
------

Yes. One ``make signoff`` from a fresh clone of bb79f74 with an empty build
folder built both revisions, and its only failing sign-off item in either
revision is the pending power goal; every check of the project passed; the
``record`` check compared and passed for both. It rebuilt run 18's and run
19's databases bit for bit and the committed views byte for byte, and took
3 hours 43 minutes against release 1.0's 6 hours 39 (A's stock detailed
route 31 minutes against 64; B's full route 38 against 70; A's sign-off 35
minutes against 59).

The run ended after the landing time of the session in which it started,
so this record was written in the next session from the run's log and
build folder, which were kept in ``/var/cache``. Nothing was run again for
it, except one timing report (below).

A figure read afterwards
------------------------

The views' sessions print the worst hold slack of each corner under the
models' constraints, which have no ``set_driving_cell``. At FF that reads
-2.1 ps (as in run 19). One ``report_checks -path_delay min`` on A's layout
with those constraints, after the run, named the path: ``scan_in[15]``
through two hold buffers to ``u_tap_select.data_q[106]`` (SI), with the
port's slew at 0, so the first buffer takes 15.1 ps. With sign-off's
driving cell this input meets hold at FF (sign-off's worst FF hold path,
+3.7 ps, is elsewhere). The Liberty model carries that pin's hold value for
the top to meet; no check of the project reads it.

.. image:: img/routed-19.png

The layout is run 19's (same database), drawn from run 19's build.
