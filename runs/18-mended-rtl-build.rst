Run 18: both revisions from the RTL with the standard's Golay order
=====================================================================

Question
--------

Commit e24ec1b sends every stream's Golay pair in the order of IEEE
802.11ad, Ga128(n) = a_7(128 - n), which changes the constant table of the
reference generator and the vectors. Commit d2b43c9 gives ``TAPS`` one
default, the top module's parameter, and commit 4382f67 runs sign-off
without ``--record`` and copies the locked limits (with the power goal of
75 mW) and the locked pending list. Does the unchanged flow still close
both revisions on the mended RTL, and can their figures be recorded from
that layout?

The run
-------

``git clone`` of commit 4382f67 into ``/var/cache/zelienople-che/run18``
with no build folder, then ``make signoff`` at 09:54 UTC on 2026-12-28, at
the flow's 14 threads. CI ran beside it from 09:56 to 10:10 (passed, 862 s,
niced). The plan was to stop the target once A's views were built, record
A's figures, then build B and record B's. Lines from the logs are in
``reports/18-build.txt``.

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
     - result
   * - synthesis to clock tree
     - 09:54 to about 10:17
     - 30,971.6 um2 of cells and macros after synthesis
   * - global route hook and global route
     - about 10:17 to 10:30
     - setup -181.7 ps to 0.0 ps at SS, hold -108.9 ps to +10.0 ps at FF
       (placement estimates), 1 buffer, 3,752 hold buffers (release 1.0:
       -401.5 to +0.8 ps, 1,378 hold buffers), 690,086 um, no overflow
   * - A's detailed route
     - about 10:30 to 11:14
     - 0 violations, 37 minutes 47 seconds, peak 39.3 GB
   * - ECO stage, round 1
     - about 11:14 to 12:04 (edits to 11:20, full detailed route to 12:00)
     - -19.9 ps setup at SS on the routed layout before the edits, +0.2 ps
       estimated after them; the judge read -24.8 ps (28 endpoints) on the
       extracted layout
   * - ECO stage, round 2
     - 12:04 to 12:53 (edits to 12:12, full detailed route to 12:47)
     - +17.8 ps estimated; the judge read func setup -20.3 ps at SS (31
       endpoints), hold +17.7 / +12.5 / +3.7 ps at SS / TT / FF, register
       clock-pin slew 42.5 / 37.1 / 35.8 ps; ``flow: ECO stopped after 2
       rounds with timing missed``
   * - GDS and A's views
     - 12:53 to 12:58
     - the LEF and pin table equal the committed ``views/a``; the three
       Liberty models differ
   * - ``make signoff`` stopped
     - 12:58
     - by the run's driver, at ``signoff: revision B's edits and detailed
       route``
   * - ``make record-a`` with A's own checks beside it
     - 12:58 to 13:06
     - ``record-a`` stopped at once (below); A's own checks ran in full
   * - B's edits and full detailed route
     - 13:06 to 13:43
     - 66 angle pins moved north; 0 violations after routing
   * - B's GDS, Vt swaps and views
     - 13:43 to 13:58
     - -42.8 ps setup at SS after routing; three passes swapped 44, 32
       and 1 cells to SLVT, then +6.0 ps setup at SS and +3.7 ps hold at FF
   * - ``make record-b``, B's checks
     - 13:58 to 14:00
     - ``record-b`` stopped at once; B's scan flush passed on all 17
       chains, and B's frozen check compared 15,361 instances with 0
       failures (its bad input gave 2)
   * - A's sign-off without ``--record``
     - 14:27 to 14:58
     - started by hand in the clone (``signoff run signoff/che.toml -j
       8``), with ``views/a`` copied from this build as ``make
       views-update-a`` does: **SIGNOFF FAIL che**, 26 passed, failed
       ``slack`` and ``record``, ``goals`` open (below)
   * - B's sign-off without ``--record``
     - from 14:59
     - started by hand in the same way, with ``views/b`` copied from this
       build

Revision A misses setup
-----------------------

The judge counts 31 failing endpoints. The five failing paths that
sign-off's own setup report at SS lists (``timing/func/SS/setup.rpt``) all
start at the ``ang_ready`` port and end at enables of the angle output
registers (``u_angle_out.ang_data`` bits 8, 32, 33, 37 and 45), through the
same buffer. The other 26 endpoints were not read. The worst path:

.. code-block:: text

   Startpoint: ang_ready (input port clocked by clk)
   Endpoint: u_angle_out.ang_data[33]$_SDFFE_PP0P_
        1    4.8556    0.0324    0.0156    0.7985 v ang_ready (in)
        1    0.9226    0.0125    0.0374    0.8359 v hold12114/Y (BUFx2_ASAP7_75t_R)
        2    2.5276    0.0154    0.0225    0.8584 v input114/Y (BUFx2_ASAP7_75t_SL)
        5    4.2579    0.0550    0.0259    0.8843 ^ _135262_/Y (NOR2x1_ASAP7_75t_SL)
        1    2.4138    0.0639    0.0205    0.9048 v _135265_/Y (AOI21x1_ASAP7_75t_SL)
      115   74.9523    0.0322    0.0423    0.9472 v place6640/Y (BUFx24_ASAP7_75t_SL)
        1    2.2386    0.0327    0.1669    1.1141 v _135464_/Y (OA211x2_ASAP7_75t_R)
                                          -0.0203   slack (VIOLATED)

One BUFx24 drives the enable of 115 loads, and the wire from it to the far
loads takes most of the 166.9 ps charged to the first OA211x2. Both ECO
rounds estimate these nets with placement parasitics and then reroute the
whole design, and the extracted slack came out 25 and 38 ps below the
estimate. The stage's repair therefore does not converge on this net, and
its judge stops after its second round. On release 1.0's layout the same
port's fan-out was B's worst path (15 of B's 17 Vt swaps), and A met by
1.3 ps. Why the path lost about 20 ps on this layout was not traced. A
likely fix is to split that enable net into groups near their registers
before the ECO stage's route, which has not been tried.

The clock report also fails: three unit skews miss with no open row in
``flow/clock_pending.tcl`` (``u_bin_transform`` 62.99 ps at SS, and
``u_frame_ctl`` 51.12 ps at FF and 73.19 ps at SS, against 50 / 30 ps).
The global skew at SS is 84.18 ps against 85 ps.

A's sign-off
------------

Sign-off read the same setup slack as the judge, ``fail setup/func/SS:
-0.020329 ns (at least 0), ang_ready to
u_angle_out.ang_data[33]$_SDFFE_PP0P_/D; 31 of 29119 endpoints miss, by
0.2712 ns in all``. The ``record`` check, which compares now that sign-off
runs without ``--record``, failed on that figure alone: ``fail
setup_slack_ns: -0.020329, recorded as 0.001323 (within 0.017)``, and its
other 15 figures lie within 2% of release 1.0's. The power goal is open on
the locked pending row at 83.639 mW. Every other check passed, among them
``equiv`` (the routed netlist against the mended RTL), ``bench``,
``gatesim``, ``drc``, ``lvs``, ``ir`` and ``rebuilt`` (against the views
copied from this build, which are not committed). Hold is +3.7 ps at FF.
Its lines are in ``reports/18-signoff-a.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 15)
     - run 18
   * - setup slack at SS
     - +1.3 ps
     - -20.3 ps
   * - hold slack at FF
     - +7.3 ps
     - +3.7 ps
   * - power
     - 83.484 mW
     - 83.639 mW
   * - cell area
     - 15,771 um2
     - 15,796 um2
   * - wire length
     - 516,110 um
     - about 512,410 um
   * - synthesized cells
     - 106,611
     - about 106,420

Nothing was recorded
--------------------

The clone was at commit 4382f67, which has ``make record`` but not the
``record-a`` and ``record-b`` targets of commit 7bda9dd, and the driver did
not update it. Both steps stopped with ``make: *** No rule to make target
'record-a'`` and wrote nothing. Since revision A misses setup, its figures
would not be recorded in any case: ``runs/signoff.csv`` still holds release
1.0's figures.

A's own checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush, all 17 chains of A's final netlist
     - PASS (107 s)
   * - four-state reset simulation
     - PASS
   * - floorplan and cell targets on the final layout, and its bad input
     - 0 failures, and 3 on the bad layout as expected
   * - clock report with its open rows
     - FAIL, three misses without a row (above)
   * - clock report's two bad inputs
     - both failed as expected
   * - ECO judge's two bad inputs
     - both failed as expected
   * - B's budgets on A's routed layout
     - sample bus +27.7 ps setup at SS and +12.4 ps hold at FF;
       ``ang_ready`` -18.2 ps at SS on the north edge (the same path)

Not run or not finished
-----------------------

* B's sign-off was still running at the time of writing. B's views were
  built but are not committed.
* The release of this RTL, one ``make signoff`` from a clean checkout that
  compares with recorded figures, waits for revision A to meet setup.
