Run 09: the ECO stage routed in full, and revision B
====================================================

Question
--------

Run 08's ECO stage stopped twice in its incremental detailed routing on a pin
of a cell that it had not touched (DRT-1231, ``_144807_/B``), so revision A
was signed off on its routed layout before the stage: setup -56.6 ps at SS in
the Givens sequencer, hold -13.3 ps at FF on a Givens SRAM's write data, 41
clock pins over 60 ps of slew at TT, one clock gate's ``SE`` at 393 ps, and
16 scan ports without a buffer. Can the stage run to the end under make, close
those misses on the extracted layout, and leave revision B its budgets?

What changed
------------

The RTL, synthesis, placement, clock tree and routing are run 08's (their
content hashes did not change). Only the ECO stage ran again, with three
changes (commits 838683e and 80c1361):

* ``flow/eco_route.tcl`` takes up every signal wire and routes the whole
  block again in detail on its global routes, with the arguments and antenna
  repair of the flow's own routing step. Run 08's incremental route took as
  long as a full one (22 minutes for its 0th iteration alone) and stopped on
  DRT-1231 both times. A full route is the one that the flow's routing step
  had already passed on this placement.
* ``eco_read_timing`` reads the SPEF before the SDC, so the port budgets
  count from the extracted mean clock arrival, as at sign-off.
* The stage buffers each signal pin over 315 ps of slew at SS from the middle
  of its wire (``eco_slew_repair``). ``repair_design`` was tried first and
  added nothing: the one such pin is a clock gate's ``SE`` on the
  ``scan_en`` tree, 236 um from its driver, and case analysis holds that net
  constant in ``func``. The margins are 10 ps for setup and 12 ps for hold,
  because a full route moves slack further than an incremental one.

The ECO stage
-------------

``make eco`` ran both of its rounds with no step by hand
(``reports/09-eco.txt``). Each round times its edits on the extracted
parasitics, with placement estimates on the nets that it changes, routes the
block, extracts it and times it again, one corner and mode a session.

.. list-table::
   :header-rows: 1

   * - round
     - edits
     - estimate, setup SS / hold FF
     - extracted, setup SS / hold FF
     - routing
   * - 1
     - 17 port buffers, 18 clock buffers on 11 clock nets, 3 slew buffers;
       setup repair on 83 endpoints (13 buffers in, 4 out, 14 Vt swaps);
       183 hold buffers on 747 endpoints
     - +10.0 / +12.0 ps
     - -4.6 ps (1 endpoint) / +7.5 ps
     - 64 minutes, 0 violations, 40.4 GB
   * - 2
     - 4 clock buffers on 4 clock nets; 5 Vt swaps for setup; 53 hold
       buffers on 148 endpoints
     - +15.1 / +12.0 ps
     - +6.1 / +7.5 ps
     - 55 minutes, 0 violations, 39.7 GB

The full route moved the worst setup slack by 14.6 ps and the worst hold
slack by 4.5 ps from the estimates of round 1, more than the 7 ps that a
smaller block had shown. Round 2 met every corner and mode of both
functional and shift timing (shift hold +9.2 ps at FF), and the stage
stopped there. The router never stopped on a pin.

The final layout has 107,387 cells (8.6% SLVT), and ``make check-final``
passes with 0 failures. The scan flush passes on all 17 chains of the final
netlist (187 s) and the four-state reset simulation passes.

.. image:: img/routed-09.png
   :alt: revision A after the ECO stage

The clock tree
--------------

The clock report of the final layout (``reports/09-clock-final.txt``) still
misses 20 of its 53 targets:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - target
     - run 08, routed
     - run 09, after the ECO stage
   * - insertion delay (latest clk sink)
     - 280 ps
     - 441.3 ps
     - 473.3 ps
   * - skew over all clk sinks
     - 85 ps
     - 102.8 ps
     - 134.6 ps
   * - worst unit skew
     - 50 ps
     - 84.6 ps (``u_correlator``)
     - 115.8 ps (``u_correlator``)
   * - register clock-pin slew
     - 40 ps
     - 113.7 ps
     - 98.6 ps
   * - SRAM clock-pin slew
     - 40 ps
     - 187.3 ps
     - 125.2 ps

