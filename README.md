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

![routed layout](runs/img/routed-09.png)

Both revisions are routed, with a GDS, and have had full sign-off runs.
Revision A's layout of record is run 09's
([runs/09-eco-full-route.rst](runs/09-eco-full-route.rst)): the frozen RTL
of commit f5bd366, run 08's placement, clock tree and routing, and the ECO
stage run to the end by `make eco` in two rounds, each routed in full and
timed again on the extracted layout. Revision B is the scripted ECO of
`eco/` on that layout: the angle bus moved to the north edge, 117 buffers
resized and 15 cells swapped to SLVT, with no flop, clock cell or SRAM
changed. Neither revision is signed off. Each miss stands in
`signoff/pending` with its figure and cause, and the table below gives
them.

## Targets and results

Revision A's figures come from run 09 (ECO inputs of commit 80c1361 on run
08's routed layout): `signoff run signoff/che.toml -j 6 --record` on the
ECO stage's layout, and the project's own checks on the same layout.
Revision B's come from run 09's `make eco-b` on that layout and `signoff run
signoff/che_b.toml`. Run 08 is named where a figure changed.

| target | goal | revision A (run 09) | revision B (run 09) | status |
|---|---|---|---|---|
| setup, signed off, SS | slack >= 0 | +6.1 ps (run 08: -56.6 ps) | +5.5 ps (func_b; first pass -6.2 ps on `ang_ready`) | met |
| hold, signed off, SS / TT / FF | slack >= 0 | +19.2 / +15.4 / +7.5 ps (run 08: -13.3 ps at FF) | +19.5 / +15.6 / +7.5 ps | met |
| sample bus at B's 65% | slack >= 0 in B; +10 ps on A's routed layout | -5.8 ps setup at SS and +14.5 ps hold on A's layout (B's script, extracted) | met in B's sign-off, see setup | A: open, B: met |
| angle bus at 55% and `ang_ready` at 45%, pins north | slack >= 10 ps on A's layout | +186.6 / +30.8 ps setup, +44.3 / +12.7 ps hold | met in B's sign-off (`ang_ready` after 15 Vt swaps) | met |
| port register skew | within 42.6 ps of the mean arrival | 27.6 ps | 27.7 ps | met |
| clock-pin slew at TT | at most 60 ps | 66.3 ps, 3 of 14,264 pins over | 66.5 ps, the same 3 pins | open |
| slew, capacitance, port buffers | within the limits, a buffer at every port | met (run 08: one 393 ps pin, 16 scan ports without a buffer) | met | met |
| clock insertion delay, SS / FF | 280 / 185 ps | 473.3 / 294.2 ps | A's tree, frozen | open |
| clock skew, SS / FF | 85 / 50 ps | 134.6 / 87.6 ps | A's tree, frozen | open |
| unit skew, SS | 50 ps | 115.8 ps (`u_correlator`) | A's tree, frozen | open |
| clock-pin slew, SS (specification) | 40 ps | 98.6 ps at registers, 125.2 ps at SRAMs | A's tree, frozen | open |
| latency, last CEF chip to last angle word | 70,000 cycles | 61,396 cycles | 61,396 cycles (bench on B's netlist) | met |
| changed instances, B against A | at most 1,500 | | 147 (sign-off's `frozen` figures: 132 resized, 15 moved, none added or removed) | met |
| flops, clock cells, SRAMs in B | unchanged | | 15,390 compared, 0 changed (`make check-frozen-b`); sign-off `frozen` passes | met |
| placed cells | about 105,000, at most 210,000 | 107,387 | 107,387 (none added or removed) | met |
| die area | at most 57,500 um2 | 57,494.8 um2 (219.078 x 262.44 um) | the same outline | met |
| SLVT share | at most 32% of cells | 8.6% | 8.7% (9,354 SLVT cells counted in B's netlist) | met |
| scan chains | 16 clk within 2%, 1 ctl_clk, flushed | flush passes on all 17 chains of the final netlist | flush passes on all 17 chains of B's netlist | met |
| four-state reset simulation | no unknown control output | passes | RTL check, same RTL | met |
| DRC, LVS | clean | pass (SRAMs as LEF black boxes) | pass | met |
| static IR drop, power | 3% per rail | 1.55%, 83.4 mW | 1.55%, 83.4 mW | met |
| bench, gatesim | every run passes | 16 of 16, 24 of 24 | 16 of 16, 24 of 24 (on B's netlist) | met |
| mutants | 26 of 30, 14 of 20 | pass | pass | met |
| equivalence, crossings | pass | pass | pass | met |
| CI time | under 20 minutes | 1,244 s for `bash .ci/run` on a clean clone of commit 965665b with an empty HOME (exit 0), beside two sign-off runs; the previous landing's CI run, 1,064 s | | open |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, 26 checks passed: slack and electrical failed only on run 08's `signoff/pending` rows, under which nothing fails now; clocks open. With the updated list, `--only slack,electrical,clocks` gives SIGNOFF PARTIAL: both pass, clocks open on the 3 pins | SIGNOFF OPEN, 29 checks passed, clocks open on the same 3 pins (`signoff run signoff/che_b.toml -j 8 --record`) | open |

## Status

Closed: the specification, interface and review documents, the bit-exact
model and its vectors, the full-size RTL with every fix of the design review,
the top-level testbench with coverage and mutants in CI, the constraints of
both revisions, the flow from synthesis to GDS with scripted floorplan, pins,
power grid, scan, clock tree, routing and ECO stages, revision B's ECO with
its frozen check, the hand-off views of both revisions (`make views`), and
`make signoff` with the project's own checks. The RTL is frozen as of commit
f5bd366 (see the specification's RTL freeze section). Each of the three
surviving control mutants is proved equivalent at its unit's outputs, with
the steps of the argument that are read from the RTL listed in
`formal/mutants.rst`. CI installs what it needs.

Open, with their causes:

* Clock-pin slew at TT misses on 3 angle registers (66.3 ps in A, 66.5 ps in
  B, against 60 ps). They sit behind two of the ECO stage's clock buffers in
  series, each sized on placement estimates before the block was routed in
  full. Mending them needs another round on A, carried into B.
* The clock tree misses the specification's insertion, skew and slew
  targets (`make clock-report`): 473.3 ps insertion and 134.6 ps skew at SS
  after the ECO stage, against 280 and 85 ps. Eleven tree trials, a
  root-level balancing script and the ECO stage's slew buffers (runs 08 and
  09) have not reached them. The longest branch, the Givens engine's, has
  eleven cells after the port against the six of the derivation, and the
  ECO's clock buffers make their own sinks later. So `make signoff` fails at
  its clock report.
* The scan chains are stitched by location, not by clock leaf. Shift hold is
  met by repair.
* Revision B's sample bus on A's routed layout reads -5.8 ps at B's 65%
  budget, short of the 10 ps to spare that A's closure asks for. B's edits
  mend it with 117 resized input buffers.
* CI took 1,244 s on a clean clone of commit 965665b with an empty HOME,
  beside two sign-off runs, over the 20 minutes asked. The CI run of the
  previous landing passed in 1,064 s.
* Release 1.0 has not been made. No single `make signoff` has run from a
  clean checkout with this flow, and it fails at the clock report.
* Revision B's script runs one pass. Its Vt swaps are a second stage on the
  routed layout, and it does not time its own result again on the extracted
  layout.
* Run 09's layouts were built partly by hand: after the ECO stage, a change
  to its judge (commit 2f0ce9f) made make rebuild the stage, which deleted
  revision A's results while sign-off was reading them. The database was
  copied back from sign-off's own export of it, and revision B's Vt stage and
  views were run by the commands of their make recipes. A clean build runs
  the same steps under make, with the ECO stage's judge reading the SPEF
  before the SDC.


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
same check on a copy of the RTL with one reset removed, which must fail),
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
| `make signoff` | builds the layout to GDS, runs `signoff run signoff/che.toml --record`, then the project's own checks: the scan flush through all 17 chains of the final netlist, the four-state reset simulation, the floorplan, pin, SLVT and cell-count targets on the final layout (and the same on a bad layout, which must fail) and the clock tree report; it fails if any of them fails |
| `make scan-flush`, `make scan-flush-bad` | the scan flush on the placed database, and on a chain list one flop short and a netlist with a cut chain, which must fail |
| `make clock-report`, `make clock-report-bad` | the clock tree against the specification's targets at SS, TT and FF, and the same against impossible targets, which must fail |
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
