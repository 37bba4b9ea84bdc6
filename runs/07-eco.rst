Run 07: a clean checkout through make signoff, and the ECO stage
================================================================

Question
--------

Does ``make signoff`` rebuild the layout from a clean checkout, and can a
scripted ECO on run 06's routed database mend the sign-off misses of run 06
(setup on the sample bus and in the Givens sequencer, hold on 19 endpoints,
clock-pin slew at 60 pins, the reset synchronizer's port skew, 17 scan ports
without a buffer) without a new placement or tree?

What ran
--------

1. A clone of commit 274802f in a new folder, with an empty build folder and
   an empty HOME: ``make signoff SIGNOFF_JOBS=14`` (173 minutes, other work
   ran beside it). Every stage from synthesis to GDS was built afresh, and
   its databases from the floorplan to global routing were byte for byte
   those of run 06 (``md5sum``; the synthesized netlist differs only in its
   text). The command ended ``SIGNOFF OPEN`` with 24 checks passed and the
   same figures as run 06 (setup -65.0 ps at SS); ``lock`` was not
   applicable, as that clone had no locked limits beside it. The project's
   own checks ran after it: the scan flush passed on all 17 chains, the
   four-state reset check passed, the final layout check failed on the cell
   count only (105,406) and failed as it must on the bad layout, and the
   clock report was written. ``make signoff`` then exited 1, as it must while
   a check fails. Summary: ``reports/07-clean-checkout.txt``.

2. In the same clone and build folder, at commit de318c6 (the ECO stage),
   ``make signoff SIGNOFF_JOBS=14`` again. The content hashes left every stage
   up to ``final`` as it was, and the ECO stage ran: its edits
   (``flow/eco.tcl``) and its detailed routing, which ended with 0
   violations. The routing session's final check then failed
   (``design_is_routed``), and the stage stopped before writing its database:
   the 65 new nets of the repair buffers had no global route. Incremental
   global routing, started after the edits, routes only nets that it sees
   created or changed, and the nets of buffers created before it started were
   not among them.

3. With that fixed in ``flow/eco_route.tcl`` (commit 9bd16dd: each net
   without a global route is made again with incremental routing started, and
   the database is written before the checks), the routing session was run by
   hand on the stage's ``eco_grt.odb`` from step 2, which the unchanged
   ``flow/eco.tcl`` had written, followed by the stock finishing step. The
   stage's stamp was then brought up to date, and ``make signoff
   SIGNOFF_JOBS=14`` went on from the GDS. Rerunning the whole stage would
   have given the same edits, and cost 15 more minutes.

The ECO stage
-------------

``flow/eco.tcl`` reads the routed database and the flow's extracted
parasitics, and makes these edits, in this order, each reported in
``eco.txt`` of the flow variant ``eco``. On run 06's layout, a session with
the three corners loaded read the same worst slacks from the flow's SPEF as
from sign-off's (hold -7.9 ps at SS and -4.6 ps at FF, setup -33.9 ps in the
Givens sequencer, as sign-off), except on the sample bus, which it read at
-44.6 ps where sign-off reads -65.0 ps: the mean clock arrival that the
input budget counts from comes out differently with several corners loaded.

* a ``BUFx2`` at each signal port whose net meets anything but a buffer: the
  17 scan ports that sign-off named, and ``scan_en``;
* clock-pin slew: on each clock net with a sink over 50 ps at TT, the loads
  are grouped by place (24 um, at most 16), and each group with a sink over
  the limit gets a buffer of its own. 27 buffers went on 12 nets. The worst
  net was an upper level of the ungated register tree
  (``clknet_1_1_0_clk_regs``), whose BUFx8 drove 12 leaf buffers and one
  register across the whole die (284 to 298 ps at the leaf inputs); the others
  were SRAM clock pins hung on a leaf 20 to 150 um away and three levels of
  the frame controller's gated tree that reach registers directly;
* the sample inputs' hold buffers: where an input's setup slack at SS was
  under 25 ps, its first HB4 came out if the hold slack less the buffer's
  delay stayed at 5 ps or more at FF and SS. 62 came out, none was kept, and
  71 inputs met setup already. ``remove_buffers`` refuses a buffer on a
  port's net (RSZ-0097), so the script moves the loads in odb;
* port register skew: a register on a port path more than 36.6 ps (5% of the
  period, less 6 ps) before the mean arrival at some corner gets a BUFx4f in
  front of its clock pin, unless that would make it late elsewhere. 14 went
  in: two before ``u_rst_sync.stage1`` (63.2, then 42.0 ps early) and one
  before each of 12 sample registers (40 ps early);
* ``repair_timing -setup`` (margin 5 ps) and then ``-hold`` (margin 5 ps),
  with the flow's dont-use list: 8 buffers in, 4 out and 7 Vt swaps for
  setup, 32 hold buffers.

