# Rigil-RSD radar sensing detector

`radar_detector` is the shared-band radar sensing detector of a 5G radio-unit SoC. It watches eight 20 MHz sub-bands of the 3.5 GHz shared band, drops the LTE and NR bursts of other operators with a cyclic-prefix correlator and a 32-lane primary-sync correlator array, and labels the remaining pulses with a decision tree, so that the radio can vacate for a radar. It is implemented flat in ASAP7 around 19 SRAM macros and is to be signed off at 1.0 GHz at SS (0.63 V, 100 C).

![Placed layout](runs/images/placed.png)

The design is **not signed off**. The RTL, the testbench and the flow through placement are in place, and placed timing is within 4 ps of the period. Clock tree, routing, GDS and the full sign-off run are open (see Status).

## Targets and results

Bench figures are from `signoff run --only lock,design,bench,mutants` at commit `0be3ecd`. Layout figures are from run 003 at commit `7e70906`. Each figure names the run that made it. Runs are listed in `runs/index.rst`.

| target | specification | result | run |
|---|---|---|---|
| ingress beats in the 90 us window | at least 5,529 | 5,530 | bench `test=workload` |
| dropped beats | 0 | 0 | bench `test=workload` |
| least idle array cycles in a batch | at least 1 | 324 | bench `test=workload` |
| reports against the reference model | all match | 38 of 38 | bench `test=workload` |
| bench runs | all pass | 9 of 9 | `signoff --only lock,design,bench` |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30, 14 of 20 | `signoff --only mutants` |
| synthesized cells | planned about 50,000, at most 150,000 | 136,793 | run 003 |
| starting utilization, aspect | 53%, near 2:1 | 52.8%, 2.00:1 | run 003 |
| setup WNS at SS, placed, ideal clocks | about -50 ps or better | -3.1 ps (TNS -15 ps) | run 003 |
| setup WNS at SS, shift mode | 0 or better | 0 ps | run 003 |
| SLVT share of cells | at most 25% | 10.9% | run 003 |
| scan chains | eight of near-equal length | 3,187 to 3,188 flops | run 003 |
| global route overflow after placement | 0 | 0 (20.5% of resources used) | run 003 |
| hold at FF, placed, ideal clocks | 0 or better after the tree | -12.7 ps | run 003 (no tree yet) |
| core skew, insertion delay | 80 ps, 350 ps | not built | - |
| hold buffers | under 10% of cell area | not built | - |
| static IR drop | 3% per rail | not run | - |
| DRC, LVS, antennas | clean | not run | - |
| macro clock table | every macro path closed at both corners | not built | - |

## Status

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`) and review table (`doc/design_review.rst`), including the three findings of the second review (product normalisation and control lag of the prefix metric, unfiltered prefix path).
- Reference model (`model/rsd_model.py`) and test-case generator (`tests/generate_cases.py`), with seven cases in `tests/cases/`.
- Full RTL at 32 lanes. The testbench of nine runs passes under `signoff`, meets the three locked workload goals and the mutant bars.
- Constraints for the `func` and `shift` modes, the frozen pin order, and the flow through detailed placement on the 2:1 floorplan with the macro band, power grid to M9 and eight scan chains. Placed setup WNS is -3.1 ps at SS (run 003).
- Own checks: floorplan and scan targets (`scripts/check_floorplan.tcl`, in CI), SLVT share (`make check-slvt`), four-state reset simulation (`make xcheck`).

Open:

- Clock tree with the scheduled macro branch, hold repair, routing, GDS, the ECO stage and the first full `signoff` run in both modes. Hold at FF reads -12.7 ps with ideal clocks.
- The macro clock table, skew and insertion delay, hold-buffer area, the scan-shift simulation and static IR drop have no figures yet.
- Coverage has not been measured.
- The nine bench runs take about 46 s together, over the 40 s aimed at, after the additions that the mutant bars needed.
- The netlist has 136,793 cells against the plan's estimate of about 50,000 (run 001 gives the breakdown and why `LANES` stays at 32).

Known weaknesses:

- The sync array's detection compares |c_re| + |c_im| with an absolute threshold and is not normalised by the window's power, so its margin against strong pulses rests on the quantizer shift.
- The coincidence mask is exact only while the two sub-band groups' beats interleave.
- A 15 kHz prefix detection 549 to 562 samples after a pulse can drop it or not depending on timing (specification, Judging).
- Judge, capture-freeze and queue timing in the model are estimates, so back-pressure cases are checked by counts, not by exact reports.

## Building

You need the installed tools of this machine: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants through `signoff`, flow through global placement with its checks, `signoff --early` on the placed database |
| `make cases` | regenerates `tests/cases/` from `tests/generate_cases.py` |
| `make synth`, `make floorplan`, `make place` | the physical flow by stage, in `build/flow/` |
| `make flow-ci`, `make early` | flow through global placement with its checks, and the early sign-off check |
| `make check-slvt` | SLVT share of the placed cells |
| `make xcheck` | four-state reset simulation in Icarus |

Each stage saves its database in `build/flow/` and is redone only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the memory models |
| `model/` | bit-accurate reference model |
| `tests/` | case generator, generated cases, reset X check |
| `constraints/` | SDC by mode and the frozen pin order |
| `flow/` | synthesis settings and the Tcl stages |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and report excerpts |