The stage's clock buffers took the worst slews down, but each one also delays
the sinks behind it. The latest sinks are now in ``u_correlator`` (473.3 ps)
and ``u_angle_out`` (449.4 ps), the two units where the stage put most of its
clock buffers (the stream SRAMs' leaves and an angle register leaf). The
report does not name the latest pin, so this is read from the buffers' nets,
not traced. Port register skew still meets at every corner (sample
registers 27.6 ps early at SS, against 42.6 ps).

Revision B
----------

``make eco-b`` ran revision B's script on this layout
(``reports/09-revision-b.txt``). It read A's layout at B's budgets, moved
the 66 angle bus pins to the north edge in A's order (x = 183.978 to
215.994 um), and resized 117 buffers on the sample inputs. It added, moved or
removed nothing else, and no flop, clock cell or SRAM changed.

.. list-table::
   :header-rows: 1

   * - bus at B's budget
     - A's layout, setup SS / hold
     - after the edits, estimated, setup SS / hold
   * - sample bus at 65% input
     - -5.8 ps (67 of 145 ports) / +14.5 ps
     - +10.0 ps / +14.5 ps
   * - angle bus at 55% output, pins north
     - +186.6 ps / +44.3 ps
     - +186.6 ps / +44.3 ps
   * - ``ang_ready`` at 45%, pin north
     - +30.8 ps / +12.7 ps
     - +30.8 ps / +12.7 ps

The estimates are the placement figures moved by each port's own error,
measured in the same session on the nets that the edits changed (1.4 to
13.9 ps of setup). The whole block was routed again in detail (61 minutes,
0 violations, 39.3 GB), extracted, and written to GDS. ``make
check-frozen-b`` compared the 15,390 flops, clock gates, clock cells and
SRAMs of the two layouts and found no change (its bad case, one flop moved by
a site and one SRAM given another master, fails as expected). B's script
runs one pass: unlike A's stage, it does not time its result again on the
extracted layout and repeat.

.. image:: img/routed-09b.png
   :alt: revision B, angle pins on the north edge

B's first sign-off read the one bus that the edits had not changed 37 ps
worse than estimated: ``ang_ready`` to the angle registers, -6.2 ps at SS
on 5 endpoints (``ang_ready`` to ``u_angle_out.ang_data[14]``), where the
script had read +30.8 ps. The path runs from the moved pin through the
input buffer and two fan-out buffers (56 loads) to an OA211x2 of 75 ps in
front of each register. A new stage (``eco/revision_b_vt.tcl``, commit
965665b) reads B's routed layout with its SPEF, swaps the slowest cells of
each failing path to their SLVT twins while hold at FF stays at 5 ps or
more, and then extracts and streams the GDS again. A cell and its SLVT twin
share footprint and pins, so no wire moves. It swapped 15 OA211x2 cells and
read setup +6.7 ps at SS, hold +7.5 ps at FF.

How this run was built
----------------------

The ECO stage ran under make, and so did revision B's edits and routing,
A's GDS and views, B's first views, ``check-final``, ``clock-report`` and
the frozen checks. The scan flush and the four-state reset simulation ran
by their scripts (``scripts/scan_flush.sh``, ``scripts/reset_xcheck.sh``),
as their make targets call them. After them, commit
2f0ce9f changed the ECO stage's judge (``flow/eco_check.tcl`` now reads the
SPEF before the SDC, as the stage's own session does). The next make call,
for B's Vt stage, found the stage's inputs changed and started the ECO stage
again, which empties its results folder, while A's sign-off was still
reading from it. That make was stopped at once. A's database, DEF and
netlist were copied back from sign-off's own export of the same layout
(``build/signoff/che/layout``), and its GDS and SPEF from the identical
copies in ``build/views/a``. B's Vt stage then ran by the commands of its
make recipe (``revb_vt.done``), and B's views by ``make views-b
views-update-b`` with the database marked old (``-o``), so that make did not
rebuild A. A clean build runs all of it under make. Run 09's two ECO rounds
were judged with the old order in the judge; the stage's own timing of its
edits already read the SPEF first.

