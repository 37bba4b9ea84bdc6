# zelienople-che

`che` is the 4x4 MIMO channel estimator and beamforming-feedback engine of an
IEEE 802.11ay access-point modem. It correlates the EDMG channel-estimation
field of four receive chains against each stream's Golay pairs, keeps the
eight strongest delays, evaluates the channel at 64 feedback bins, runs three
one-sided Jacobi sweeps per bin and sends five 6-bit phi and five 4-bit psi
angles per bin on a 64-bit valid/ready bus. It is one flat block in ASAP7 at
1.173 GHz (852 ps) with 11 SRAM macros. The specification is
[doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

![routed layout](runs/img/routed-13.png)

The picture is release 1.0's layout of revision A (run 13).

## Repair after release 1.0

Since release 1.0 the reference generator sends every stream's Golay pair in
the order of IEEE 802.11ad, Ga128(n) = a_7(128 - n) (commit e24ec1b, with
the model, the vectors, the specification's Reference sequences section
and a testbench of the generator against the standard's first chips,
`tests/unit/reference_tb.sv`). The number of taps has one default, the top
module's parameter in `rtl/che.sv`, which `flow/config.mk` and the Makefile
both follow (commit d2b43c9). `make signoff` runs sign-off without
`--record`, so that its `record` check compares the figures with
`runs/signoff.csv`, and `make record` writes that file (commits 4382f67
and 7bda9dd). The limits and the pending list are the locked files: the
pending list holds each revision's power goal of 75 mW, so a sign-off in
which only that goal fails reads SIGNOFF OPEN, which `make signoff`
accepts.

The repair release is not made yet. Run 18
([runs/18-mended-rtl-build.rst](runs/18-mended-rtl-build.rst)) built both
revisions from the mended RTL with the unchanged flow, and revision A
missed setup by 20.3 ps at SS on `ang_ready`'s enable net, one BUFx24 with
115 loads. Since commit 360760b the ECO stage splits each net over 32 loads
on a failing setup path into placed groups behind their own buffers, and
puts no clock buffer in front of a tree buffer. Run 19
([runs/19-eco-fanout-split.rst](runs/19-eco-fanout-split.rst)) redid the
ECO stage and everything after it on run 18's routed layout with that
change. Revision A met setup in one round: sign-off reads +9.4 ps setup at
SS and +3.7 ps hold at FF, **SIGNOFF OPEN che** with 27 checks passed and
only the locked power goal open (83.5 mW), and every one of A's own checks
passes. Revision B, on that layout, needs 55 Vt swaps after its route and reads +6.5 ps setup at SS and +3.7 ps hold at FF, **SIGNOFF OPEN che_b** with 28 checks passed and only its power goal open, and its frozen check and scan flush pass. Commit 5f52a43 adds
open rows to `flow/clock_pending.tcl` for the four unit skews that run 19
misses (`u_frame_ctl` 56.3 / 41.6 ps at SS / FF, `u_bin_transform` 63.1 ps
at SS, `u_angle_out` 30.02 ps at FF), so the clock report reads 17 targets
open and none missed. The views in `views/` and the figures in
`runs/signoff.csv` are run 19's (commits 6759e32 and bb79f74).
The release is one `make signoff` from a clean checkout with an empty build
folder at a commit that holds them, whose `record` check compares with run
19's figures. Run 20 is that `make signoff`, started at 19:14 UTC on
2026-12-28 on a fresh clone of commit bb79f74, and it had not ended when
this README was written. Until it lands, the targets table below
describes release 1.0, whose RTL sends the pairs in the recursion's order.

## Release 1.0

Both revisions are routed, with a GDS. Revision A's layout of record is
run 13's ([runs/13-release-build.rst](runs/13-release-build.rst)): `make
signoff` from a fresh clone with an empty build folder built it from the
frozen RTL of commit f5bd366 through the ECO stage, which now times the
sample inputs at B's budget, and signed it off: **SIGNOFF PASS** (commit
0d49433), with every one of A's own checks passing in the same run.
Revision B's layout of record is run 14's
([runs/14-revision-b.rst](runs/14-revision-b.rst)): the scripted ECO of
`eco/` on run 13's layout of A (the angle bus moved to the north edge and
17 cells swapped to SLVT, with no flop, clock cell or SRAM changed). In the
same build folder, `make signoff` at commit 5466e74 then signed off both
revisions, **SIGNOFF PASS che** and **SIGNOFF PASS che_b**, ran every one of
the project's own checks for both, and exited 0.

Release 1.0 is run 15 ([runs/15-release-run.rst](runs/15-release-run.rst)):
one `make signoff` from a fresh clone of commit 9ec2804 with no build folder,
started at 07:18 UTC on 2026-12-27, uninterrupted. It rebuilt A's and B's
final databases with the same SHA-1 as runs 13 and 14 and views equal to the
committed ones, signed both off (**SIGNOFF PASS che**, 28 passed, at 12:57;
**SIGNOFF PASS che_b**, 29 passed, at about 13:55), ran every one of the
project's own checks for both, and exited 0 after 6 hours 39 minutes. From
9ec2804 to a626a48 no stage of the flow and no stage input changed: those commits
changed the records, this README, `doc/integration.rst`, the trial scripts
in `flow/trials` and the reasons in the open rows of `flow/clock_pending.tcl`.
Runs 13 and 14 had
reached the same databases and verdicts in one build folder in which `make
signoff` was started three times, at three commits, while the committed views
of A and B were brought up to date; commit 9ec2804 changed only the target's
order (B's detailed route first, then A's sign-off beside B's last stages and
A's own checks), which brought the whole target from about 8 hours to 6 hours
39 minutes.

### Targets and results of release 1.0

Revision A's figures come from run 13: `make signoff` at commit 0d49433 on
the build that it made from an empty folder (`signoff run signoff/che.toml
-j 8 --record`, then A's own checks); run 14's `make signoff` at commit
5466e74 read the same figures. Revision B's come from run 14, on run 13's
layout of A: `signoff run signoff/che_b.toml -j 8 --record` and B's own
checks in that `make signoff`. Run 15, release 1.0's `make signoff` from an
empty folder at commit 9ec2804, rebuilt both final databases bit for bit and
read every figure of both columns again (its `runs/signoff.csv` equals the
committed one). Earlier runs are named where a figure changed.

| target | goal | revision A (run 13, commit 0d49433; run 15 at 9ec2804 the same) | revision B (run 14, commit 5466e74; run 15 at 9ec2804 the same) | status |
|---|---|---|---|---|
| setup, signed off, SS | slack >= 0 | +1.3 ps (run 10: +5.6 ps) | +5.5 ps (func_b, `ang_ready` at 45%; after routing -6.0 ps, mended by 17 Vt swaps; run 10: +7.1 ps) | met |
| hold, signed off, SS / TT / FF | slack >= 0 | +16.5 / +10.7 / +7.3 ps | +16.4 / +10.7 / +7.3 ps | met |
| clock-pin slew at TT (sign-off) | at most 60 ps | 50.2 ps, none of 14,264 pins over (run 09: 66.3 ps, 3 over) | 51.4 ps, none of 14,264 pins over | met |
| port register skew | within 42.6 ps of the mean arrival | 27.5 ps | 27.2 ps | met |
| slew, capacitance, port buffers | within the limits, a buffer at every port | met | met | met |
| sample bus at B's 65% | slack >= 0 in B; +10 ps on A's routed layout | +33.2 ps setup at SS, +13.7 ps hold at FF on A's routed layout (`make report-revision-b`; run 10: -7.2 ps) | +32.2 ps setup at SS (`smp_data[76]`), +14.5 ps hold at FF in B's sign-off, with no cell changed (run 10: 112 input buffers resized) | met |
| angle bus at 55% and `ang_ready` at 45%, pins north | slack >= 10 ps on A's layout | +185.9 / +30.9 ps setup, +44.9 / +10.5 ps hold | in B's sign-off: angle bus +173.3 ps setup at SS, +54.3 ps hold at FF; `ang_ready` +5.5 / +30.4 ps (after 17 Vt swaps) | met |
| clock insertion delay, SS / FF (specification) | 280 / 185 ps | 407.5 / 265.5 ps (run 09: 473.3 / 294.2) | A's tree, frozen | open (`flow/clock_pending.tcl`) |
| clock skew, SS / FF (specification) | 85 / 50 ps | 68.8 / 58.5 ps (run 09: 134.6 / 87.6) | A's tree, frozen | SS met, FF open |
| unit skew, SS / FF (specification) | 50 / 30 ps | 59.0 / 46.3 ps worst (`u_capture` / `u_correlator`); four units over at FF, three at SS | A's tree, frozen | open |
| clock-pin slew, SS / TT / FF (specification) | 40 / 30 / 23 ps | registers 56.4 / 50.2 / 48.4 ps; SRAMs met (run 10: 27.3 / 20.0 / 16.2 ps; run 09: 125.2 ps at SS) | A's tree, frozen | registers open, SRAMs met |
| latency, last CEF chip to last angle word | 70,000 cycles | 61,396 cycles | 61,396 cycles (bench on B's netlist) | met |
| changed instances, B against A | at most 1,500 | | 17 (sign-off's `frozen` figures: 17 resized, none moved, added or removed; run 10: 144) | met |
| flops, clock cells, SRAMs in B | unchanged | | 15,391 compared, 0 changed (`make check-frozen-b`); sign-off's `frozen` passes | met |
| placed cells | about 105,000, at most 210,000 | 107,011 | 107,011 (none added or removed) | met |
| die area | at most 57,500 um2 | 57,494.8 um2 (219.078 x 262.44 um) | the same outline | met |
| SLVT share | at most 32% of cells | 9.2% | 9.2% (9,871 of 107,022 instances of B's netlist view end in `_SL`) | met |
| scan chains | 16 clk within 2%, 1 ctl_clk, flushed | flush passes on all 17 chains of the final netlist | flush passes on all 17 chains of B's netlist | met |
| four-state reset simulation | no unknown control output | passes | RTL check, same RTL | met |
| DRC, LVS | clean | pass (SRAMs as LEF black boxes) | pass | met |
| static IR drop, power | 3% per rail | 1.55%, 83.5 mW | 1.55%, 83.5 mW | met |
| bench, gatesim | every run passes | 16 of 16, 24 of 24 | 16 of 16, 24 of 24 (on B's netlist) | met |
| mutants | 26 of 30, 14 of 20 | pass | pass | met |
| equivalence, crossings | pass | pass | pass | met |
| CI time | under 20 minutes | 1,210 s, `.ci/run` on a clean clone of commit 2a6bfa7 with an empty HOME, alone on the machine (run 14's record): its multi-threaded flow steps ran 26 to 45% slower than in run 13's 1,006 s at commit 0d31a32 (global placement 574 s against 426 s) while single-threaded synthesis took 181 s against 183 s; the cause was not traced. A rerun at commit a0ee089, alone with 14 flow threads, took 1,039 s, and its global placement (463 s) was no faster than 8 threads' 426 s at 0d31a32. The landings of 7c7aa85 and d96c79e took 1,032 s and 1,025 s in CI; at commit 9ec2804, beside run 15's synthesis and placement, CI passed in 1,028 s (run 15's record). At commit 8e571d3 (release 1.0's records), alone on the machine with an empty HOME, it passed in 950 s, with global placement in 407 s; at commit f8583d9, alone again, in 1,109 s, with global placement in 615 s and the same placed database (by SHA-1), for a cause not traced | | missed once (1,210 s) in the eight runs named here |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (`make signoff` in the folder that it began empty; again in runs 14 and 15) | SIGNOFF PASS, 29 checks passed (`make signoff` at commit 5466e74; again in run 15) | met |
| locked limits | the project's copies equal the locked files | `signoff lock` in the usual checkout at commit d96c79e, on 2026-12-27: LOCK PASS, 0 of 1 locked files missing or changed. The `lock` check of `signoff run` reads N/A in runs 13 to 15, because their clones lie in `/var/cache` with no locked limits beside them | the same locked file | met |

## Status

Closed: the specification, interface and review documents, the bit-exact
model and its vectors, the full-size RTL with every fix of the design review,
the top-level testbench with coverage and mutants in CI, the constraints of
both revisions, the flow from synthesis to GDS with scripted floorplan, pins,
power grid, scan, clock tree, routing and ECO stages, revision B's ECO with
its frozen check, the hand-off views of both revisions (`make views`), and
`make signoff`, which builds revision A and B's route, then signs A off
beside B's last stages and A's own checks, then signs B off and runs B's
checks (the order since commit 9ec2804); both revisions signed off in run 14's `make signoff`,
with every check of the project passing, and again in release 1.0's (run 15's)
uninterrupted `make signoff` from an empty folder, which exited 0 in 6 hours
39 minutes. The RTL is frozen as of commit
f5bd366 (see
the specification's RTL freeze section), and has changed since only in
commit e24ec1b, for the Golay order. Each of the three surviving control
mutants is proved equivalent at its unit's outputs, with the steps of the
argument that are read from the RTL listed in `formal/mutants.rst`. CI
installs what it needs; at commit 945b11c, on a clean clone with an empty
HOME, niced beside run 20's synthesis, placement and tree, `.ci/run` passed
in 627 s.
Revision B's bus budgets on A's routed layout meet with the 10 ps to spare
that A's closure asks for (run 19: the sample bus at B's 65% +10.3 ps
setup at SS and +12.2 ps hold at FF, `ang_ready` +11.2 ps on the north
edge; run 13: +33.2 and +13.7 ps on the sample bus).

Open, with their causes:

* The repair release of issues 25 and 26 is not made. Run 19's layouts of
  both revisions are reviewed and recorded, but no `make signoff` from a
  clean checkout with an empty build folder has ended at these commits, so
  no run has yet compared with the recorded figures. Run 20, started at
  commit bb79f74, ends after this session's last landing.
* On run 19's layout the clock report reads 17 of its 53 targets open, four
  more than release 1.0: the unit skews of `u_frame_ctl` at SS and FF,
  `u_bin_transform` at SS and `u_angle_out` at FF (30.02 ps against 30).
  The first two come from the ECO stage's LVT clock buffers behind a
  long-wire tree buffer and behind a leaf. Neither SLVT clock buffers nor
  upsizing the leaf drivers has been tried.

The scripts in `flow/trials` lie outside the build and CI, and run on
release 1.0's layout, built at commit 9ec2804.

Release 1.0 is signed off by the sign-off command
for both revisions, but it does not meet every target of the specification:
the 13 clock tree targets below, which the command does not measure, stay
missed in both revisions after the attempts listed, with their best figures.

* The clock tree misses 13 of the specification's 53 targets on run 13's
  layout, each a row of `flow/clock_pending.tcl` with its figure and cause,
  which the clock report prints as OPEN (a miss without a row, or a row
  whose target is met, fails it). The insertion delay is 407.4 ps at SS
  against 280 ps: below each clock gate the tree needs three to five buffer
  levels, where the specification's derivation counted one, and the port
  reaches the root after 106 ps. Run 08's eleven tree trials and its own
  balancing, run 10's buffering of every SRAM clock pin (global skew at SS
  now meets, 68.8 ps), and run 10's trials with larger and cloned clock
  gates (`flow/trials`) have not reached it. Unit skews in four units, the
  global skew at FF, and the register clock-pin slew against the
  specification's 40 / 30 / 23 ps (sign-off's 60 ps at TT is met) stay open
  with it. Run 17 ([runs/17-trial-clock-pin-slew.rst](runs/17-trial-clock-pin-slew.rst))
  found that only 64 of the 14,264 register clock pins read over 30 ps at
  TT, on a few leaves with spread-out loads, and tried the ECO stage with
  the specification's slew targets by corner: with a buffer behind the
  driver (trial 1) timing closed in one round and the register clock-pin
  slew read 33.9 / 26.4 / 25.8 ps, meeting SS and TT, and 42 of the 53
  targets were met, but the skew in `u_bin_transform` at SS (70.1 ps) and
  in `u_regs` at FF (32.9 ps) broke; with copies of the driver (trial 2)
  the slew grew to 73.9 ps. Neither trial is in the flow, which would
  change both layouts of record; the rows of `flow/clock_pending.tcl`
  describe the layout of record.
* The scan chains are stitched by location, not by clock leaf: on run 10's
  final layout they change leaf 5,647 times where an order by leaf leaves
  1,013, and 1,815 of the 1,822 cells on the shift paths sit between two
  leaves (`make scan-leaf-report`). Three attempts at an order by leaf in the
  global route hook have not reached the flow. The first (run 11) cut the
  hook's hold buffers from 1,378 to 991, but its routed layout had 285
  signal pins over the 320 ps slew limit after the ECO stage's edits. The
  second added `repair_design` after the order and read -12.2 ps of setup
  at SS after the hook's hold repair. The third (run 12,
  `flow/trials/scan_order_hook3.tcl` and
  `flow/trials/scan_order_setup_after_hold.tcl`) adds a setup pass and a
  hold pass after the hold repair and matches the flow's placement
  estimates (+0.8 ps setup at SS, +10.1 ps hold at FF) with 1,005 hold
  buffers in place of 1,378, but was not routed, so its routed slew is not
  measured. The item stays open with that trial as its best figure; the
  flow keeps the order by location.
* `make signoff` from an empty folder takes 6 hours 39 minutes (run 15),
  longer than the six hours in which a session lands its work, so its end
  is recorded in the session after the one that starts it. Its three
  detailed routes take more than half of it: A's stock route (64 minutes),
  the ECO stage's route with extraction and judge (79 minutes) and B's full
  route (70 minutes).
  Routing B incrementally, with every wire but the 66 angle pin nets' kept,
  was tried in run 16 ([runs/16-trial-revb-incremental-route.rst](runs/16-trial-revb-incremental-route.rst)):
  the router stopped on DRT-1231 at a pin of an untouched scan flop 10
  minutes in, as A's ECO stage had in run 08, and its 0th iteration ran at
  the full route's pace, so the flow keeps the full route.
* Revision B's script runs one pass of edits and a full route, then a Vt
  stage on the extracted layout; it does not repeat the pair while its
  figures differ from sign-off's. In run 14 the edit session read
  `ang_ready` at +30.5 ps from placement estimates, the routed layout read
  -6.0 ps for the whole design, and 15 of the Vt stage's 17 swaps lie on
  `ang_ready`'s fan-out; after that one pass sign-off read +5.5 ps there.

## Test command

```
bash .ci/run
```

`.ci/run` first installs from Debian's packages whatever `make ci` needs and
cannot find: make, g++, GNU time, Icarus Verilog, Verilator, Python 3 with
NumPy, and PyYAML for the helper scripts of OpenROAD-flow-scripts. It runs
`apt-get update` before it installs anything. A command that is already on
PATH is kept, so the newer Icarus Verilog and Verilator in /opt stay in use.
Debian does not package signoff, Yosys, OpenROAD or the ASAP7 platform, so the
script stops and names the one that is missing. When HOME is empty, the run
gets a temporary one.

`make ci` regenerates the model's vectors and compares them with
`tests/cases`, runs the unit testbenches (among them the reference
generator's chip order against the standard's, and the same test on a copy
of the generator in the recursion's order, which must fail), the four-state reset check (and the
same check on a copy of the RTL with one reset removed, which must fail), the ECO stage's timing judge on its two bad inputs (which must fail),
`signoff run signoff/che.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement with its checks, the floorplan and scan target
check (and the same check on a bad input, which must fail), and `signoff run
--early` on the placed database.

These four groups run side by side, and so do the three checks on the placed
database. To keep the machine's 15 cores from being oversubscribed, CI gives
the flow `CI_CORES` threads (8), passed to OpenROAD-flow-scripts as
`NUM_CORES` in place of the 14 of `flow/config.mk`, and gives signoff
`CI_SIGNOFF_CORES` (6). The real build keeps its 14 threads. At commit
2a70e89, global placement in CI wrote the same database (by SHA-1) with 8
threads as with 14.

The table gives the wall time of each part of `bash .ci/run` on a clean clone
with an empty HOME, before and after that commit. Both runs shared the machine
with a 14-thread place-and-route run, so an idle machine will be faster. In
the second run, the parts overlap.

| part | one after another (commit 40e66b4) | side by side (commit 2a70e89) |
|---|---|---|
| model check | 13 s | 13 s |
| unit testbenches and four-state checks | 88 s | 107 s |
| signoff bench, coverage and mutants | 387 s | 463 s |
| synthesis | 210 s | 237 s |
| floorplan | 122 s | 146 s |
| global placement | 704 s | 576 s |
| placed-design check | 42 s | 58 s |
| floorplan and scan target check | 25 s | 41 s |
| `signoff run --early` | 181 s | 161 s |
| total | 1772 s (29.5 minutes) | 1122 s (18.7 minutes) |

Other targets:

| target | what it does |
|---|---|
| `make model` | writes the vectors into `tests/cases` and prints the cycle budget |
| `make bench` | `signoff run signoff/che.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make eco`, `make gds` | the flow stages, each saved as a database under `build/flow` and redone when its inputs' content changes; the ECO stage works on the routed database (`flow/eco.tcl`: port buffers, clock-pin slew, the sample inputs' hold buffers, port register skew, the split of nets over 32 loads on failing setup paths, setup and hold repair; `flow/eco_route.tcl`: detailed routing), and the GDS is streamed from its layout |
| `make flow-report` | placed timing, cell counts, SLVT share, revision B's bus slack and the layout picture |
| `make signoff` | builds revision A to GDS with its views and revision B through its detailed route, then runs `signoff run signoff/che.toml` while B's extraction, Vt swaps and views and then A's own checks run beside it, then `signoff run signoff/che_b.toml` (8 jobs each) and B's checks; no two sign-off runs, and no sign-off run and detailed route, share the machine. The checks: the scan flush through all 17 chains of each revision's final netlist, the four-state reset simulation, the floorplan, pin, SLVT and cell-count targets on the final layout (and the same on a bad layout, which must fail), the clock tree report against the specification's targets with its open rows (and two bad inputs, which must fail), the ECO judge's bad inputs, and B's frozen check (and its bad input); it fails if any of them fails or if a verdict is neither SIGNOFF PASS nor SIGNOFF OPEN (every failing item on the pending list). Sign-off compares the figures with `runs/signoff.csv` and does not write it |
| `make record`, `make record-a`, `make record-b` | sign-off with `--record` on the built layout of both revisions, or of one, which writes its figures into `runs/signoff.csv`; run after a change that moves the figures, once the views are copied into `views/`, and commit the file with that change |
| `make scan-flush`, `make scan-flush-bad` | the scan flush on the placed database, and on a chain list one flop short and a netlist with a cut chain, which must fail |
| `make clock-report`, `make clock-report-bad`, `make clock-report-pending-bad` | the clock tree against the specification's targets at SS, TT and FF, with the open rows of `flow/clock_pending.tcl`; the same against impossible targets, and with a row whose target is met, both of which must fail |
| `make views` | the hand-off views of both revisions (GDS, netlist, LEF, Liberty at SS/TT/FF, SPEF, SDCs, pin table) |
| `make eco-b`, `make signoff-b`, `make check-frozen-b`, `make report-revision-b` | revision B's ECO on revision A's final database (edits, full routing, then Vt swaps on the routed layout), its sign-off, the check that no flop, clock cell or SRAM moved or changed, and B's bus budgets on A's routed layout |
| `make prove-mutants`, `make prove-mutants-bad` | the equivalence proofs of surviving mutants, and a mutant that the proof must catch |

## Tools

The project needs these tools. `.ci/run` installs the ones that Debian packages (make, g++, GNU time, Icarus Verilog, Verilator, Python 3 with NumPy and PyYAML) when they are missing; the others must be installed beforehand:

| tool | use |
|---|---|
| `signoff` (1.6d) | the project's sign-off: bench, mutants, coverage, constraints, timing, layout and decks |
| OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`) | synthesis to GDS |
| Yosys with `read_slang`, OpenROAD, OpenSTA | used by the flow |
| Verilator 5, Icarus Verilog 13 | unit testbenches, the scan flush and the four-state reset check |
| Python 3 with NumPy | the reference model |
| KLayout | the layout picture |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the memory and clock-gate models |
| `model/` | the bit-exact reference model, vector generator and cycle budget |
| `tests/cases/` | vectors written by `model/gen_cases.py`, and the floorplan check's bad input |
| `tb/scan/` | the scan flush testbench |
| `tests/unit/`, `tests/xcheck/` | unit testbenches and the four-state reset check |
| `flow/` | constraints by mode, flow settings and Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface and design review |
