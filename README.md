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

![routed layout](runs/img/routed-19.png)

The picture is revision A's layout of release 1.1, drawn from run 19's build;
release 1.1's run rebuilt that database bit for bit.

## Releases

| release | commit | run of record | result |
|---|---|---|---|
| 1.1, the repair release | bb79f74 | run 20 ([runs/20-repair-release.rst](runs/20-repair-release.rst)) | **SIGNOFF OPEN che** (29 passed) and **SIGNOFF OPEN che_b** (30 passed): the one failing item of each is the power goal of 75 mW, which the locked pending list holds; `lock` and `record` pass; every check of the project passes for both |
| 1.0 | 9ec2804 | run 15 ([runs/15-release-run.rst](runs/15-release-run.rst)) | **SIGNOFF PASS che** and **SIGNOFF PASS che_b**; every check of the project passed. Its reference generator sends the Golay pairs in the recursion's order, not the standard's, and its flow configuration alone builds 56 taps |

Each release is one `make signoff` from a clean checkout with an empty build
folder, and each released commit still builds.

Release 1.1 sends every stream's Golay pair in the order of IEEE 802.11ad,
Ga128(n) = a_7(128 - n), in the RTL, the model and the vectors (the
specification's Reference sequences section), and has one default for the
number of taps, 48: the top module's parameter in `rtl/che.sv`, which
`flow/config.mk` and the Makefile both follow. Its run, run 20, was `make
signoff` on a fresh clone of commit bb79f74 with an empty build folder,
from 19:14 to 22:56 UTC on 2026-12-28 (3 hours 43 minutes, exit status 0).
It built revision A from the RTL through the ECO stage, revision B as the
scripted ECO of `eco/` on A's routed database (the angle bus moved to the
north edge, 55 cells swapped to SLVT, no flop, clock cell or SRAM changed),
proved both equivalent to the RTL, ran sign-off on both, and ran every one of
the project's own checks for both. Sign-off's `record` check compared its
figures with `runs/signoff.csv` (16 for A, 17 for B) and passed. The
commits after bb79f74 change the run records, this README, one message of
the `make signoff` target and the integration guide's note on the views; no
stage of the flow and no stage input.

### Targets and results of release 1.1

Every figure comes from run 20 at commit bb79f74: sign-off's reports for
both revisions, the flow's ECO judge, the clock report and the checks that
`make signoff` ran. Release 1.0's figure is named where it differs much.