Sign-off of revision A
----------------------

``signoff run signoff/che.toml -j 6 --record`` on the ECO stage's layout,
beside B's runs (``reports/09-signoff-a.txt``; worst paths in
``reports/09-setup-ss.txt`` and ``reports/09-hold-ff.txt``) ended SIGNOFF
FAIL with 26 checks passed. Its only failures were run 08's rows in
``signoff/pending`` under which nothing fails any more (setup, hold, slew and
port buffers), and the clock-pin slew at TT stayed open. Sign-off read the
same worst slacks as the stage's judge:

.. list-table::
   :header-rows: 1

   * - figure
     - run 08, before the ECO stage
     - run 09, after it
   * - setup at SS
     - -56.6 ps (63 endpoints, Givens sequencer)
     - +6.1 ps (``u_givens.u_seq`` lane request to ``issue_y0[13]``)
   * - hold at SS / TT / FF
     - met / met / -13.3 ps (37 endpoints)
     - +19.2 / +15.4 / +7.5 ps (FF: ``u_capture.sample_q[100]``)
   * - slew and capacitance
     - one pin at 393 ps
     - met
   * - port buffers
     - 16 scan ports without one
     - met
   * - clock-pin slew at TT
     - 74.5 ps, 41 pins over 60 ps
     - 66.3 ps, 3 pins over (``u_angle_out.land_angles[8]``)
   * - port register skew
     - 27.0 ps
     - 27.6 ps
   * - static IR drop, power
     - pass
     - 1.55%, 83.4 mW

The three angle register pins sit behind two of the stage's clock buffers in
series (round 1's ``eco_clkbuf_2`` and round 2's ``eco2_clkbuf_1``, a BUFx8
for 5 loads), each placed and sized on placement estimates before the full
route. ``signoff/pending`` now holds only those pins, for A and for B.
With that list, ``signoff run signoff/che.toml --only slack,electrical,clocks
--out build/signoff/che_open -j 6`` on the same layout ended SIGNOFF PARTIAL:
slack and electrical pass, and clocks is open on the 3 pins alone.

Sign-off of revision B
----------------------

``signoff run signoff/che_b.toml -j 8 --record`` on B's layout after the Vt
stage (``reports/09-signoff-b.txt``) ended SIGNOFF OPEN with 29 checks
passed, ``frozen`` among them. Only the clock-pin slew at TT is open, on the
same 3 angle register pins as A (66.5 ps), whose tree B may not change.

.. list-table::
   :header-rows: 1

   * - figure at B's budgets
     - B, first pass (stopped)
     - B, after the Vt stage
   * - setup at SS
     - -6.2 ps (``ang_ready``, 5 endpoints)
     - +5.5 ps
   * - hold at SS / TT / FF
     - met
     - +19.5 / +15.6 / +7.5 ps
   * - changed instances against A (``frozen`` figures)
     - 
     - 147 (132 resized, 15 moved, none added or removed)
   * - angle bus latency (bench on B's netlist)
     - 
     - 61,396 cycles, as in A

The first pass was stopped once its slack and clocks had failed, so its
other checks did not finish; the ones that had finished passed
(``frozen``, electrical, LVS and 16 more). Sign-off counts 15 moved cells,
where the script's own count found none besides the 117 resized buffers;
the difference was not traced. The scan flush also passes on all 17 chains
of B's netlist (204 s), and ``make check-frozen-b`` passes on B's layout
after the Vt stage.

What was not run
----------------

No ``make signoff`` ran from a clean checkout. The clock report was not run
on B's layout, whose tree is A's. The clock-pin slew at TT was not mended,
because that needs another ECO round on A and B after it, about two and a
half hours of routing.
