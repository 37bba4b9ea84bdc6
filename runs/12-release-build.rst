Run 12: the release build again, with A signed off before B is built
=====================================================================

Question
--------

Run 11's build folder did not survive to the next session: its machine was
replaced and ``/var/cache`` came back empty, so release 1.0 had to start
again from nothing. Can ``make signoff`` be ordered so that revision A's
verdict comes inside one session, and does a third attempt at ordering the
scan chains by clock leaf (issue 9's scan item) keep the hook's timing?

What changed
------------

* Commit de2f28e: ``make signoff`` runs ``signoff run signoff/che.toml
  --record`` as soon as A's layout and views are built, and only then
  builds revision B, its views and its sign-off. Before, B was built first,
  which put A's verdict about three hours later and lost it when a build
  was cut short. Nothing runs beside a sign-off run (run 10: two sign-off
  runs side by side took the machine past its 47 GB).
* Commit 708f838: the third order-by-leaf trial (below), in
  ``flow/trials``; the flow itself is unchanged.

The build
---------

``make signoff`` started at 16:44 UTC on a fresh clone of commit de2f28e,
with no build folder, at 14 threads (``flow/config.mk``).

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
     - result
   * - synthesis to clock tree
     - 16:44 to 17:06
     - ``4_cts.odb`` MD5 0e133a57cfb7ac171b217c7be16a6617
   * - global route hook and global route
     - 17:06 to 17:27
     - as runs 08 and 11: setup -401.5 ps to +0.8 ps at SS, hold -96.2 ps
       to +10.0 ps at FF (placement estimates), 5 buffers, 1,378 hold
       buffers, 106,354 cells, 693,762 um, no overflow
   * - detailed route
     - 17:27 to 18:35
     - 0 violations, 62 minutes of routing, peak 39.3 GB
   * - ECO stage, edits (round 1)
     - from about 18:40
     - the same lines as run 11's: sample inputs at B's 65% + 10 ps,
       -15.0 ps on 105 ports before and +22.6 ps after; after the edits,
       setup / hold +21.4 / +19.3 ps at SS, +96.5 / +14.6 ps at TT,
       +132.5 / +12.0 ps at FF, estimated; 2,085 nets to route again, 639
       existing cells moved or resized
   * - ECO stage, detailed route (105,449 nets)
     - to 19:45
     - 20% of iteration 0 at 19:25 (25,444 violations at the iteration's
       report, about 38 GB); stopped at about 19:45 when the machine's
       environment was restarted

The restart ended every run and, again, took ``/var/cache`` with it, so
nothing of this build is left; run 13 is the same build started again.

Third attempt: scan chains by leaf
----------------------------------

The first attempt (run 11) ordered the chains by leaf in the global route
hook and was stopped at the ECO stage with 285 signal pins over the 320 ps
slew limit, all on scan-out nets whose next scan input now lay a leaf away.
The second (run 11's trial) added ``repair_design`` after the order and
read -12.2 ps of setup at SS after the hook's hold repair. The third
(``flow/trials/scan_order_hook3.tcl``, then
``flow/trials/scan_order_setup_after_hold.tcl``;
``reports/12-trial-scan-order-3.txt``) ran on this build's clock tree,
copied to a scratch folder, at 2 threads beside the build:

.. list-table::
   :header-rows: 1

   * - step (placement estimates)
     - slew misses
     - setup at SS
     - hold at FF
   * - before the order
     - 8
     - -401.5 ps
     - -96.2 ps
   * - chains ordered (leaf changes 5,638 to 1,011)
     - 646
     - -479.8 ps
     - -96.1 ps
   * - ``repair_design`` (337 buffers in 123 nets)
     - 1
     - -244.4 ps
     - -96.1 ps
   * - setup repair, 5% of the failing endpoints a pass
     - 1
     - +0.8 ps
     - -96.1 ps
   * - hold repair (994 buffers)
     - 1
     - -12.2 ps
     - +8.4 ps
   * - setup repair on every failing endpoint (4 buffers out)
     - 1
     - +0.8 ps
     - -6.6 ps
   * - hold repair again (15 buffers), legalized
     - 1
     - +0.8 ps
     - +10.1 ps

The worst setup path after the first hold repair ran from
``u_correlator.cir_write`` to an SRAM address pin through 11 hold buffers
that the repair had added for the SRAM's address hold; a setup pass after
hold removed four of them. The flow's own hook on the same tree ends at
+0.8 / +10.0 ps with 1,378 hold buffers, the trial at +0.8 / +10.1 ps with
1,005. The trial's global route, detailed route and the ECO stage's edits
on it were not run: the routed slew, which stopped the first attempt, is
not measured. The order by leaf therefore stays out of the flow, and the
scan item stays open after three attempts, with this trial's figures as
its best.

What was not run
----------------

The ECO stage's detailed route, A's views, both sign-offs, revision B and
the project's checks did not run in this build. CI was not run in that
session; the files that CI runs were unchanged (only ``make signoff``'s
recipe and the trials changed).
