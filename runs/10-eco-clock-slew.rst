Run 10: the ECO stage in one round, with the SRAM clock pins buffered apart
==========================================================================

Question
--------

Run 09's sign-offs of both revisions failed on one item only: clock-pin slew
at TT on 3 angle registers (66.3 ps in A, 66.5 ps in B, against 60 ps).
Can the ECO stage, rerun from run 08's routed layout under make, meet that
limit as well as setup and hold, so that both revisions can be signed off?

Diagnosis
---------

On run 09's extracted layout (an OpenROAD session with its SPEF, read at TT),
the 3 registers, ``u_angle_out.land_angles[8]``, ``queue[0][1]`` and
``queue[1][1]``, shared one net with the ``rclk`` and ``wclk`` pins of the
angle buffer: round 2's BUFx8 ``eco2_clkbuf_1`` drove all five, behind round
1's BUFx8 ``eco_clkbuf_2``, which drove nothing else. An SRAM clock pin is
25 fF in its Liberty view, as much as about 40 register clock pins, so the
stage's rule, which sized a buffer by the number of loads in its group, gave
two such pins and three registers a BUFx8 (66 ps at its output). The same
rule left four correlator SRAM pins at 82 to 83 ps behind BUFx4f pairs, which
sign-off does not count (its clock-pin slew covers the 14,264 register pins)
but the specification's SRAM clock slew target does. Round 2 then met a
missed net by putting a new buffer behind round 1's, instead of making round
1's larger. The stage's judge read setup and hold, not clock slew, so it
stopped after a round that left the 3 pins over.

What changed
------------

The RTL, synthesis, placement, clock tree and routing are run 08's (their
content hashes did not change). Only the ECO stage ran again (commit
a77f711):