The edits are timed with the extracted parasitics and placement estimates on
the changed nets. Only new and resized cells are legalized (the rest are
locked), the nets whose terminals changed or whose cells moved lose their
wires (278 nets), incremental global routing routes them, and
``flow/eco_route.tcl`` routes in detail in a session of its own. In one
session with the libraries and parasitics loaded, a trial of the routing took
40 GB at six threads.

Two faults of the tools shaped the order: reading the constraints after
``global_route -start_incremental`` crashed OpenROAD, and ``repair_timing``
after it stopped on GRT-0703. The script therefore edits first, then starts
incremental routing and reconnects one terminal of each changed net so that
the router takes it as changed.

Cause of the HB4 hold buffers
-----------------------------

Run 06 noted HB4xp67 hold buffers, which the dont-use list bars. The stock
``global_route.tcl`` sources the PRE_GLOBAL_ROUTE hook before it calls
``set_dont_use``, so the hook's ``repair_timing -hold`` ran without the list.
This was read in the script, not tried. The fix (``set_dont_use`` in
``flow/pre_global_route.tcl``) would rebuild from global routing, and was
left for the next full run; the ECO stage sets the list itself.

Results
-------

The ECO stage's own report (``reports/07-eco.txt``): 18 port buffers, 27
clock buffers on 12 nets, 62 HB4 buffers taken off the sample inputs, 14
clock buffers for port register skew, then setup repair (8 buffers in, 4
out, 7 Vt swaps) and hold repair (32 buffers). Its estimates after the edits
read setup +5.0 ps at SS and hold +5.1 ps at FF. Detailed routing of the 278
changed nets (and 65 new ones) took 42 minutes at 14 threads, peak 39.4 GB,
and ended with 0 violations after four iterations (578, 85, 1, 0).

Sign-off on the new layout (``make signoff SIGNOFF_JOBS=14``, step 3 above;
console lines in ``reports/07-signoff.txt``) ended ``SIGNOFF FAIL``: 25 checks
passed (lock, drc, lvs, equiv, rtl, gatesim 24 of 24, routing, ir and power
among them) and slack, clocks and electrical failed. They failed rather than
stood open because ``signoff/pending`` still held run 06's rows: rows with
nothing failing under them, and no row for hold at TT. The rows now follow
run 07's figures; the command was not run again with them. By check:

* electrical: every port now has a buffer. The command failed the check only
  because ``signoff/pending`` still had the port buffer row, with nothing
  failing under it; the row is gone.
* setup at SS: -25.8 ps on 56 sample-bus endpoints (0.69 ns in all), against
  -65.0 ps on 149 in run 06. The Givens sequencer and correlator misses of
  run 06 are met. A session with the three corners loaded reads the same
  paths at -39.0 ps (``reports/07-setup-ss.txt``).
* hold got worse: -20.0 ps at SS (19 endpoints), -17.1 ps at TT (26) and
  -16.2 ps at FF (47), all on scan inputs inside ``u_capture``, from
  ``sample_q`` to ``port_wdata`` and the write counters
  (``reports/07-hold-ss.txt``, ``reports/07-hold-ff.txt``). Those registers
  sit on the capture SRAMs' leaf net, which the slew fix split behind a
  BUFx12f, so they are now clocked later than the sample registers that
  launch into them. The stage timed its new clock nets from placement
  estimates, which read hold as met (+5.1 ps at FF) where the extracted
  layout misses it by 16 to 20 ps.
* clocks: every clock pin is within 60 ps at TT now, so the slew rows of
  ``signoff/pending`` had nothing under them and made the check fail; they
  are gone. Port register skew at SS: ``u_rst_sync.stage1`` is within the
  limit, but ``u_capture.sample_q[142]`` is 42.64 ps before the mean, 0.04 ps
  over the 42.6 ps allowed (2 of 254 port registers over). The stage aimed
  within 36.6 ps, but timed with placement estimates on its new clock nets.

The project's own checks on the new layout, run by hand in the clone beside
the command (``scripts/scan_flush.sh`` on the stage's ``6_final.odb``, and
``make check-final``), since ``make signoff`` runs them only after the
command: the scan flush passed on all 17 chains (203 s), with the new port
buffers in the scan ports' paths.

The layout after the stage, its global routing congestion and the flow's
own drop map at SS (worst VDD drop 33.6 mV, as in run 06):

.. image:: img/routed-07.png
   :width: 400

.. image:: img/congestion-07.png
   :width: 400

.. image:: img/ir-drop-07.png
   :width: 400

Not finished when this record landed: ``make check-final`` on the new layout
(its first two targets, the outline's ratio and size, passed), and the
checks that ``make signoff`` runs after the command (scan flush, four-state
reset check, final layout check, clock report). Not run: a second pass of
the ECO stage, the command again with the updated ``signoff/pending``, and
the ECO stage end to end under make (its routing session ran by hand, step 3).
