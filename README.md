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

![routed layout](runs/img/routed-10.png)

Both revisions are routed, with a GDS. Revision A's layout of record is
run 10's ([runs/10-eco-clock-slew.rst](runs/10-eco-clock-slew.rst)): the
frozen RTL of commit f5bd366, run 08's placement, clock tree and routing,
and the ECO stage of commit a77f711 run by `make eco`, which met every
corner and mode of the extracted layout in one round routed in full.
Revision A is signed off: SIGNOFF PASS. Revision B is the scripted ECO of
`eco/` on that layout: the angle bus moved to the north edge, 112 buffers
resized and 15 cells swapped to SLVT, with no flop, clock cell or SRAM
changed. Revision B is signed off: SIGNOFF PASS at its own budgets.

## Targets and results

The figures come from run 10. Revision A's sign-off is the run that `make
signoff` made at commit 2180af3 on run 10's build folder (`signoff run
signoff/che.toml -j 6 --record`; A's ECO stage and B's ECO and views had been
built by make earlier in the same session), followed by the project's own
checks, which all passed. `make signoff` started B's sign-off beside A's;
the kernel's out-of-memory killer stopped it after about ten minutes, so
`make signoff` failed on it, and B's figures come from the same command run
alone on the same layout (`signoff run signoff/che_b.toml -j 4 --record`).
`make signoff` now runs the two one after the other. Run 09 is named where a
figure changed.

| target | goal | revision A (run 10) | revision B (run 10) | status |
|---|---|---|---|---|
| setup, signed off, SS | slack >= 0 | +5.6 ps (run 09: +6.1 ps in two ECO rounds) | +7.1 ps (func_b; after routing -4.8 ps, mended by 15 Vt swaps) | met |
| hold, signed off, SS / TT / FF | slack >= 0 | +16.9 / +11.0 / +7.3 ps | +17.6 / +11.6 / +7.3 ps | met |
| clock-pin slew at TT (sign-off) | at most 60 ps | 49.6 ps, none of 14,264 pins over (run 09: 66.3 ps, 3 over) | 50.9 ps, none over | met |
| port register skew | within 42.6 ps of the mean arrival | 27.3 ps | 27.5 ps | met |
| slew, capacitance, port buffers | within the limits, a buffer at every port | met | met | met |
| sample bus at B's 65% | slack >= 0 in B; +10 ps on A's routed layout | -7.2 ps setup at SS, +14.5 ps hold at FF on A's layout (`make report-revision-b`) | met in B's sign-off, see setup (112 input buffers resized) | A: open, B: met |
| angle bus at 55% and `ang_ready` at 45%, pins north | slack >= 10 ps on A's layout | +189.4 / +31.0 ps setup, +44.2 / +11.2 ps hold | met in B's sign-off (`ang_ready` after 15 Vt swaps) | met |
| clock insertion delay, SS / FF (specification) | 280 / 185 ps | 407.4 / 265.5 ps (run 09: 473.3 / 294.2) | A's tree, frozen | open (`flow/clock_pending.tcl`) |
| clock skew, SS / FF (specification) | 85 / 50 ps | 68.8 / 58.8 ps (run 09: 134.6 / 87.6) | A's tree, frozen | SS met, FF open |
| unit skew, SS / FF (specification) | 50 / 30 ps | 59.1 / 46.4 ps worst (`u_capture` / `u_correlator`); four units over at FF, three at SS | A's tree, frozen | open |
| clock-pin slew, SS / TT / FF (specification) | 40 / 30 / 23 ps | registers 57.3 / 49.6 / 47.9 ps; SRAMs 27.3 / 20.0 / 16.2 ps (run 09: 125.2 ps at SS) | A's tree, frozen | registers open, SRAMs met |
| latency, last CEF chip to last angle word | 70,000 cycles | 61,396 cycles | 61,396 cycles (bench on B's netlist) | met |
| changed instances, B against A | at most 1,500 | | 144 (sign-off's `frozen` figures: 127 resized, 17 moved, none added or removed) | met |
| flops, clock cells, SRAMs in B | unchanged | | 15,391 compared, 0 changed (`make check-frozen-b`); sign-off's `frozen` passes | met |
| placed cells | about 105,000, at most 210,000 | 107,011 | 107,011 (none added or removed) | met |
| die area | at most 57,500 um2 | 57,494.8 um2 (219.078 x 262.44 um) | the same outline | met |
| SLVT share | at most 32% of cells | 8.6% | 8.7% (9,339 SLVT cells counted in B's netlist) | met |
| scan chains | 16 clk within 2%, 1 ctl_clk, flushed | flush passes on all 17 chains of the final netlist | flush passes on all 17 chains of B's netlist | met |
| four-state reset simulation | no unknown control output | passes | RTL check, same RTL | met |
| DRC, LVS | clean | pass (SRAMs as LEF black boxes) | pass | met |
| static IR drop, power | 3% per rail | 1.55%, 83.4 mW | 1.55%, 83.4 mW | met |
| bench, gatesim | every run passes | 16 of 16, 24 of 24 | 16 of 16, 24 of 24 (on B's netlist) | met |
| mutants | 26 of 30, 14 of 20 | pass | pass | met |
| equivalence, crossings | pass | pass | pass | met |
| CI time | under 20 minutes | 1,099 s, the CI run of the last landing (stop 12) | | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (`make signoff`) | SIGNOFF PASS, 30 checks passed (`signoff run signoff/che_b.toml -j 4 --record`, alone after `make signoff`'s run was killed) | met |

## Status

Closed: the specification, interface and review documents, the bit-exact
model and its vectors, the full-size RTL with every fix of the design review,
the top-level testbench with coverage and mutants in CI, the constraints of
both revisions, the flow from synthesis to GDS with scripted floorplan, pins,
power grid, scan, clock tree, routing and ECO stages, revision B's ECO with
its frozen check, the hand-off views of both revisions (`make views`), and
`make signoff`, which builds revision A, signs it off, then builds revision B
and signs it off, one run after the other, and runs the project's own
checks. The RTL is frozen as of commit f5bd366 (see
the specification's RTL freeze section). Each of the three surviving control
mutants is proved equivalent at its unit's outputs, with the steps of the
argument that are read from the RTL listed in `formal/mutants.rst`. CI
installs what it needs; the last landing's CI run passed in 1,099 s.

Open, with their causes:

* The clock tree misses 13 of the specification's 53 targets on run 10's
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
  with it.
* The scan chains are stitched by location, not by clock leaf: on run 10's
  final layout they change leaf 5,647 times where an order by leaf leaves
  1,013, and 1,815 of the 1,822 cells on the shift paths sit between two
  leaves (`make scan-leaf-report`). An order by leaf after the tree
  (`flow/trials/scan_order.tcl`) cut the global route hook's hold buffers
  from 1,378 to 991, but its routed layout had 285 signal pins over the
  320 ps slew limit after the ECO stage's edits (run 11), so it was taken
  out of the flow again; a next attempt repairs slew after the reorder.
* Revision B's sample bus on run 10's layout reads -7.2 ps at B's 65%
  budget (`make report-revision-b`), short of the 10 ps to spare that A's
  closure asks for. B's edits mend it with 112 resized input buffers. The
  cause is traced (the specification's Revision B section): four hold
  buffers (121 ps at SS) on the worst input, added under A's 50% budget,
  where hold at FF needs two, on a register clocked 42 ps before the mean.
  Since commit 67f7773 A's ECO stage times the sample inputs at B's 65%
  plus 10 ps; its figure on a routed layout comes from run 11.
* Release 1.0 is not made. Run 11 ([runs/11-clean-build.rst](runs/11-clean-build.rst))
  is `make signoff` from a fresh clone with no build folder: started at
  commit 67f7773, it reproduced run 08's database byte for byte up to the
  clock tree; with the order by leaf taken out, the same folder went on at
  commit 6d80c58 from global routing, as the stages' content hashes direct.
  Its stages take longer than a session holds before it must land (about 2
  hours to the routed layout, 75 minutes for A's ECO stage, 105 for B's,
  then about 70 and 90 minutes for the two sign-offs one after the other),
  so the record says which stages it finished; the folder keeps them for
  the next session's `make signoff` to go on from.
* Revision B's script runs one pass of edits and a full route, then a Vt
  stage on the extracted layout; it does not repeat the pair while its
  figures differ from sign-off's.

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
`tests/cases`, runs the unit testbenches, the four-state reset check (and the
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make eco`, `make gds` | the flow stages, each saved as a database under `build/flow` and redone when its inputs' content changes; the ECO stage works on the routed database (`flow/eco.tcl`: port buffers, clock-pin slew, the sample inputs' hold buffers, port register skew, setup and hold repair; `flow/eco_route.tcl`: detailed routing), and the GDS is streamed from its layout |
| `make flow-report` | placed timing, cell counts, SLVT share, revision B's bus slack and the layout picture |
| `make signoff` | builds both revisions to GDS with their views, runs `signoff run signoff/che.toml --record` and then `signoff run signoff/che_b.toml --record` (8 jobs each), then the project's own checks: the scan flush through all 17 chains of each revision's final netlist, the four-state reset simulation, the floorplan, pin, SLVT and cell-count targets on the final layout (and the same on a bad layout, which must fail), the clock tree report against the specification's targets with its open rows (and two bad inputs, which must fail), the ECO judge's bad inputs, and B's frozen check (and its bad input); it fails if any of them fails or if a verdict is not SIGNOFF PASS |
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
