# Rigil-RSD radar sensing detector

`radar_detector` is the shared-band radar sensing detector of a 5G radio-unit SoC. It watches eight 20 MHz sub-bands of the 3.5 GHz shared band, drops the LTE and NR bursts of other operators with a cyclic-prefix correlator and a 32-lane primary-sync correlator array, and labels the remaining pulses with a decision tree, so that the radio can vacate for a radar. It is implemented flat in ASAP7 around 19 SRAM macros and is to be signed off at 1.0 GHz at SS (0.63 V, 100 C).

![Final layout, cells by unit](runs/images/005-final.png)

The design is **not signed off**. It has been taken through the clock tree, routing and GDS once (run 005), and a whole `signoff` run on that layout reported every check but `routing`, `goals` and `record` before this landing. The open items are listed under Status and in `signoff/pending`.

## Targets and results

Bench, coverage and mutant figures are from the whole `signoff` run of run 005 at commit `a9ee9a8` (`build/signoff/full_A`). Layout figures are from run 005, whose flow files are those of commit `a9ee9a8`, and from the project's own checks on its final database with the sign-off run's extracted parasitics. Each figure names the run that made it. Runs are listed in `runs/index.rst`.

| target | specification | result | run |
|---|---|---|---|
| ingress beats in the 90 us window | at least 5,529 | 5,530 | 005, bench `test=workload` |
| dropped beats | 0 | 0 | 005, bench `test=workload` |
| least idle array cycles in a batch | at least 1 | 324 | 005, bench `test=workload` |
| bench runs, RTL | all pass | 10 of 10 | 005 |
| bench runs, synthesized and final netlists from four starts | all pass | 20 of 20 items | 005 |
| line and branch coverage | 90% each | 99.4%, 99.2% | 005 |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30, 17 of 20 | 005 |
| synthesized cells | planned about 50,000, at most 150,000 | 137,580 | 005 |
| utilization at the floorplan, final | 53%, at most 70% | 52.5%, 56.2% | 005 |
| SLVT share of cells | at most 25% | 9.9% | 005 |
| scan chains, shift simulation | eight of near-equal length, all flush | 3,187 to 3,188 flops, all flush | 005 |
| core skew at SS | at most 80 ps | 104.8 ps | 005 (open) |
| insertion delay at SS | at most 350 ps | 437.4 ps | 005 (open) |
| hold buffers | under 10% of cell area | 4.9% (15,626 buffers) | 005 |
| global route overflow | 0 | 0 (21.6% of resources) | 005 |
| router markers | 0 | 7 (M4 spacing at stacked macros) | 005 (open) |
| macro clock table | every macro path closed at both corners | one miss, -9.7 ps setup into a window memory at SS | 005 (open) |
| LVS, equivalence, crossings, structure | clean | clean | 005 |

The whole `signoff` run of run 005 (commit `a9ee9a8`) passed `lock`, `design`, `bench`, `coverage`, `mutants`, `gatesim`, `size`, `equiv`, `rtl`, `structure`, `crossings`, `placement`, `grid`, `power`, `drc`, `lvs`, `corners` and `parasitics`, and found nothing to judge for `frozen`, `antenna` and `rebuilt`. It failed `slack`, `electrical` and `ir`, whose figures stand in `signoff/pending` with those below:

| check | result in run 005 | specification |
|---|---|---|
| setup, func, SS | -9.7 ps, 9 endpoints into one window memory | 0 or better |
| hold, func, FF | -4.7 ps, one endpoint from `ingress_tvalid` | 0 or better |
| hold, shift, SS/TT/FF | -466 / -353 / -287 ps, 250 register-port endpoints | 0 or better |
| max slew | 132 pins at SS, worst 1.224 ns | 0.32 ns |
| ports without a buffer | 56 | 0 |
| static IR drop, VDD and VSS | 3.27%, 3.46% at the tree memory | 3% |

