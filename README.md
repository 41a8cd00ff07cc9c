# Rigil-RSD radar sensing detector

`radar_detector` is the shared-band radar sensing detector of a 5G radio-unit SoC. It watches eight 20 MHz sub-bands of the 3.5 GHz shared band, drops the LTE and NR bursts of other operators with a cyclic-prefix correlator and a 32-lane primary-sync correlator array, and labels the remaining pulses with a decision tree, so that the radio can vacate for a radar. It is implemented flat in ASAP7 around 19 SRAM macros and signed off at 1.0 GHz at SS (0.63 V, 100 C).

![Final layout of run 014, release 1.2, with the spare clusters framed in black](runs/images/014-final.png)

**Release 1.2 is signed off** (commit `f7a7de9`, run 014): its release run, `SIGNOFF_FLAGS=--release SIGNOFF_RUN=014 make signoff` in a clean clone with an empty build folder (its flow started at `506d63b`, whose flow inputs are the same, and the clone was brought forward to `f7a7de9` before the ECO; `runs/014-release.rst`), built the design from synthesis and ended `SIGNOFF PASS` with 29 checks passed and none failed, `record` 20 of 20 against run 013's second first pass, and `make signoff` 7 passed, 0 failed. Every stage database equals the first pass's byte for byte. Release 1.2 adds 100 clusters of spare cells (1,810 cells, 140 of them flip-flops, 198.1 um2, 0.87% of the cell area, every standard cell within 18.8 um of a cluster) to the base layers for metal-only changes, with release 1.1's function, outline, pins and pin order, and meets every target that release 1.1 met: setup +10.5 ps at SS, hold +7.3 ps at FF, **115.2 mW** at TT (the spares 0.18 mW of it; release 1.1 114.8 mW). A metal-only change was rehearsed on a copy of the release database and its six-check sign-off run passed `frozen` (base layers, pins, pin order, outline). Its release notes are `doc/release_notes.rst`, its integration notes `doc/integration.rst` (with the spare map and how to make a metal-only change), its run records `runs/013-spares.rst` (spares, ECO changes, first passes, rehearsal) and `runs/014-release.rst` (release run, rehearsal on the release database, views).

**Release 1.1** (commit `626ee44`, run 012) stays signed off at its commit: its release run ended `SIGNOFF PASS` with 29 checks passed and none failed. It gates each memory's clock with its enable and builds the clock tree in SLVT, and draws 114.8 mW at TT against 157.3 mW for release 1.0 and the goal of 141.5 mW.

**Release 1.0** (commit `e4f04cf`, run 010) stays signed off at its commit: its release run ended `SIGNOFF PASS` with 29 checks passed and none failed.

## Targets and results

Release 1.0's figures are from run 010's release run (`runs/010-release.rst`). Release 1.1's are from run 012's release run (`SIGNOFF_FLAGS=--release make signoff` in a clean clone of `626ee44` with an empty build folder) and release 1.2's from run 014's (the same in a clean clone, at `f7a7de9`), each with the project's own checks on its final database, the layout checks with that run's parasitics. Runs are listed in `runs/index.rst`.

