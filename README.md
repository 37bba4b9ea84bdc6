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

![layout](runs/img/place-06.png)

Revision A is placed, clock-tree built and routed in run 06 (RTL of commit
f5bd366, frozen). It is not signed off: the full `signoff run` and the misses
that it lists are in the sign-off section below. Revision B is not built yet.

## Targets and results

Placed figures come from run 06 ([runs/06-synthesis-script.rst](runs/06-synthesis-script.rst)),
at SS for setup and FF for hold, with placement parasitics. Function figures
come from `make bench-mutants` and the unit tests on the RTL of commit f5bd366.

| target | goal | measured | run | status |
|---|---|---|---|---|
| core clock at SS, placed | 852 ps, worst slack no worse than -43 ps at placement | +15.9 ps WNS, 0 TNS | 06 | met |
| hold at FF, placed, ideal clocks | 0 ps | -12.0 ps before the tree; -31.9 ps after it, on `u_capture.sample_q[17]` | 06 | open |
| latency, last CEF chip to last angle word | 70,000 cycles | 61,396 cycles (model's budget 61,391) | bench `test=workload` | met |
| placed cells | about 50,000, at most 100,000 | 101,690 at `TAPS` = 48 | 06 | open |
| synthesized cells | at most 150,000 (1.5 x 100,000) | 106,622 | 06 | met |
| starting utilization | 54% +- 1 | 54.9% of the core from synthesis | 06 | met |
| outline height / width | 1.2 | 1.1999 (216.92 x 260.28 um) | floorplan check | met |
| SLVT share | at most 32% of cells | 8.2% | 06 | met |
| sample bus, A (50%) / B (65%) | slack >= 0 | >= +15.9 / +31.4 ps | 06 | met at placement |
| angle bus, B north 55% | slack >= 0 | +180.9 ps | 06 | met at placement |
| `ang_ready`, B north 45% | slack >= 0 | +31.3 ps | 06 | met at placement |
| scan chains | 16 clk within 2%, 1 ctl_clk | 16 of 884 to 885 flops, 1 of 121 | 06 | met |
| global routing | no overflow | 0 overflow, 13.4% of resources | 06 | met |
| bench | every run passes | 12 of 12 runs, 16 of 16 items | `make bench` | met |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | `make bench-mutants` | met |
| coverage | 90% lines and branches | 99.2% lines, 98.1% branches | `make bench-mutants` | met |

## Status

Closed: the specification, interface and review documents, the bit-exact
model and its vectors, the full-size RTL with every fix of the design review,
the top-level testbench with coverage and mutants in CI, the constraints for
`func` and `shift`, and the flow from synthesis to GDS with scripted
floorplan, pins, power grid, scan, clock tree and routing stages. The RTL is
frozen as of commit f5bd366 (see the specification's RTL freeze section).

Open, with their causes:

* The block is about 101,700 placed cells against the planned 50,000, and
  over the 100,000 ceiling. `TAPS` is at its smallest accepted value, 48.
  The Givens engine is about 45% of the logic and the correlator about 24%.
* Hold after the clock tree misses by 31.9 ps at FF on the sample input
  registers (`RSZ-0064`): their input paths are short, and their clocks
  arrive after the mean arrival that the input budgets count from. The same
  registers' clocks spread from 84 ps before to 20 ps after that mean at SS,
  wider than the 5% of the period that sign-off allows at a port.
* Four control mutants survive (`che_capture` `rp_valid` reset value,
  `che_dot_product` `cross_phase` reset value and `shift_lane` load,
  `che_regs` `cfg_ack_toggle`). Reading the RTL shows no change at the ports;
  no proof was run.
* The model's cycle budget is 5 cycles short of the measured latency, and the
  difference has not been traced.

## Test command

```
bash .ci/run
```

`.ci/run` checks the tools and runs `make ci`, which regenerates the model's
vectors and compares them with `tests/cases`, runs the unit testbenches, the
four-state reset check, `signoff run signoff/che.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with its
checks, the floorplan and scan target check (and the same check on a bad
input, which must fail), and `signoff run --early` on the placed database.

Other targets:

| target | what it does |
|---|---|
| `make model` | writes the vectors into `tests/cases` and prints the cycle budget |
| `make bench` | `signoff run signoff/che.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow stages, each saved as a database under `build/flow` and redone when its inputs' content changes |
| `make flow-report` | placed timing, cell counts, SLVT share, revision B's bus slack and the layout picture |
| `make signoff` | builds the layout to GDS, runs `signoff run signoff/che.toml --record`, then the project's own checks: the scan flush through all 17 chains of the final netlist, the four-state reset simulation, the floorplan, pin, SLVT and cell-count targets on the final layout (and the same on a bad layout, which must fail) and the clock tree report; it fails if any of them fails |
| `make scan-flush`, `make scan-flush-bad` | the scan flush on the placed database, and on a chain list one flop short and a netlist with a cut chain, which must fail |
| `make clock-report` | insertion delay and port register skew at SS, TT and FF |

## Tools

The project needs these installed tools, and installs none of them itself:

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
