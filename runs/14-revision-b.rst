Run 14: revision B on run 13's layout, and the release build's second half
=========================================================================

Question
--------

Run 13's ``make signoff`` built revision A from an empty build folder and
signed it off, and was stopped a minute into revision B's edits. The build
folder (``/var/cache/zelienople-che/rel3``) survived into this session. Does
B's scripted ECO, applied to run 13's layout of A, sign off at B's own
budgets, and does ``make signoff`` in that folder then end with both
revisions signed off and every project check passing?

What changed
------------

* Commit 5466e74: ``views/b`` holds the Liberty models of B built on run
  13's layout (what ``make views-update-b`` copies). The committed models
  were run 10's, built on run 10's layout of A, and differed in 1,269 to
  1,275 lines, most on the sample inputs, whose setup arcs now come from A's
  ECO stage timing them at B's budget (``smp_data`` setup to ``clk`` up to
  49.2 ps apart at SS, 28.0 ps at TT and 15.9 ps at FF). The LEF and the pin
  table were the same byte for byte.
* The integration guide's arcs of revision B come from these models.

No stage input changed: the flow, ECO and constraint scripts are those of
run 13 (commit b6a723a), so every stage of A was kept by its content hash.

The build
---------

B's build ran first, as ``make views-b VIEWS_B_LAYOUT=$(FLOW_STAMPS)/revb_vt.done``
in the run 13 folder at commit 851c169, at 14 threads, from 02:11 UTC. It
took 1 hour 58 minutes. ``make signoff`` was started in the same folder at
03:46, once B's detailed route had ended and its memory was free, so that A's
sign-off (about 19 GB in run 13) ran beside B's Vt stage, report, GDS and
views (the report and GDS steps peaked at 4.2 GB; the others' peaks were
not logged). The views of B were finished at 04:06, before ``make
signoff`` reached them, and ``make signoff`` found them up to date: its
output shows no command of ``make views-b``.

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
     - result
   * - B's edits (``eco/revision_b.tcl``)
     - 02:11 to 02:13
     - below: the 66 angle pins moved north, no cell changed
   * - B's detailed route of all 107,468 nets (``flow/eco_route.tcl``)
     - 02:13 to 03:36, then extraction, reports and GDS
     - 0 violations after 7 iterations (26,212, 2,876, 1,904, 53, 7, 7,
       0), 74 minutes 49 seconds, peak 39.0 GB, 518,521 um
   * - B's Vt swaps (``eco/revision_b_vt.tcl``)
     - to 03:48, then report and GDS to 03:58
     - setup at SS -6.0 ps after the route, +6.6 ps after 17 swaps to SLVT
   * - B's views
     - 03:58 to 04:06
     - LEF and pin table as committed; the three Liberty models differ
       (commit 5466e74)
   * - ``make signoff``: A's sign-off
     - 03:46 to 04:49
     - **SIGNOFF PASS che**, 28 checks passed, every figure as run 13's
   * - A's own checks
     - 04:49 to 05:01
     - all passed, as in run 13
   * - B's views (``make views-b`` inside ``make signoff``)
     - 05:01
     - up to date, nothing rebuilt
   * - B's sign-off
     - 05:01 to 06:09
     - **SIGNOFF PASS che_b**, 29 checks passed
   * - B's own checks
     - 06:09 to 06:12
     - all passed (below); ``make signoff`` exited 0 after 2 hours 26
       minutes

Revision B's ECO
----------------

``reports/14-revision-b.txt`` holds the tool's lines. On run 13's routed and
extracted layout of A, read at B's budgets as sign-off reads them, the
sample bus at 65% already met with +32.8 ps setup at SS and +14.5 ps hold,
because A's ECO stage has timed the sample inputs at B's budget since commit
67f7773. The script moved the 66 angle pins (``ang_data[63:0]``,
``ang_valid`` and ``ang_ready``) from the east edge, 2.0 to 34.0 um below
the north-east corner, to the north edge at x = 216.0 to 184.0 um, in A's
order; the angle output registers lie within 78.4 um of their pins. With the
pins north, the angle bus at 55% read +186.4 ps setup and +44.1 ps hold, and
``ang_ready`` at 45% +30.5 ps and +11.3 ps. The bus repair found nothing to
do: 0 cells resized, where run 10 resized 112 buffers on run 10's layout.
The wires of the 66 pin nets were taken up.