`sdc`, `constrained`, `exceptions` and `macros` passed later in the same run, and `clocks` failed on clock-pin slew (67.7 ps at TT against 60 ps on 17 pins). At the landing the run was still in `routing`, with `goals` and `record` after it, so those three results on this layout are not known here. The router left 7 markers, so `routing` is expected to fail, and it stands in `signoff/pending`. The run was started with `--record`, so `runs/signoff.csv` does not exist until a run completes.
## Status

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`) and the macro clock table for integration (`doc/macro_clocks.rst`).
- Reference model (`model/rsd_model.py`) and test-case generator (`tests/generate_cases.py`), with seven cases in `tests/cases/`.
- Full RTL at 32 lanes. The testbench of ten runs passes on the RTL and, from three random starts and from all ones, on the synthesized and the final netlists. It meets the three locked workload goals, the coverage bars and the mutant bars.
- RTL freeze is declared from commit `a9ee9a8` on (see below). CI runs coverage with the bench and mutants.
- Constraints for the `func` and `shift` modes, the frozen pin order, and the flow from synthesis to GDS as make stages: floorplan, placement with scan stitching, clock tree with the scheduled macro branch, global and detailed routing, ECO, fill, KLayout stream-out.
- Own checks, each seen to fail on a bad input: floorplan and scan targets (in CI), utilization, skew and insertion delay, hold-buffer area and the macro clock table (`make check-layout`), chain check and scan-shift simulation (`make scan-check`), SLVT share (`make check-slvt`), four-state reset simulation (`make xcheck`), and the checks of the hand-off views (`make views`).

Open:

- The ECO stage fails on the routed database: after hold repair the incremental global route stops on congestion, and the detailed route then reroutes every net and crashes (run 005). Until it is mended, `make signoff` stops at that stage, and run 005's final database was made from the routed database without the ECO.
- Seven router markers between stacked macros. A 2.16 um gap between them is committed and not yet run.
- Core skew of 104.8 ps and insertion delay of 437.4 ps at SS, against 80 and 350 ps. The tree builder balances the register tree against the 63 gated branches with delay buffers, and the clock port's driver takes 75 ps into the wire to the core's centre (run 004).
- Shift-mode hold behind the scan clock mux, setup into one window memory, hold from `ingress_tvalid`, 132 slew misses, 56 ports without a buffer (the flow has no `buffer_ports` step yet), clock-pin slew on 17 pins, and static drop at the tree memory, as listed in `signoff/pending` with their causes (run 005).
- The netlist has 137,580 cells against the plan's estimate of about 50,000 (run 001 gives the breakdown and why `LANES` stays at 32).

RTL freeze: from commit `a9ee9a8` on, a change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit message.

Known weaknesses:

- The sync array's detection compares |c_re| + |c_im| with an absolute threshold and is not normalised by the window's power, so its margin against strong pulses rests on the quantizer shift.
- The coincidence mask is exact only while the two sub-band groups' beats interleave.
- A 15 kHz prefix detection 549 to 562 samples after a pulse can drop it or not depending on timing (specification, Judging).
- Judge, capture-freeze and queue timing in the model are estimates, so back-pressure cases are checked by counts, not by exact reports.
- Seven mutants survive. Mutant 32 (`scan_mode` stuck at 0) survives because every bench run holds `scan_mode` at 0. Mutants 12 and 18 need spans or sample counts beyond bench time, and 9, 91, 95 and 107 were not analysed.
- Four lines and a few branches stay uncovered: two same-cycle coincidences in `capture_buffer.sv` and `pulse_classifier.sv` that the bench cannot time, the default arm of a state case, and counter saturation at 2^32.
- The register-port rise check of `reg_ack` does not see a rise within four `reg_clk` cycles of a core reset's start. Other `reg_ack` checks catch a held acknowledge there.
- The scan-shift simulation has no delays, so it shows function only. Shift timing at 100 MHz is judged by `signoff` in mode `shift`.
- Scan chain 4 ends on a register-port flop, so `scan_out[4]` crosses from `reg_clk` in mode `func`. The crossing is listed with its reason (the port is idle in that mode) and is not verified by `signoff`.
- The hand-off Liberty models carry no derates and no minimum clock-to-output, because `write_timing_model` writes neither. One nominal SPEF serves every corner, because the kit's extraction rules hold one model.
- Static IR drop is fed at every M9 strap, the default of `signoff`, and not at bump positions.

## Building

You need the installed tools of this machine: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, flow through global placement with its checks, `signoff --early` on the placed database |
| `make signoff` | the whole flow to GDS from a clean checkout, `signoff` on the whole design, and every own check and view below (hours) |
| `make cases` | regenerates `tests/cases/` from `tests/generate_cases.py` |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco`, `final`, `gds` | the physical flow by stage, in `build/flow/` |
| `make final-report`, `make route-picture` | timing of the final database in both modes at SS and FF on extracted parasitics, and pictures of the layout |
| `make flow-ci`, `make early` | flow through global placement with its checks, and the early sign-off check |
| `make check-layout` | utilization, skew and insertion delay, hold-buffer area and the macro clock table on the final database |
| `make scan-check` | chain check and scan-shift simulation of the final database |
| `make check-slvt` | SLVT share (`SLVT_DB=` another database) |
| `make xcheck` | four-state reset simulation in Icarus |
| `make views` | hand-off views in `build/views/final/`: netlists with and without supply pins, LEF abstract, SPEF, Liberty at SS, TT and FF (one corner a session), SDC by mode, each read back and checked |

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