| target | specification | release 1.0, run 010 | release 1.1, run 012 | release 1.2, run 014 |
|---|---|---|---|---|
| power at TT over the workload window | at most 141.5 mW from 1.1 | 157.3 mW | 114.8 mW, `goals` pass | 115.2 mW (spares 0.18 mW), `goals` pass |
| ingress beats in the 90 us window | at least 5,529 | 5,530 | 5,530 | 5,530 |
| dropped beats | 0 | 0 | 0 | 0 |
| least idle array cycles in a batch | at least 1 | 324 | 324 | 324 |
| line and branch coverage | 90% each | 99.5%, 99.4% | 99.5%, 99.4% | 99.5%, 99.4% |
| mutants caught | 85% of 30, 70% of 20 | 93.3%, 95.0% | 90.0%, 95.0% | 90.0%, 95.0% (93.3% with the macro clock monitor, run 013) |
| synthesized cells | planned about 50,000, at most 150,000 | 137,823 | 137,586 | 137,586 |
| die area | at most 71,500 um2 | 71,440 um2 | 71,029 um2 | 71,029 um2, release 1.1's outline |
| utilization at the floorplan, final | 53%, at most 70% | 52.3%, 54.74% | 52.56%, 55.01% | 52.56%, 55.32% |
| SLVT share of cells | at most 25% | 11.0% | 11.1% (16,753 of 151,534 cells) | 10.9% (16,635 of 153,259 cells) |
| scan chains, shift simulation | eight of near-equal length, all flush | 3,201 to 3,202 flops, all flush | 3,201 to 3,202 flops, all flush | 3,201 to 3,202 flops, all flush; 140 spare flops on none |
| core skew at SS | at most 80 ps | 52.3 ps (`signoff`: 46.3 ps) | 58.9 ps (`signoff`: 52.8 ps) | 62.9 ps (`signoff`: 54.4 ps) |
| insertion delay at SS | at most 350 ps | 309.4 ps | 318.2 ps | 325.4 ps |
| clock-pin slew at TT | at most 60 ps | 44.6 ps | 38.8 ps | 41.9 ps |
| hold buffers | under 10% of cell area | 3.46% | 3.24% | 3.18% |
| global route overflow | 0 | 0 | 0 | 0 |
| router and routing-check markers | 0 | 0 | 0, `routing` pass | 0, `routing` pass |
| setup, worst mode and corner | 0 or better | +29.1 ps (func, SS) | +10.5 ps (func, SS) | +10.5 ps (func, SS) |
| hold, worst mode and corner | 0 or better | +5.0 ps (FF) | +5.7 ps (FF) | +7.3 ps (FF) |
| max slew, capacitance, port buffers | within the limits, every port | all pass | all pass, `electrical` 13 of 13 | all pass, `electrical` 13 of 13 |
| static IR drop, worse rail | at most 3% | 2.26% | 1.31% | 1.37% |
| macro clock table | every macro path closed at SS and FF in both modes | closed | closed; least setup in +21.2 ps (window memory 2, SS), least hold in +6.6 ps (capture bank 1, FF), least gate enable setup +14.3 ps (window memory 3, SS) | closed; least setup in +28.2 ps (window memory 1, SS), least hold in +7.3 ps (capture bank 0, FF), least gate enable setup +31.7 ps (window memory 3, SS) |
| LVS, DRC, equivalence, structure | clean | clean | clean: `lvs`, `drc`, `equiv`, `structure` pass | clean: `lvs`, `drc`, `equiv`, `structure` pass |
| crossings | every crossing listed | pass | pass, 8 of 8 | pass, 8 of 8 |
| spare cells | about 1% of the cell area, every cell within about 20 um of a cluster (from 1.2) | - | - | 1,810 cells in 100 clusters, 0.87%, farthest cell 18.77 um, `make check-spares` pass |
| hand-off views | written and read back | 26 steps pass | 26 steps pass (`doc/views_manifest.rst`) | 26 steps pass (`doc/views_manifest.rst`) |

