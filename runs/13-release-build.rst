Run 13: the release build from an empty build folder, revision A signed off
===========================================================================

Question
--------

The machine was replaced again between sessions, and run 12's build folder
went with it. Can one ``make signoff`` from a fresh clone with no build
folder reproduce run 10's closure of revision A, with the ECO stage that
times the sample inputs at B's budget (commit 67f7773), and end A's part in
SIGNOFF PASS with A's own checks passing, inside one session?

What changed
------------

* Commit b6a723a: ``make signoff`` runs A's own checks (scan flush on A's
  final netlist, four-state reset simulation, floorplan and cell targets
  with their bad input, the clock report with its two bad inputs, the ECO
  judge's bad inputs, the scan leaf report and B's bus budgets on A's
  routed layout) right after A's sign-off, and only then builds revision B.
  B's own checks (scan flush on B's netlist, the frozen check and its bad
  input) follow B's sign-off. Before, all the checks waited for B, about
  four hours after A's verdict.
* Commit 0d49433: ``views/a`` holds the Liberty models of this build (see
  below).

The build
---------

``make signoff`` started at 20:01 UTC on a fresh clone of commit b6a723a,
with no build folder, at 14 threads (``flow/config.mk``). A first start at
20:00 on commit 56ede51 was stopped in synthesis after a minute to take
commit b6a723a, and its folder was deleted.

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
     - result
   * - synthesis to clock tree
     - 20:01 to 20:26
     - as runs 08, 11 and 12; 145 sample registers placed in the west
       channel, at most 0.14 um from their pins
   * - global route hook and global route
     - 20:26 to 20:48
     - as runs 08, 11 and 12: setup -401.5 ps to +0.8 ps at SS, hold
       -96.2 ps to +10.0 ps at FF (placement estimates), 5 buffers, 1,378
       hold buffers, 693,762 um, no overflow
   * - detailed route
     - 20:48 to 21:58, then finishing and reports to 22:07
     - 0 violations, 69 minutes 42 seconds, peak 40.4 GB
   * - ECO stage, edits (round 1)
     - 22:07 to 22:14
     - the same lines as runs 11 and 12 (``reports/13-eco.txt``): sample
       inputs at B's 65% + 10 ps, -15.0 ps on 105 ports before and +22.6
       ps after; 17 port buffers, 23 clock buffers, 3 slew buffers;
       +21.4 ps setup at SS, +12.0 ps hold at FF, estimated; 2,085 nets to
       route again, 639 existing cells moved or resized
   * - ECO stage, detailed route of all 105,449 nets
     - 22:14 to 23:25, then extraction and reports to 23:35
     - 0 violations after 7 iterations (25,444, 2,841, 1,883, 49, 3, 3,
       0), no antenna repair; peak about 38 GB
   * - ECO stage, extraction and judge
     - 23:35 to 23:37
     - round 1 meets: func setup / hold +1.3 / +16.5 ps at SS, +152.7 /
       +10.7 ps at TT, +218.7 / +7.3 ps at FF; shift hold +36.3 / +20.4 /
       +10.9 ps; register clock-pin slew 56.4 / 50.2 / 48.4 ps
   * - A's views
     - 23:37 to 23:44
     - LEF and pin table as committed; the three Liberty models differ
   * - A's sign-off (first)
     - 23:44 to 00:06, stopped
     - ``rebuilt`` FAIL, the other checks so far passing (below)
   * - A's sign-off (second), ``make signoff`` at commit 0d49433
     - 00:08 to 01:16
     - **SIGNOFF PASS**, 28 checks passed
   * - A's own checks
     - 01:16 to 01:28
     - all passed (below)

The setup slack at SS fell from the ECO session's +21.4 ps on placement
estimates to +1.3 ps on the extracted layout: the stage's edits are timed
with placement parasitics on the nets they change, and the full detailed
route then reroutes every net. The judge stops when the extracted layout
meets, so the stage ran one round. Sign-off read the same +1.3 ps.

The committed views were stale
------------------------------

A's first sign-off failed ``rebuilt``: the committed Liberty models of
``views/a`` were run 10's, and 531 to 543 entries of each corner differed
from the models that this build wrote, by about 1 ps (``ctl_clk`` clock to
output 55.23 against 54.62 ps at SS) where only the clock tree's ECO
buffers differ, and most on the sample inputs, whose setup now counts from
B's budget (``smp_data`` setup to ``clk``, largest, -168.2 ps at SS against
run 10's -134.9 ps). The LEF and the pin table matched. The run was stopped
at 00:06; commit 0d49433 copies the three built models into ``views/a``
(what ``make views-update-a`` does), and ``make signoff`` started again at
00:08 in the same folder, where the content hashes kept every stage and
only the sign-off and the checks ran. The integration guide's figures for
revision A now come from these models. The committed views of B are still
run 10's, made on run 10's layout of A, and will fail B's ``rebuilt`` in
the same way until B is built on this layout and they are copied.