| target | goal | revision A | revision B | status |
|---|---|---|---|---|
| setup at sign-off, SS | slack >= 0 | +9.4 ps, `ang_ready` to `u_angle_out.ang_data[33]` (release 1.0: +1.3 ps) | +6.5 ps, `ang_ready` at 45% (-29.2 ps after B's route, mended by 55 Vt swaps) | met |
| hold at sign-off, SS / TT / FF | slack >= 0 | +17.6 / +12.5 / +3.7 ps | +17.6 / +12.5 / +3.7 ps | met |
| clock-pin slew at TT (sign-off) | at most 60 ps | 37.7 ps, none of 14,264 pins over | 40.4 ps, none over | met |
| port register skew | within 42.6 ps of the mean arrival | 23.0 ps at SS | 23.1 ps at SS | met |
| slew, capacitance, port buffers | within the limits, a buffer at every port | met | met | met |
| sample bus at B's 65% | slack >= 0 in B; +10 ps on A's routed layout | +10.3 ps setup at SS, +12.2 ps hold at FF on A's routed layout (`make report-revision-b`) | +10.5 ps setup at SS, +11.9 ps hold at FF in B's sign-off | met |
| angle bus at 55% and `ang_ready` at 45%, pins north | slack >= 10 ps on A's layout | +182.7 / +11.2 ps setup at SS, +52.7 / +17.8 ps hold at FF (`make report-revision-b`) | in B's sign-off: angle bus +157.2 ps setup at SS, +64.4 ps hold at FF; `ang_ready` +6.5 / +32.3 ps | met |
| clock insertion delay, SS / FF (specification) | 280 / 185 ps | 422.4 / 266.2 ps | A's tree, frozen | open (`flow/clock_pending.tcl`) |
| clock skew, SS / FF (specification) | 85 / 50 ps | 74.7 / 56.7 ps | A's tree, frozen | SS met, FF open |
| unit skew, SS / FF (specification) | 50 / 30 ps | worst 64.1 ps (`u_capture`) / 45.8 ps (`u_bin_transform`); five units over at SS, six at FF | A's tree, frozen | open |
| clock-pin slew, SS / TT / FF (specification) | 40 / 30 / 23 ps | registers 43.1 / 37.7 / 36.5 ps; SRAMs 27.1 / 19.9 / 16.1 ps | A's tree, frozen | registers open, SRAMs met |
| latency, last CEF chip to last angle word | 70,000 cycles | 61,396 cycles | 61,396 cycles | met |
| changed instances, B against A | at most 1,500 | | 55 (sign-off's `frozen` figures: 55 resized, none moved, added or removed) | met |
| flops, clock cells, SRAMs in B | unchanged | | 15,360 compared, 0 changed (`make check-frozen-b`); sign-off's `frozen` passes | met |
| placed cells | about 105,000, at most 210,000 | 106,863 | 106,863 | met |
| die area | at most 57,500 um2 | 57,494.8 um2 (219.078 x 262.44 um) | the same outline | met |
| SLVT share | at most 32% of cells | 10.1% | 10.1% (10,846 of 106,863 instances of B's netlist view end in `_SL`) | met |
| scan chains | 16 clk within 2%, 1 ctl_clk, flushed | flush passes on all 17 chains of the final netlist | flush passes on all 17 chains of B's netlist | met |
| four-state reset simulation | no unknown control output | passes | RTL check, same RTL | met |
| DRC, LVS | clean | pass (SRAMs as LEF black boxes) | pass | met |
| static IR drop | 3% per rail | 1.55% | 1.55% | met |
| power | 75 mW (goal) | 83.5 mW | 83.5 mW | open, on the locked pending list |
| bench, gatesim | every run passes | 16 of 16, 24 of 24 | 16 of 16, 24 of 24 (on B's netlist) | met |
| mutants | 26 of 30, 14 of 20 | pass | pass | met |
| equivalence, crossings | pass | pass | pass | met |
| recorded figures | within 2% of `runs/signoff.csv` | `record` 16 of 16 | `record` 17 of 17 | met |
| locked limits | the project's copies equal the locked files | `lock` 3 of 3 | `lock` 2 of 2 | met |
| CI time | under 20 minutes | `.ci/run` passed in 589 s on a clean clone of commit 5ab2702 with an empty HOME, alone on the machine; in 627 s at commit 945b11c, niced beside run 20's first stages; CI after the session that landed d8ef2d4 passed in 608 s | | met |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 passed, power goal open | SIGNOFF OPEN, 30 passed, power goal open | open (power goal only) |

## Status

Closed: the specification, interface and review documents, the bit-exact
model and its vectors, the full-size RTL with every fix of the design review
and the standard's Golay order, the top-level testbench with coverage and
mutants in CI, the constraints of both revisions, the flow from synthesis to
GDS with scripted floorplan, pins, power grid, scan, clock tree, routing and
ECO stages, revision B's ECO with its frozen check, the hand-off views of
both revisions (`make views`), and `make signoff`, which builds revision A
and B's route, then signs A off beside B's last stages and A's own checks,
then signs B off and runs B's checks. The RTL is frozen as of commit
f5bd366 (see the specification's RTL freeze section), and has changed since
only in commit e24ec1b, for the Golay order. Each of the three surviving
control mutants is proved equivalent at its unit's outputs, with the steps
of the argument that are read from the RTL listed in `formal/mutants.rst`.
CI installs what it needs.

Open, with their causes:

* The power goal of 75 mW is missed in both revisions (83.5 mW at TT). The
  locked pending list holds one row for each, and release 1.1 did not
  include power recovery. Swapping Vt by slack and `repair_timing
  -recover_power` have not been tried on this layout.
* The clock tree misses 17 of the specification's 53 targets, each a row of
  `flow/clock_pending.tcl` with its figure and cause, which the clock
  report prints as OPEN (a miss without a row, or a row whose target is
  met, fails it). The insertion delay is 422.4 ps at SS against 280 ps:
  below each clock gate the tree needs three to five buffer levels, where
  the specification's derivation counted one, and the port reaches the root
  after about 106 ps. Run 08's eleven tree trials and its own balancing,
  run 10's buffering of every SRAM clock pin, and run 10's trials with
  larger and cloned clock gates (`flow/trials`) have not reached it. Unit
  skews in five units at SS and six at FF, the global skew at FF and the
  register clock-pin slew against the specification's 40 / 30 / 23 ps
  (sign-off's 60 ps at TT is met) stay open with it. Four of the unit skews
  are new since release 1.0 (`u_frame_ctl` 56.3 / 41.6 ps at SS / FF,
  `u_bin_transform` 63.1 ps at SS, `u_angle_out` 30.02 ps at FF); the first
  two come from the ECO stage's LVT clock buffers behind a long-wire tree
  buffer and behind a leaf, and neither SLVT clock buffers nor upsizing the
  leaf drivers has been tried. Run 17
  ([runs/17-trial-clock-pin-slew.rst](runs/17-trial-clock-pin-slew.rst)),
  on release 1.0's layout, tried the ECO stage with the specification's
  slew targets by corner: with a buffer behind the driver the register
  clock-pin slew read 33.9 / 26.4 / 25.8 ps and timing closed, but the skew
  in `u_bin_transform` at SS (70.1 ps) and in `u_regs` at FF (32.9 ps)
  broke; with copies of the driver the slew grew to 73.9 ps. Neither trial
  is in the flow.
* The scan chains are stitched by location, not by clock leaf: on run 10's
  final layout they change leaf 5,647 times where an order by leaf leaves
  1,013, and 1,815 of the 1,822 cells on the shift paths sit between two
  leaves (`make scan-leaf-report`). Three attempts at an order by leaf in
  the global route hook have not reached the flow (runs 11 and 12); the
  best, `flow/trials/scan_order_hook3.tcl` with
  `flow/trials/scan_order_setup_after_hold.tcl`, matched the flow's
  placement estimates with 1,005 hold buffers in place of 1,378 but was not
  routed, so its routed slew is not measured.
* Revision B's script runs one pass of edits and a full route, then a Vt
  stage on the extracted layout; it does not repeat the pair while its
  figures differ from sign-off's. In run 20 the edit session read
  `ang_ready` at +11.4 ps from placement estimates, the routed layout read
  -29.2 ps for the whole design, and one pass of 55 Vt swaps brought
  sign-off to +6.5 ps. Routing B incrementally, keeping every wire but the
  angle pin nets', was tried in run 16
  ([runs/16-trial-revb-incremental-route.rst](runs/16-trial-revb-incremental-route.rst))
  and stopped on DRT-1231, so the flow keeps the full route.
* The Liberty views are written under constraints without
  `set_driving_cell`. Under them the fast session reads -2.1 ps of hold at
  `scan_in[15]` (a zero-slew port into two hold buffers), where sign-off,
  with its driving cell, meets hold. The model carries that pin's hold
  value for the top; no check of the project reads it.

The scripts in `flow/trials` lie outside the build and CI, and run on
release 1.0's layout, built at commit 9ec2804.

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
