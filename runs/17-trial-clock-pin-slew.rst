Run 17: register clock-pin slew, a probe and two trials of the ECO stage
========================================================================

Question
--------

On the layout of record (run 13's, rebuilt bit for bit in run 15) the
register clock pins read 56.4 / 50.2 / 48.4 ps of slew at SS / TT / FF
against the specification's 40 / 30 / 23 ps, three of the 13 clock tree
targets that stand open in ``flow/clock_pending.tcl``. Their row said that
the ECO stage buffers a group of register pins only over 50 ps at TT, and
that a lower threshold was not tried. Where does the slew come from, and
does the ECO stage meet the three targets when it works to them?

The probe
---------

``flow/trials/clock_leaf_probe.tcl`` read run 15's final layout of A
(``eco/6_final.odb`` with its SPEF and the functional constraints) as the
ECO stage reads it (``reports/17-clock-leaf-probe.txt``). Of the 14,264
register clock pins on 642 nets, 12,512 read at most 20 ps at TT and only
64 over 30 ps. The ECO stage's grouping (within 24 um of a group's first
load, at most 16 loads) would buffer 1 group at 50 ps, 12 at 30 ps and 104
at 23 ps. On 600 of the 642 nets the driver's output slew is within 5 ps of
the worst load's; the worst net, ``clknet_leaf_14_u_bin_transform.gclk``
(a ``BUFx12f`` with 24 loads spread over 86 um), reads 25.7 ps at the
driver and 50.2 ps at its far load, so the misses lie on a few leaves whose
loads are spread out, where the wire sets the slew.

Trial 1: a buffer behind the driver, at the targets by corner
-------------------------------------------------------------

``flow/trials/clock_slew_by_corner.tcl`` is the flow's clock-pin slew step
with one change of rule: a group of register loads gets a buffer when one
of its pins is over the specification's target at any corner (40 / 30 / 23
ps at SS / TT / FF), in place of 50 ps at TT. ``flow/trials/clock_slew_trial.sh``
ran A's ECO stage with it for one round on run 15's ``base/6_final.odb``,
in a scratch clone of commit a6811b7 with a copy of run 15's build folder,
alone on the machine at the flow's 14 threads, then the clock report
(``reports/17-clock-trial-1.txt``).

* On the layout before the ECO stage, the step added 69 buffers for
  register groups and the flow's 12 for SRAM clock pins, 81 on 38 nets,
  where the flow adds 23 on 12. The round then read +20.0 ps setup at SS and +18.7 ps hold at FF
  (estimated), and routed 2,109 nets again with 492 existing cells moved
  or resized (the flow: 2,085 and 639).
* The full detailed route ended with 0 violations in 58 minutes, at a peak
  of 40.5 GB.
* The ECO judge met every corner and mode in the one round: func setup /
  hold +2.9 / +19.5 ps at SS, +152.0 / +13.1 ps at TT, +216.7 / +4.8 ps
  at FF; shift hold +36.2 / +20.3 / +11.2 ps; register clock-pin slew
  33.9 / 26.4 / 25.8 ps at SS / TT / FF (run 13: 56.4 / 50.2 / 48.4 ps).
* Against the specification's 53 targets, 42 were met, where run 13 met
  40: the register clock-pin slew at SS and TT, and the unit skews of
  ``u_correlator`` (49.5 ps) and ``u_givens`` (48.9 ps) at SS, now met;
  the slew at FF (25.8 ps against 23) improved but stays open; ``u_capture``
  at SS improved from 59.0 to 51.8 ps. Two targets that run 13 met were
  missed: the skew in ``u_bin_transform`` at SS (70.1 ps against 50; run
  13: 48.8) and in ``u_regs`` at FF (32.9 ps against 30; run 13: 19.7).
  Insertion delay at SS read 409.1 ps (run 13: 407.5).

The buffers delay the loads behind them by one buffer, about 20 ps at SS,
while the other loads of the same unit keep their arrival; in
``u_bin_transform`` that widened the spread from 48.8 to 70.1 ps.

Trial 2: a copy of the driver
-----------------------------

To keep the number of levels, ``flow/trials/clock_slew_clone.tcl`` splits
each such group off its net onto a copy of the net's driving buffer at the
group's centre, fed from the driver's input net, with 2 ps to spare on each
target (38 / 28 / 21 ps), and leaves the group nearest the driver on it
when every group of a net is over. It ran the same way at commit 585c2b4
(``reports/17-clock-trial-2.txt``), after four attempts that stopped, three
on errors in the new procedure and one in the detailed route on DRT-0222,
where drivers had been left without loads.

* 68 driver copies and the 12 SRAM buffers; 1,471 nets routed again with
  279 existing cells moved or resized; the detailed route ended with 0
  violations.
* The judge failed: register clock-pin slew 73.9 / 69.8 / 69.8 ps, with
  15 pins over sign-off's 60 ps at TT, and hold -10.6 ps at FF with 21
  endpoints failing. The clock report read 40 of 53 targets met, with the
  slew and unit skews worse than run 13's and ``u_angle_out`` at FF missed
  (30.8 ps against 30).
* The worst pin is ``u_frame_ctl.latency[3]``. ``u_frame_ctl``'s 55 loads
  lie across the die, and its copies were placed up to about 110 um from
  the drivers that they copy, all fed from one net,
  ``clknet_0_u_frame_ctl.gclk``: most likely that net's new wires slowed
  the input of every copy on it. This was not traced further.

Result
------

Trial 1 shows that the register clock-pin slew targets at SS and TT can be
met by the ECO stage with the specification's targets as its threshold, at
the cost of two unit skews, and that the layout then still closes timing in
one round. Trial 2's copies of the driver, which were meant to keep the unit
skews, made the slew worse. Neither is in the flow: taking trial 1 in would
change revision A's layout of record and with it B's, their views and both
sign-offs, which only a new ``make signoff`` from an empty folder (6 hours
39 minutes, run 15) can rebuild; and the two skews that it breaks would
need a remedy of their own, for example giving every group of a unit's
leaves a buffer, so that the unit's loads keep one arrival. The rows of
``flow/clock_pending.tcl`` stand as they were, since they describe the
layout of record.

Layout
------

.. image:: img/clocks-17-trial1.png

The stock report's clock tree picture of trial 1's layout, halved and
reduced to 64 colours. Trial 2's layout is not pictured.