The route then took up every wire and routed the whole block again, as A's
ECO stage does (an incremental route stopped on DRT-1231 in run 08). The Vt
stage read -6.0 ps at SS on the extracted layout, against A's +1.3 ps, and
swapped 17 cells from RVT to SLVT on the failing paths, for +6.6 ps at SS
and hold unchanged at +7.3 ps (FF). 15 of them are ``OA211x2`` cells fed by
``place7039`` and ``place7037``, the placement buffers that fan
``ang_ready`` out to the angle output registers (``place7039`` is on
sign-off's worst path below); the other two, a ``NAND2x1`` and an
``OR2x4``, were not traced.

Changes against A, as ``revision_b_changes.txt`` and the Vt report count
them: 0 added, 0 removed, 0 moved, 17 resized (Vt swaps), 66 pins moved; no
flop, latch, clock gate, clock cell or SRAM changed.

Sign-off
--------

``make signoff`` at commit 5466e74 in the run 13 folder ran
``signoff run signoff/che.toml -j 8 --record``, A's own checks, ``make
views-b``, ``signoff run signoff/che_b.toml -j 8 --record`` and B's own
checks, one after the other, and exited 0 (``reports/14-signoff.txt``):

* **SIGNOFF PASS che: 28 passed; not applicable: lock, frozen, antenna,
  levels, faults, record**. Every figure is run 13's: setup +1.3 ps at SS,
  hold +7.3 ps at FF, 516,110 um, 83.5 mW.
* **SIGNOFF PASS che_b: 29 passed; not applicable: lock, antenna, levels,
  faults, record**, with ``rebuilt`` passing on the models of commit
  5466e74.

``lock`` reads N/A in both: the build folder lies in ``/var/cache``, where no
locked limits sit beside it (see run 13's record).

.. list-table::
   :header-rows: 1

   * - figure
     - revision B, run 10 (on run 10's A)
     - revision B, run 14 (on run 13's A)
   * - setup at SS (func_b)
     - +7.1 ps
     - +5.5 ps, ``ang_ready`` to ``u_angle_out.ang_data[16]``
   * - hold at SS / TT / FF
     - +17.6 / +11.6 / +7.3 ps
     - +16.4 / +10.7 / +7.3 ps
   * - shift_b setup at SS
     - not in run 10's record
     - +374.4 ps
   * - register clock-pin slew at TT
     - 50.9 ps
     - 51.4 ps, none of 14,264 pins over 60 ps
   * - port register skew at SS
     - 27.5 ps
     - 27.2 ps (limit 42.6 ps)
   * - signal slew at SS, capacitance
     - within the limits
     - 297.7 ps worst (``place8011/A``), 14.9 fF; none over
   * - static IR drop, power at TT
     - 1.55%, 83.4 mW
     - 1.55% (VSS), 83.5 mW
   * - wire length, standard cell area
     - 518,474 um, 15,771 um2
     - 518,521 um, 15,771 um2
   * - ``[frozen]`` against A's final database
     - 127 resized, 17 moved
     - 17 resized, 0 added, 0 removed, 0 moved; ports, logic, clock tree
       and outline unchanged; 20,802 nets rerouted
   * - changed instances (``eco_changed_cells``)
     - 144 of at most 1,500
     - 17 of at most 1,500
   * - bench latency on B's netlist
     - 61,396 cycles
     - 61,396 cycles (at least and at most 61,396, as in A)
   * - bench, gate simulation, mutants, DRC, LVS, equivalence, crossings
     - pass
     - pass

Worst paths (``reports/14-setup-ss-b.txt``, ``reports/14-hold-ff-b.txt``):
setup at SS +5.5 ps from ``ang_ready`` (45% input delay) through its
input buffer, a NOR2, an AOI21 and two placement buffers (fan-outs of 12
and 56), to ``u_angle_out.ang_data[16]``; hold at FF +7.3 ps from
``u_capture.sample_q[100]`` to ``u_capture.port_wdata[0][37]``, the same
path as in A.

The ECO's own estimate and sign-off disagreed on ``ang_ready``: the edit
session read it at +30.5 ps with the pins moved north and the changed nets
estimated from placement, and sign-off reads +5.5 ps after the swaps. The
routed, extracted layout read -6.0 ps for the whole design before the
swaps, and 15 of the 17 swaps lie on ``ang_ready``'s fan-out; the
pre-swap slack of ``ang_ready`` alone was not printed. The full detailed
route rerouted that fan-out along with the rest of the block. The Vt stage,
timed on the extraction, closed the gap in one pass, and sign-off read 1.1
ps less than the Vt stage (+5.5 against +6.6 ps). The script still does not
repeat edits and route while its figures differ from sign-off's; here one
pass and the Vt stage sufficed.

B's own checks
--------------

* scan flush through all 17 chains of B's final netlist: PASS, 176 s;
* the frozen check on A's and B's final databases: 14,264 flops, 0
  latches, 12 clock gates, 1,104 clock cells and 11 SRAMs, 15,391 frozen
  instances compared, 0 failures; on the bad copy (one flop moved by a
  site, one SRAM given another master) 2 failures, as expected.

B's SLVT share, counted in B's netlist view (``build/views/b/che.v``, cells
whose master ends in ``_SL``): 9,871 of 107,022 instances, 9.2% (A's
netlist: 9,854, 9.2%).

Layout
------

.. image:: img/routed-14b.png

Congestion after routing: ``img/congestion-14b.png`` (the stock report's
pictures of B's layout after the Vt swaps, halved). The angle pins are the
group at the top right.

What this run is, and what was not run
--------------------------------------

Runs 13 and 14 together are one ``make signoff`` in one build folder, begun
from an empty folder at commit b6a723a and restarted twice where the
committed views were stale: at commit 0d49433 for A's models (run 13) and,
here, at commit 5466e74, after B's build and views ran as ``make views-b``
and B's models were copied. No stage input changed at either restart, and
the content hashes kept every stage. A single uninterrupted ``make
signoff`` from a clean checkout with an empty build folder, about 8 hours
here, was not run: it does not fit in one session before landing.

CI ran at commit 5466e74 in a clean clone with an empty HOME, beside A's
sign-off at 4 flow threads and 3 signoff jobs (``CI_CORES=4
CI_SIGNOFF_CORES=3``, niced): it passed in 23 minutes 7 seconds, a time that
does not count, since it shared the machine. CI ran again at commit
2a6bfa7 (this record's first version) in a clean clone with an empty HOME,
alone on the machine at its own thread counts: it passed in 20 minutes 11
seconds (1,210 s), over the 20 minutes that the README sets. Each
multi-threaded flow step took 26 to 45% longer than in run 13's CI run at
commit 0d31a32 (1,006 s; global placement 574 s against 426 s, the
steps between synthesis and global placement 28 to 65 s against 20 to 45
s), while synthesis, which is single-threaded, took 181 s against 183 s; nothing else ran on the machine, and
the cause was not traced.

A third CI run, at commit a0ee089, alone, with the flow given 14 threads in
place of 8 (``CI_CORES=14`` on the command line; nothing committed), passed
in 17 minutes 19 seconds (1,039 s). Its global placement took 463 s and
wrote the same database as the 8-thread runs (the same SHA-1 prefix,
26a22eade45dd8c4184c), and the steps before it took 21 to 48 s, close to run 13's 19 to 44
s. Since 8 threads took 426 s in run 13's CI run, this points to the
machine's speed, not the thread count, as the cause of the slow run above
(an inference, not a measurement), and the default stays at 8.