## Status

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review table with R1 to R14 (`doc/design_review.rst`), the macro clock scheme (`doc/macro_clocks.rst`), integration notes (`doc/integration.rst`, release 1.2), release notes (`doc/release_notes.rst`, releases 1.0 to 1.2), the macro clock table (`doc/macro_clock_table.rst`, run 014) and the views manifest (`doc/views_manifest.rst`, run 014).
- Reference model (`model/rsd_model.py`) and test-case generator (`tests/generate_cases.py`), with the cases in `tests/cases/`. For releases 1.1 and 1.2 the bench and its cases are locked and unchanged.
- Full RTL at 32 lanes, with the fixes of review cases 4 to 6 (R12 to R14), and from release 1.1 a clock gate in each memory wrapper. The bench passes on the RTL and on run 014's synthesized and final netlists (`gatesim` 24 of 24), and meets the three locked workload goals and the coverage and mutant bars.
- Constraints for the `func` and `shift` modes, the frozen pin order, and the flow from synthesis to GDS as make stages: floorplan, placement with scan stitching, the own clock tree (`flow/clock_tree.tcl`) with the scheduled macro branch, global and detailed routing, ECO, routing rule check and repair, fill, KLayout stream-out.
- Clock tree: a root at the `clk` pin, a grid trunk on M5 to M7 with doubled spacing, equal-load taps, gates upsized to stand in for a stage, no delay buffers, built in SLVT at the clock-tree stage. Each memory is clocked through its own gate, fed from a scheduled branch.
- Power: `make power-split` splits a sign-off run's power by unit and group, with the access shares of the memories and register banks (`runs/011-power.rst`). Release 1.1's goal of 141.5 mW is in `signoff/radar_detector.toml`.
- Spare cells (release 1.2): the plan in the specification (spare cells), the spare stage after global placement (`flow/spares.tcl`, `make spares`), `make check-spares`, which was seen to fail on bad copies of the spare stage's database, the spare flip-flops kept apart by the scan check, the layout picture with the clusters drawn in black, and the cluster map and the steps of a metal-only change in the integration notes. The metal-only change rehearsal (`make rehearsal`, `make rehearsal-signoff`) ran on run 013's first-pass database and again on the release database (run 014): two spare inverters went into the D path of `u_reg_port.state[1]` with no cell moved, and its sign-off run passed `frozen` (base layers, pins, pin order, outline), `equiv`, `lvs`, `drc`, `routing` and `slack` (a partial run of those six checks). `make spare-paths` lists the worst setup paths with their nearest spare cell. `signoff/outline.toml` showed the outline, pins and pin order unchanged against release 1.1's database.
- Own checks, each seen to fail on a bad input: floorplan and scan targets (in CI), utilization, skew and insertion delay, hold-buffer area and the macro clock table with the gate enables (`make check-layout`), chain check and scan-shift simulation (`make scan-check`), SLVT share (`make check-slvt`), four-state reset simulation (`make xcheck`), the power split (`make power-split`), and the checks of the hand-off views (`make views`).

Open:

- Nothing of releases 1.1 and 1.2 is open, and `tb/pending` is empty. Run 013's first pass failed `electrical` on three slews at SS (0.3235 ns against 0.32), which the shift round now mends; the second first pass and the release run passed it.
- The netlist has 137,586 cells against the plan's estimate of about 50,000 (the specification gives the measured breakdown and why `LANES` stays at 32).

RTL freeze: from commit `a9ee9a8` on, a change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit message.

Known weaknesses:

- The sync array's detection compares |c_re| + |c_im| with an absolute threshold and is not normalised by the window's power, so its margin against strong pulses rests on the quantizer shift.
- The coincidence mask is exact only while the two sub-band groups' beats interleave.
- A 15 kHz prefix detection 549 to 562 samples after a pulse can drop it or not depending on timing (specification, Judging).
- Judge, capture-freeze and queue timing in the model are estimates, so back-pressure cases are checked by counts, not by exact reports.
- Mutants that survive the sign-off draw are listed in `tb/mutants.rst` with a test that now catches each or the reason why no bench run can reach it. The draw at `1941cf9` leaves 11, 12 and 108 (answered in earlier draws) and 29, the reference memory's gate enable stuck at 1, which changes only power. From run 013 the macro clock monitor (`tb/macro_clock_monitor.sv`, an extra bench) catches mutant 29 (93.3% and 95.0%); a release run counts the locked bench only, on which it survives.
- The macro clock monitor binds into the four macro models and runs only in the coverage and mutant checks, not in the bench and gatesim checks, so it is never run on a netlist.
- Four lines and a few branches stay uncovered: two same-cycle coincidences in `capture_buffer.sv` and `pulse_classifier.sv` that the bench cannot time, the default arm of a state case, and counter saturation at 2^32.
- The bench's RTL runs took 47.7 s in run 014's release run, with a CI run beside it (39.0 s in run 013's second first pass, 38.0 s in run 012's release run, 58.8 s in run 010's), against an aim of 40 s (`signoff` notes that over 40 s makes gatesim and mutants slow); the time varies with the machine's load.
- Yosys overflowed its 8 MB stack in `OPT_CLEAN` twice (run 008, and the mutant check of run 011's first pass) and passed on the same input on retry. The sign-off and CI scripts now raise the stack to 1 GB, and the mutant check has passed under it in every run since (runs 011 to 014); that does not show that a fault this rare is gone.
- The power figures rest on the kit's fakeram Liberty, which has a typical view only and charges a fixed energy per clock edge, and on the specification's fixed macro power, so they are estimates.
- The scan-shift simulation and bench run `scanmode` have no delays, so they show function only. Shift timing at 100 MHz is judged by `signoff` in mode `shift`.
- Scan chains can end on register-port flops, so their `scan_out` bits cross from `reg_clk` in mode `func` (releases 1.1 and 1.2: chain 4). The crossing is listed by pattern with its reason (the port is idle in that mode) and is not verified by `signoff`.
- The capture banks' clocks lead their flops by 21 to 51 ps where the scheduled branch aims at 100 ps, because no earlier tree net lies within the branch's reach; their hold is repaired with buffers instead.
- The hand-off Liberty models carry no derates and no minimum clock-to-output, because `write_timing_model` writes neither. One nominal SPEF serves every corner, because the kit's extraction rules hold one model.
- Static IR drop is fed at every M9 strap, the default of `signoff`, and not at bump positions.
- Every SPEF that the flow reads comes from `flow/extract.tcl` in a session of its own. The flow's SPEF read shift hold up to 5.5 ps better than sign-off's parasitics (run 009, mode `shift` at TT), so the ECO keeps margins of 5 ps (`func`) and 10 ps (`shift`).
- The ECO's func round times the nets that its repairs change on placement estimates under the routed SPEF; before run 013 it timed them on wire-load models, which read a new 80 um wire at 15 ps where the route gave 57 ps. A placement estimate can still read a long routed wire several ps short (48.5 against 56.6 ps in run 013), so the round repairs setup to 30 ps.
- In run 013 the routed `capture_tready` wire from the port's buffer to the readout logic, about 166 um, took 90 ps with a repeater and 106 ps without, where release 1.1's route of the same net took 64 ps; why the router's layers differ was not found. The ECO's func round therefore delays the clock of the flops that capture a failing input-port path with one buffer on their leaf net (useful skew): in run 013 two buffers moved three capture hold-off counter flops about 15 ps later, toward the mean arrival that the port budget counts from.
- The flow's extraction and sign-off's parasitics can disagree on a slew by a few ps: run 013's shift round read no slew over 320 ps where `signoff` read 323.5 ps. The shift round now mends slew within a 10% margin in every run.
- A metal-only change's detailed route can stop with DRT-1231 on a pin of a net that the change did not touch (run 013: a branch of `scan_enable`); `eco/rehearsal.sh` then routes that net again too, so the router moves wires of nets outside the change, which `eco/compare_nets.py` lists.
- The ECO routes every net again (about 30 minutes a round on 14 threads), because routing only the changed nets stopped the router (DRT-1231, run 008) on a pin of an unchanged net; the cause inside the router was not found.
- Global route's incremental route after the repairs ended with overflow in run 009 where a fresh route of the same placement had none; the stage now routes the repaired placement again from scratch, and where the incremental overflow lay was not found.
- `scripts/read_corner.tcl`, the timing session of the layout checks, `make output-hold` and the views, read the SDC before the parasitics until `7365367`, so the SDC chose its reference register (nearest the mean clock arrival) on arrivals without wires, and port paths read a few ps off `signoff` (a `capture_tready` path at 6.3 ps where `signoff` reads 10.5). Now it reads the SDC after them. Release 1.2's release run made its layout checks with the old order; on its database the new order gives the same skew, insertion delay and macro clock table rows, and moves the output hold figure from 36.4 to 33.3 ps. Release 1.0's and 1.1's output hold figures (45.4 and 55.0 ps) were read in the old order and not again.
- `flow/eco.tcl` and `flow/report.tcl` also read the SDC before the parasitics, so the ECO repairs port paths on budgets a few ps off `signoff`'s (the final report read +10.30 ps where `signoff` reads +10.48). They were not changed in release 1.2, because a change would rebuild the ECO; the func round's setup margin of 30 ps covers the difference.
- Every one of the worst 20 setup paths passes within 0.3 to 5.8 um of a spare cell (`make spare-paths`, run 014's database), as every cell lies within 18.8 um of a cluster by plan. What the paths would give without the spares was not measured.
- Memory stopped three runs in release 1.2's release work, each beside a sign-off run: the kernel stopped run 014's first detailed route beside run 013's second first pass (it was started again alone), and a hand-run watchdog outside the repository stopped the rehearsal twice when free memory fell under 2.5 GB beside run 014's sign-off, to protect that run; the rehearsal then ran beside the layout checks only.
- A stage's digest holds the paths of its inputs, so a copy of `build/flow` under another name rebuilds from synthesis.
- The ECO's detailed route peaks near 33 GB, so it must not share the machine's 48 GB with another large run (a hand run of run 011's shift round was stopped by the kernel for memory).

## Building

You need the installed tools of this machine: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, flow through global placement with its checks, `signoff --early` on the placed database |
| `make signoff` | the whole flow to GDS from a clean checkout, `signoff` on the whole design with the own checks that need no sign-off parasitics beside it, then the layout checks on its parasitics (hours; `SIGNOFF_FLAGS=--record` records the figures) |
| `make cases` | regenerates `tests/cases/` from `tests/generate_cases.py` |
| `make synth`, `floorplan`, `spares`, `place`, `cts`, `global-route`, `route`, `eco`, `final`, `gds` | the physical flow by stage, in `build/flow/` (`spares` puts the spare clusters in after global placement) |
| `make final-report`, `make route-picture` | timing of the final database in both modes at SS and FF on extracted parasitics, and pictures of the layout |
| `make flow-ci`, `make early` | flow through global placement with its checks, and the early sign-off check |
| `make check-layout` | utilization, skew and insertion delay, hold-buffer area and the macro clock table on the final database |
| `make scan-check` | chain check and scan-shift simulation of the final database |
| `make check-slvt` | SLVT share (`SLVT_DB=` another database) |
| `make check-spares` | the spare cells against the plan in `flow/spare_plan.tcl`: contents of each cluster, ties, unloaded outputs, flop clocks, placement, dont_touch and the farthest cell from a cluster (`SPARE_CHECK_DB=` another database) |
| `make rehearsal`, `make rehearsal-signoff` | the metal-only change rehearsal on a copy of the final database in `build/rehearsal/`, and its sign-off with `signoff/rehearsal.toml` |
| `make xcheck` | four-state reset simulation in Icarus |
| `make power-split` | power of a sign-off run (`POWER_SIGNOFF=`) by unit and group, with the access shares of the memories and register banks |
| `make output-hold` | a report, not a check: the least hold slacks at the outputs in mode `func` at FF (`OUTPUT_HOLD_CORNER=ss` for SS), on the sign-off run's parasitics, for the integration notes |
| `make spare-paths` | a report, not a check: the worst setup paths of mode `func` at SS with the spare cell nearest to each, on the sign-off run's parasitics (stops with FAIL on a database without spares) |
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
| `eco/` | metal-only change scripts on the final database |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and report excerpts |
