Run 16: trial of an incremental detailed route for revision B
=============================================================

Question
--------

``make signoff`` from an empty folder takes 6 hours 39 minutes (run 15),
and B's full detailed route is 70 minutes of it: flow/eco_route.tcl takes up
the wires of all 107,468 signal nets and routes the whole block again,
although B's edits change the wires of only the 66 angle pin nets. The
flow routes fully because run 08's incremental route of A's ECO stage
stopped on DRT-1231 (no access point) at a pin of a cell next to the cells
that the stage had moved and inserted. B's edits move no cell, so that
cause might not arise. Does an incremental route of B finish, and in how
much less time?

The trial
---------

``flow/trials/revb_route_incremental.tcl`` is flow/eco_route.tcl without
the step that takes up the wires: it reads B's ``eco_grt.odb`` and runs
``detailed_route`` with the flow's arguments, then the flow's antenna
repair, fillers and checks. It ran by hand on run 15's ``eco_grt.odb`` of
B (commit 9ec2804's edits), copied into a flow variant of its own
(``revbinc``) in run 15's build folder, at the flow's 14 threads, alone on
the machine, on 2026-12-27. Its lines and the same stretch of run 15's
full route are in ``reports/16-trial-revb-incremental-route.txt``.

Result
------

* The database had 107,468 routed nets and the 66 angle pin nets without
  wires, as intended.
* Pin access found the same 4,644 pins and 67,629 groups as the full
  route, in 5 min 10 s against 5 min 45 s.
* In the 0th iteration the router worked at the full route's pace (20% of
  the tiles after 2 min 38 s, against 2 min 44 s), so it appears to visit every tile
  even with the wires kept, and the time that it could save lies in the
  later iterations, where the full route spent about 40 minutes repairing
  26,212 violations.
* Between 10% and 20% of the 0th iteration it stopped on ``[ERROR DRT-1231]
  Pin u_givens.u_seq.g_compress[0].u_compress.x2_im[1][12]$_DFFE_PP_/SE does
  not have access point``: a scan flop in the Givens unit, far from the
  angle pins, in a layout where no cell had moved. The session exited with
  status 2 after 9 min 57 s, at a peak of 36.9 GB.

So the router of this OpenROAD build stopped in its incremental mode on a pin
that the edits did not touch, as in run 08, and the cause is not the moved
cells. The flow keeps the full route for B. Whether the error can be
avoided, for example by taking up the wires of that pin's nets, was not
tried: the next pin to fail cannot be told in advance, and the trial's 0th
iteration shows that pin access and the 0th iteration (26 of the full
route's 63 minutes) would remain, so at most the later iterations' 42
minutes could be saved. No layout was written, so this record has no picture.