* Each SRAM clock pin over 30 ps at TT (the specification's target) gets a
  BUFx12f of its own beside the pin, and the register loads of a net are
  grouped as before.
* A net driven by an earlier round's clock buffer gets that buffer upsized
  by one step (BUFx4f, BUFx8, BUFx12f, BUFx16f), not another buffer behind
  it.
* The judge (``flow/eco_check.tcl``, ``scripts/eco_check.py``) also reads the
  slew at every register clock pin, and a pin over 60 ps at TT is a miss
  that starts another round. ``make eco-check-bad`` shows it failing on a
  line with 3 pins over (``tests/cases/eco_check_clock_slew_miss.txt``).
* The setup margin of the stage's timing repair is 20 ps, from 10: in run
  09, the slack after routing and extraction read 14.6 ps below the round's
  estimate in round 1 and 9.0 ps below in round 2.

Before the run, the new rule was tried on run 09's layout in a scratch
session: upsizing its ECO clock buffers took the 3 register pins to 46.0 ps
at TT, estimated.

The ECO stage
-------------

``make eco`` ran one round (``reports/10-eco.txt``), timed on the extracted
parasitics of run 08's layout with placement estimates on the nets that it
changed, then routed the whole block again, extracted it, and judged it one
corner and mode a session.

.. list-table::
   :header-rows: 1

   * - 
     - run 09, round 1
     - run 09, round 2
     - run 10, round 1
   * - clock buffers
     - 18 on 11 nets
     - 4 on 4 nets
     - 23 on 12 nets (12 of them one for each SRAM clock pin), none upsized
   * - setup repair
     - 83 endpoints (13 buffers in, 4 out, 14 Vt swaps)
     - 5 Vt swaps
     - 16 buffers in, 3 out, 18 resized (15 Vt swaps)
   * - hold buffers
     - 183
     - 53
     - 188 (619 endpoints)
   * - estimate, setup SS / hold FF
     - +10.0 / +12.0 ps
     - +15.1 / +12.0 ps
     - +21.4 / +12.0 ps
   * - extracted, setup SS / hold FF
     - -4.6 / +7.5 ps
     - +6.1 / +7.5 ps
     - +5.6 / +7.3 ps
   * - register clock-pin slew at TT, extracted
     - 
     - 66.3 ps (3 pins over 60)
     - 49.6 ps (none over)
   * - detailed routing
     - 64 minutes, 0 violations
     - 55 minutes, 0 violations
     - 58 minutes, 0 violations, 40.1 GB, no antenna repair

The first round met every corner and mode, functional and shift (shift hold
+10.9 ps at FF), so the stage stopped after it: one full route in place of
two. The extracted setup slack again came out about 16 ps below the
estimate, inside the new margin.

``make check-final`` passes with 0 failures on the final layout: 107,011
placed cells (1.02 times the planned 105,000), 8.6% SLVT, every pin, chain
and keep-out target. ``make scan-flush-final`` passes on all 17 chains of
the final netlist (168 s).

.. image:: img/routed-10.png
   :alt: revision A after run 10's ECO stage

The congestion map (``img/congestion-10.png``) has its one hot spot over the
Givens engine, north of the middle, as in run 09. The stage routed 1,330
changed nets again globally (297 of them had no global route; none was left
without one), and the full detailed route ended with 0 violations.

The clock tree
--------------

The clock report of the final layout (``reports/10-clock-final.txt``)
misses 13 of its 53 targets (run 09: 20):

.. list-table::
   :header-rows: 1

   * - figure at SS
     - target
     - run 08, routed
     - run 09
     - run 10
   * - insertion delay (latest clk sink)
     - 280 ps
     - 441.3 ps
     - 473.3 ps
     - 407.4 ps
   * - skew over all clk sinks
     - 85 ps
     - 102.8 ps
     - 134.6 ps
     - 68.8 ps, met
   * - worst unit skew
     - 50 ps
     - 84.6 ps
     - 115.8 ps
     - 59.1 ps (``u_capture``)
   * - register clock-pin slew
     - 40 ps
     - 113.7 ps
     - 98.6 ps
     - 57.3 ps
   * - SRAM clock-pin slew
     - 40 ps
     - 187.3 ps
     - 125.2 ps
     - 27.3 ps, met

Buffering each SRAM clock pin on its own took the latest sinks (the
correlator's stream SRAMs, 473 ps in run 09) back into the tree's spread,
and the global skew now meets at SS (at FF, 58.8 ps against 50). The
insertion delay and the unit skews of four units still miss.

Two trials on run 08's placement tried the remedy behind the insertion
target (``flow/trials/clock_gate_trial.sh``, ``reports/10-clock-trials.txt``;
placement estimates, one thread, beside the stage's routing). In run 08's
extracted tree, the path to a Givens register spends 106 ps from the port to
the root buffer, 58 ps in two trunk buffers, 73 ps in the RVT ICGx1 gate and
149 ps in five buffer levels below the gate, which drives 6,403 sinks; the
specification's derivation gave the part below a gate 73 ps. In trial cts14
every gate became an SLVT ICGx4 and the Givens gate was cloned into 9 copies
of 573 to 882 sinks, each at its sinks' centroid: the Givens registers came
at 294 to 391 ps at SS (run 08's tree before balancing: 414 to 444 ps). But
the tap selector's and bin transform's gated registers stayed at 385 to
410 ps and 350 to 399 ps. In cts15, which cloned every gate of 600 sinks or
more, they came at 372 to 401 ps and 366 to 415 ps, and the ungated registers
moved later (from 244 ps to 273 ps). The latest branch stays near 400 ps at SS on this
floorplan, so neither trial went into the flow.

Revision A's bus budgets for revision B
---------------------------------------

``make report-revision-b`` on the final layout, extracted, one corner a
session (``reports/10-revision-b-budgets.txt``):

.. list-table::
   :header-rows: 1

   * - bus at B's budget
     - setup at SS
     - hold at FF
   * - sample bus at 65% input
     - -7.2 ps (88 of 145 ports; run 09: -5.8 ps)
     - +14.5 ps
   * - angle bus at 55% output, pins moved north
     - +189.4 ps
     - +44.2 ps
   * - ``ang_ready`` at 45%, pin moved north
     - +31.0 ps
     - +11.2 ps

The angle bus and ``ang_ready`` meet with more than 10 ps to spare. The
sample bus does not, on A's layout; B's edits mend it by resizing the input
buffers of those paths (below). The cause of the shortfall was not traced
further in this run.

Revision B
----------

``make views-b`` built revision B on this layout by make (``eco-b``: edits,
a full detailed route, extraction, then the Vt stage;
``reports/10-revision-b.txt``). The script read A's layout at B's budgets,
moved the 66 angle bus pins to the north edge in A's order (x = 183.978 to
215.994 um), and resized 112 buffers on the sample inputs (run 09: 117). It
added, moved or removed nothing else.

.. list-table::
   :header-rows: 1

   * - bus at B's budget
     - A's layout, setup SS / hold
     - after the edits, estimated
   * - sample bus at 65% input
     - -5.5 ps (63 of 145 ports) / +14.4 ps
     - +10.0 / +14.4 ps
   * - angle bus at 55% output, pins north
     - +187.7 / +44.2 ps
     - +187.7 / +44.2 ps
   * - ``ang_ready`` at 45%, pin north
     - +32.7 / +11.2 ps
     - +32.7 / +11.2 ps

The whole design read -5.3 ps at SS before the edits and +5.6 ps after them
(estimated), -4.8 ps after routing and extraction, and +6.9 ps after the Vt
stage, with hold at FF at +7.3 ps throughout.

The script's session reads the sample bus at 65% 1.7 ps better than
``make report-revision-b``'s one-corner sessions (-5.5 against -7.2 ps); the
difference was not traced. The whole block was routed again in detail (70
minutes, 0 violations, 38.5 GB). On the extracted layout the Vt stage read
-4.8 ps at SS, on the same ``ang_ready`` paths as in run 09, and swapped 14
OA211x2 cells and one NAND2x1 to SLVT (+6.9 ps, hold at FF unchanged at
+7.3 ps); a swap keeps every wire. The stage prints the whole design's
slack, not each bus's.

.. image:: img/routed-10b.png
   :alt: revision B, angle pins on the north edge

Sign-off of revision A
----------------------

``make signoff`` at commit 2180af3 (``signoff/pending`` empty) ran
``signoff run signoff/che.toml -j 6 --record`` on run 10's layout: **SIGNOFF
PASS**, 29 checks passed, none open (``reports/10-signoff-a.txt``; worst
paths in ``reports/10-setup-ss.txt`` and ``reports/10-hold-ff.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
   * - setup at SS
     - +6.1 ps
     - +5.6 ps (``u_givens.u_seq`` lane request to ``issue_y1[1]``)
   * - hold at SS / TT / FF
     - +19.2 / +15.4 / +7.5 ps
     - +16.9 / +11.0 / +7.3 ps (FF: ``u_capture.sample_q[100]`` to
       ``port_wdata[0][37]``, a scan path)
   * - clock-pin slew at TT
     - 66.3 ps, 3 of 14,264 pins over 60 ps
     - 49.6 ps, none over
   * - port register skew at SS
     - 27.6 ps
     - 27.3 ps (limit 42.6 ps)
   * - slew, capacitance, port buffers
     - met
     - met (worst slew 266 ps against 320 ps)
   * - static IR drop, power at TT
     - 1.55%, 83.4 mW
     - 1.55%, 83.4 mW
   * - DRC, LVS, equivalence, crossings, bench, gate simulation, mutants
     - pass
     - pass
   * - placed cells, cell area
     - 107,387
     - 107,011, 15,767 um2 of standard cells

The stage's judge read the same setup, hold and clock-pin slew as sign-off
(+5.6 ps, +7.3 ps, 49.6 ps).

Sign-off of revision B
----------------------

``make signoff`` started ``signoff run signoff/che_b.toml -j 6 --record``
beside A's run. About ten minutes in, with both runs compiling their
simulation models, the machine's 47 GB ran out and the kernel's
out-of-memory killer stopped B's run (its log ends after ``crossings``), so
``make signoff`` failed on B alone. The same command then ran alone on the
same layout at 4 jobs (``reports/10-signoff-b.txt``): **SIGNOFF PASS**, 30
checks passed, none open. ``make signoff`` now runs the two sign-offs one
after the other.

.. list-table::
   :header-rows: 1

   * - figure at B's budgets
     - run 09
     - run 10
   * - setup at SS
     - +5.5 ps
     - +7.1 ps (``ang_ready`` to ``u_angle_out.ang_data[31]``)
   * - hold at SS / TT / FF
     - +19.5 / +15.6 / +7.5 ps
     - +17.6 / +11.6 / +7.3 ps
   * - clock-pin slew at TT
     - 66.5 ps, 3 pins over 60 ps
     - 50.9 ps, none over
   * - port register skew at SS
     - 27.7 ps
     - 27.5 ps
   * - changed instances against A (``frozen`` figures)
     - 147 (132 resized, 15 moved)
     - 144 (127 resized, 17 moved, none added or removed)
   * - angle bus latency (bench on B's netlist)
     - 61,396 cycles
     - 61,396 cycles
   * - static IR drop, power at TT
     - 1.55%, 83.4 mW
     - 1.55%, 83.4 mW

As in run 09, sign-off counts moved cells (17) where the script's own count
finds none besides its 112 resized buffers and 15 Vt swaps; the difference
was not traced. ``make check-frozen-b`` (15,391 flops, clock gates, clock
cells and SRAMs compared, 0 changed) and the scan flush on all 17 chains of
B's netlist passed inside ``make signoff``.

What was not run
----------------

No ``make signoff`` ran from an empty build folder: the stages take about
6.5 hours on this machine. The clock report was not run on B's layout, whose
tree is A's. The cause of the sample bus's shortfall on A's layout at B's
budget was not traced. CI was not run again this session; its last run, at
the previous landing, took 1,099 s.