Sign-off of revision A
----------------------

``signoff run signoff/che.toml -j 8 --record``, run by ``make signoff`` at
commit 0d49433 (``reports/13-signoff-a.txt``): **SIGNOFF PASS che: 28
passed; not applicable: lock, frozen, antenna, levels, faults, record**, in
3,700 s.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (pieced together in its folder)
     - run 13 (from an empty folder)
   * - setup at SS (func)
     - +5.6 ps
     - +1.3 ps
   * - hold at SS / TT / FF
     - +16.9 / +11.0 / +7.3 ps
     - +16.5 / +10.7 / +7.3 ps
   * - register clock-pin slew at TT
     - 49.6 ps, none of 14,264 over 60 ps
     - 50.2 ps, none of 14,264 over 60 ps
   * - port register skew at SS
     - 27.3 ps
     - 27.5 ps (limit 42.6 ps)
   * - signal slew at SS
     - within 320 ps
     - 281.3 ps worst, none over
   * - static IR drop, power at TT
     - 1.55%, 83.4 mW
     - 1.55% (VSS), 83.5 mW
   * - wire length, standard cell area
     - 516,103 um, 15,767 um2
     - 516,110 um, 15,771 um2
   * - bench, gate simulation, mutants, DRC, LVS, equivalence, crossings
     - pass
     - pass

``lock`` reads N/A in this run: the clone lies in ``/var/cache``, where no
locked limits sit beside it. ``signoff/che.limits.toml`` is the locked
file, copied unchanged; the check compared it in run 10, from the
project's usual checkout.

Worst paths (``reports/13-setup-ss.txt``, ``reports/13-hold-ff.txt``):
setup at SS +1.3 ps from ``u_givens.u_seq.g_lane[0].u_lane.request`` to
``u_givens.u_seq.issue_y1[1]``, a path inside the Givens sequencer, whose
launch clock arrives 405 ps and capture clock 338 ps after the edge (a
different leaf of the same gated branch, 36 ps of reconvergence credit);
hold at FF +7.3 ps from ``u_capture.sample_q[100]`` to
``u_capture.port_wdata[0][37]``.

A's own checks
--------------

``make signoff`` ran them at once after the sign-off and printed
``signoff: revision A signed off and its own checks passed``:

* scan flush through all 17 chains of the final netlist: PASS, 194 s;
* four-state reset simulation: 615 samples, none with an unknown output;
* floorplan, pin and cell targets on the final layout: 0 failures (107,011
  placed cells against the planned 105,000, SLVT share 9.2%), and 3
  failures on the bad layout, as expected;
* clock report (``reports/13-clock-final.txt``): 53 targets checked, 13
  open, 0 missed; each open row is a row of ``flow/clock_pending.tcl``
  (insertion delay 407.5 / 265.5 ps at SS / FF against 280 / 185 ps, global
  skew 68.8 ps at SS meets 85 ps and 58.5 ps at FF misses 50 ps, seven unit
  skews, register clock-pin slew 56.4 / 50.2 / 48.4 ps against 40 / 30 /
  23 ps); both bad inputs failed as expected;
* the ECO judge on its two bad inputs: failed as expected;
* scan chains against clock leaves: 5,647 leaf changes where an order by
  leaf leaves 1,013, as in run 10;
* revision B's budgets on A's routed, extracted layout
  (``reports/13-revision-b-budgets.txt``): the sample bus at B's 65% reads
  **+33.2 ps** setup at SS (``smp_data[76]``) and +13.7 ps hold at FF
  (``smp_data[0]``), where run 10's layout read -7.2 ps; with the angle pins
  moved to the north edge in the report's session, the angle bus at 55%
  reads +185.9 ps setup and +44.9 ps hold, and ``ang_ready`` at 45% +30.9
  ps and +10.5 ps. Every figure has the 10 ps to spare that A's closure
  asks for.

Layout
------

.. image:: img/routed-13.png

Congestion after routing: ``img/congestion-13.png``; clock tree:
``img/clocks-13.png`` (the stock report's pictures of the ECO stage's
layout, halved).

What was not run
----------------

Revision B was not built on this layout: ``make signoff`` went on to B's
edits at 01:28 and was stopped a minute later, because B's routing, views,
sign-off and checks, about 3.5 hours, could not end before the session had
to land, and CI was to run on the landing commit on an idle machine. The
build folder keeps every finished stage for ``make signoff`` in a later
session, if the machine keeps ``/var/cache``. CI ran once this session, at
commit 764f39c, in a clean clone with an empty HOME, beside the build at 4
flow threads and 3 signoff jobs (``CI_CORES=4 CI_SIGNOFF_CORES=3``, niced):
it passed in 21 minutes 57 seconds, a time that does not count, since the
run shared the machine and was given fewer threads. CI ran again at commit
0d31a32 (this record's first version) in a clean clone with an empty HOME,
alone on the machine at its own thread counts: it passed in 16 minutes 46
seconds (1,006 s).
