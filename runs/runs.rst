Runs
====

One row per flow run that decided something. Slack is at SS for setup and at
FF for hold, with ideal clocks before the clock tree, and sign-off's figures
(extracted, at SS, TT and FF) after routing. Area is the standard
cell area without the 16,591 um2 of macros. Overflow is global routing's,
and the DRC count is the detailed router's.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - 01
     - TAPS 56
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 116,992
     - 14,626 (synthesis)
     - `01-first-synthesis.rst`_
   * - 02
     - TAPS 56
     - detailed placement
     - -224.1
     - -62,151
     - -11.4
     - not run
     - not run
     - 118,199
     - 
     - `02-first-placement.rst`_
   * - 03
     - TAPS 48, half-rate dot product
     - detailed placement
     - -162.0
     - -48,618
     - -12.5
     - not run
     - not run
     - 111,891
     - 15,249
     - `03-reset-fanout.rst`_
   * - 04
     - TAPS 48, reset copies per unit
     - detailed placement with setup repair
     - -77.8
     - -21,089
     - -12.0
     - not run
     - not run
     - 112,957
     - 15,303
     - `04-placed-repair.rst`_
   * - 05
     - run 04's placement (commit 2e1ee35)
     - global routing (scratch folder)
     - -115.3
     - 
     - +10.0 (built tree)
     - 0
     - not run
     - 
     - 
     - `05-clock-tree-trial.rst`_
   * - 06
     - commit f5bd366, shorter ABC script
     - GDS and full sign-off
     - +15.9 placed; -65.0 signed off (sample bus)
     - 0 placed; -2,802 signed off
     - -12.0 placed (ideal); -7.9 SS, -4.6 FF signed off
     - 0
     - 0
     - 101,690 placed; 105,406 final
     - 15,293 placed; 15,601 final
     - `06-synthesis-script.rst`_
   * - 07
     - run 06's layout (commit f5bd366), ECO stage
     - GDS and full sign-off, from a clean clone
     - -25.8 signed off (sample bus)
     - -687 signed off
     - -20.0 SS, -17.1 TT, -16.2 FF signed off
     - 0
     - 0
     - see record
     - see record
     - `07-eco.rst`_

   * - 08
     - run 06's RTL (commit f5bd366); balanced tree, west sample registers
     - detailed routing and full sign-off (the ECO stage stopped in routing)
     - +0.8 at global route; -56.6 routed (Givens sequencer)
     - see record
     - +10.0 FF at global route; -13.3 FF routed
     - 0
     - 0
     - 106,354 final
     - see record
     - `08-clock-tree.rst`_
   * - 09
     - run 06's RTL (commit f5bd366); ECO stage routed in full, revision B
     - ECO stage in two rounds, sign-off of A and B
     - +6.1 routed, A (round 1: -4.6)
     - see record
     - +7.5 FF routed, A
     - 0
     - 0
     - 107,387 final, A
     - 15,792 (A)
     - `09-eco-full-route.rst`_
   * - 10
     - run 06's RTL (commit f5bd366); ECO stage with SRAM clock pins buffered apart, revision B
     - ECO stage in one round, make signoff of A and B
     - +5.6 routed, A (estimate +21.4)
     - see record
     - +7.3 FF routed, A
     - 0
     - 0
     - 107,011 final, A
     - 15,767 (A)
     - `10-eco-clock-slew.rst`_
   * - 11
     - run 06's RTL; make signoff from an empty build folder (67f7773, then 6d80c58 from global routing)
     - reproduce run 10 from nothing, with A's ECO timing the sample inputs at B's budget; chains by leaf tried
     - run 08's route reproduced; ECO estimate +21.4 (routing at landing)
     - see record
     - +12.0 FF estimate
     - 0
     - 0
     - not finished
     - not finished
     - `11-clean-build.rst`_

   * - 12
     - run 06's RTL; make signoff from an empty build folder (de2f28e), A signed off before B is built
     - reproduce run 10 after the machine was replaced; third order-by-leaf trial at the hook (not routed)
     - +0.8 placed; ECO estimate +21.4 (stopped in the ECO's route by a restart)
     - see record
     - +12.0 FF estimate
     - 0
     - 0
     - not finished
     - not finished
     - `12-release-build.rst`_

   * - 13
     - run 06's RTL; make signoff from an empty build folder (b6a723a, sign-off at 0d49433)
     - A built, ECO'd, signed off SIGNOFF PASS and checked; B's build cut by the landing
     - +1.3 SS routed, A
     - see record
     - +7.3 FF routed, A
     - 0
     - 0
     - 107,011 final, A
     - 15,771 (A)
     - `13-release-build.rst`_

   * - 14
     - run 06's RTL; B's ECO on run 13's layout, then make signoff in run 13's folder (5466e74)
     - B built and both revisions signed off SIGNOFF PASS with every project check; make signoff exited 0
     - +5.5 SS routed, B
     - see record
     - +7.3 FF routed, B
     - 0
     - 0
     - 107,011 final, B (17 Vt swaps)
     - 15,771 (B)
     - `14-revision-b.rst`_

   * - 15
     - run 06's RTL; make signoff from a fresh clone of 9ec2804 with no build folder
     - A and B rebuilt with the same final databases as runs 13 and 14 by SHA-1; SIGNOFF PASS che and SIGNOFF PASS che_b with every own check of both passing; make signoff exit 0 in 6 h 39 min, uninterrupted (release 1.0)
     - +1.3 SS routed, A (ECO judge)
     - see record
     - +7.3 FF routed, A (ECO judge)
     - 0
     - 0
     - 107,011 final, A
     - 15,771 (A)
     - `15-release-run.rst`_
   * - 16
     - run 06's RTL; trial on run 15's B edits
     - B's detailed route done incrementally (flow/trials/revb_route_incremental.tcl): stopped on DRT-1231 at a pin of an untouched scan flop in the 0th iteration, after 9 min 57 s; not taken
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `16-trial-revb-incremental-route.rst`_
   * - 17
     - run 06's RTL; trials on run 15's layout before the ECO stage
     - A's ECO stage with the register clock-pin slew targets by corner, two trials (not in the flow): trial 1, a buffer behind the driver, met timing and 42 of 53 clock targets (run 13: 40), register clock-pin slew 33.9 / 26.4 / 25.8 ps; trial 2, copies of the driver, failed the ECO judge
     - +2.9 SS routed (trial 1, ECO judge)
     - 
     - +4.8 FF routed (trial 1, ECO judge)
     - 
     - 0
     - 
     - 
     - `17-trial-clock-pin-slew.rst`_

   * - 18
     - the standard's Golay order (e24ec1b); make signoff from an empty build folder at 4382f67, stopped after A's views
     - A routed with two ECO rounds, timing missed; B routed with 77 Vt swaps; nothing signed off or recorded
     - -20.3 SS routed, A (ECO judge); +6.0 SS, B
     - 
     - +3.7 FF routed, A and B (ECO judge)
     - 0
     - 0
     - 106,964 final, A
     - 15,796 (A)
     - `18-mended-rtl-build.rst`_

   * - 19
     - the standard's Golay order (e24ec1b); run 18's clone at 360760b, ECO stage and later redone
     - A: the ECO stage splits ang_ready's enable net and meets in one round, SIGNOFF OPEN (power goal only), recorded; B: 55 Vt swaps, SIGNOFF OPEN (power goal only), recorded
     - +9.4 SS, A; +6.5 SS, B (sign-off)
     - 
     - +3.7 FF, A and B (sign-off)
     - 0
     - 0
     - 106,863 final, A
     - 15,780 (A)
     - `19-eco-fanout-split.rst`_

   * - 20
     - the standard's Golay order (e24ec1b); the repair release: make signoff from a fresh clone of bb79f74 with an empty build folder
     - both revisions built and signed off in one run: SIGNOFF OPEN che (29 passed) and che_b (30 passed), the pending power goal alone open, record compared and passed, every project check passing; databases equal to runs 18 and 19
     - +9.4 SS, A; +6.5 SS, B (sign-off)
     - 
     - +3.7 FF, A and B (sign-off)
     - 0
     - 0
     - 106,863 final, A
     - 15,780 (A)
     - `20-repair-release.rst`_

.. _01-first-synthesis.rst: 01-first-synthesis.rst
.. _02-first-placement.rst: 02-first-placement.rst
.. _03-reset-fanout.rst: 03-reset-fanout.rst
.. _04-placed-repair.rst: 04-placed-repair.rst
.. _05-clock-tree-trial.rst: 05-clock-tree-trial.rst
.. _06-synthesis-script.rst: 06-synthesis-script.rst
.. _07-eco.rst: 07-eco.rst
.. _08-clock-tree.rst: 08-clock-tree.rst
.. _09-eco-full-route.rst: 09-eco-full-route.rst
.. _10-eco-clock-slew.rst: 10-eco-clock-slew.rst
.. _11-clean-build.rst: 11-clean-build.rst
.. _12-release-build.rst: 12-release-build.rst
.. _13-release-build.rst: 13-release-build.rst
.. _14-revision-b.rst: 14-revision-b.rst
.. _15-release-run.rst: 15-release-run.rst
.. _16-trial-revb-incremental-route.rst: 16-trial-revb-incremental-route.rst
.. _17-trial-clock-pin-slew.rst: 17-trial-clock-pin-slew.rst
.. _18-mended-rtl-build.rst: 18-mended-rtl-build.rst
.. _19-eco-fanout-split.rst: 19-eco-fanout-split.rst
.. _20-repair-release.rst: 20-repair-release.rst
