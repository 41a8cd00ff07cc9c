# Rigil-RSD radar sensing detector

`radar_detector` is the shared-band radar sensing detector of a 5G radio-unit SoC. It watches eight 20 MHz sub-bands of the 3.5 GHz shared band, drops the LTE and NR bursts of other operators with a cyclic-prefix correlator and a 32-lane primary-sync correlator array, and labels the remaining pulses with a decision tree, so that the radio can vacate for a radar. It is implemented flat in ASAP7 around 19 SRAM macros and signed off at 1.0 GHz at SS (0.63 V, 100 C).

![Release 1.4's final layout (run 017), with the spare clusters in black](runs/images/017-final.png)

**Release 1.5 is not signed off.** Release 1.5 mends five kinds of radar pulse that release 1.4 dropped as cellular, and three faults of its own first prefix decision (`doc/release_notes.rst`, release 1.5): clipped tones and slow chirps near a sub-band's centre, taken for primary-sync symbols; pulse trains (also of 2 us pulses 11 to 13 dB over the noise), pulse edges and phase-coded pulses (also where a stretch of passes at lag N starts near the pulse's end), taken for cyclic-prefix symbols; and bursts of 60 kHz symbols off centre, which the first prefix decision reported as pulses. The RTL, specification, model and bench hold the mends (commits `a546155`, `5696ade`, `423d340` and `7b6ff62`), and the bench holds a test for each, which fails on the design before its mend. The function checks pass at `f137399` (`make function`: bench 16 of 16, lines 99.6%, branches 99.4%, mutants 86.7% of all and 95.0% of the control mutants), and so does the reset X check (`make xcheck`). Release 1.5's outline grows to 388.80 x 196.56 um (76,423 um2, within the limits file's 77,000 um2), which the floorplan stage sizes at 53% for the mended netlist. Run 020 (`runs/020-rebuild.rst`) lays it out from synthesis in a clean clone at `f137399`. It reached GDS with setup +16.5 ps at SS and hold +7.7 ps at FF in the flow's final report, 0 router markers, and a core skew of 65.1 ps on the flow's extraction. One own check fails: the spare check finds a buffer 20.06 um from the nearest spare cluster against a reach of 20 um (`tb/pending`). Its first pass had passed eleven `signoff` checks (`lock`, `size`, `design`, `structure`, `equiv`, `coverage`, `bench`, `lvs`, `placement`, `drc` with 3 of 3, `gatesim` with 24 of 24) when this landed, and did not finish. The last layout that finished and was signed off is release 1.4's run 017 at `16af91a`, and release 1.3 at `38b7115` is the last block that passed the release bars.

**Release 1.4** (commit `16af91a`, run 017, `runs/017-rebuild.rst`) was signed off by its first pass, `SIGNOFF PASS` with 28 checks passed and `7 passed, 0 failed` on the own checks. Its release run will not be made, because release 1.5 replaces its layout, so release 1.3 (commit `38b7115`, run 016, `runs/016-release.rst`) stays the last block that passed the release bars.

Release 1.3 added `REPORT_MASK` (0x000B) and `ID` 0x52534402 as a metal-only change on release 1.2's spare cells, and its release run ended `SIGNOFF PASS` on `signoff/radar_detector_eco.toml` with 30 checks passed: setup +11.1 ps at SS, hold +7.3 ps at FF, power 115.2 mW at TT. `rtl/`, `model/`, `tb/` and `tests/` now hold release 1.5's sources, which include release 1.3's patches. The metal change's scripts and patches stay in `eco/` and run at `38b7115`.

**Release 1.2** stays signed off at its commit (`f7a7de9`, run 014, `runs/014-release.rst`): `SIGNOFF PASS` with 29 checks passed, `record` 20 of 20, every stage database equal to its first pass's. It added 100 clusters of spare cells (1,810 cells, 0.87% of the cell area) to release 1.1's layout. **Release 1.1** (commit `626ee44`, run 012) and **release 1.0** (commit `e4f04cf`, run 010) stay signed off at their commits. The release notes are `doc/release_notes.rst`, and the integration notes `doc/integration.rst`.

## Targets and results

Release 1.4's figures are from run 017's first pass (`SIGNOFF_FLAGS=--record SIGNOFF_RUN=017 make signoff` in a clean clone at `16af91a`, `runs/017-rebuild.rst`), with the own checks on its final database and the layout checks on that sign-off run's parasitics. Release 1.3's figures are from run 016's release run (`SIGNOFF_FLAGS=--release make signoff` in a clean clone, at `38b7115`, `runs/016-release.rst`), with the own checks on the change's database; its first pass, run 015, gave the same figures except the mutant score and the bench's time. Release 1.0's figures are from run 010's release run (`runs/010-release.rst`). Release 1.1's are from run 012's release run (`SIGNOFF_FLAGS=--release make signoff` in a clean clone of `626ee44` with an empty build folder) and release 1.2's from run 014's (the same in a clean clone, at `f7a7de9`), each with the project's own checks on its final database, the layout checks with that run's parasitics. Release 1.5's column is run 020's (`runs/020-rebuild.rst`), a layout of `f137399` from synthesis to GDS in a clean clone: the flow's final report, the own checks on its final database with the flow's extraction, the checks of its unfinished first pass, and the function checks at `f137399`. It has no finished sign-off run. Run 019 (`runs/019-rebuild.rst`) laid out the RTL before the last prefix mends in release 1.1's outline and is superseded. Runs are listed in `runs/index.rst`.

| target | specification | release 1.0, run 010 | release 1.1, run 012 | release 1.2, run 014 | release 1.3, run 016 | release 1.4, run 017 (first pass) | release 1.5, run 020 (GDS; first pass not finished, not signed off) |
|---|---|---|---|---|---|---|---|
| power at TT over the workload window | at most 141.5 mW from 1.1 | 157.3 mW | 114.8 mW, `goals` pass | 115.2 mW (spares 0.18 mW), `goals` pass | 115.2 mW, `goals` pass | 116.2 mW, `goals` pass | not run |
| ingress beats in the 90 us window | at least 5,529 | 5,530 | 5,530 | 5,530 | 5,530 | 5,530 | 5,530 (function checks at `f137399`) |
| dropped beats | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| least idle array cycles in a batch | at least 1 | 324 | 324 | 324 | 324 | 324 | 324 |
| line and branch coverage | 90% each | 99.5%, 99.4% | 99.5%, 99.4% | 99.5%, 99.4% | 99.6%, 99.4% (patched RTL) | 99.6%, 99.4% | 99.6%, 99.4% |
| mutants caught | 85% of 30, 70% of 20 | 93.3%, 95.0% | 90.0%, 95.0% | 90.0%, 95.0% (93.3% with the macro clock monitor, run 013) | 90.0%, 95.0% (patched RTL; 93.3% with the macro clock monitor, run 015) | 93.3% (90.0% by the own bench alone), 90.0% | 86.7% (own bench), 95.0% |
| synthesized cells | planned about 50,000, at most 150,000 | 137,823 | 137,586 | 137,586 | 139,054 (patched RTL) | 139,700 | 157,031 (`size` pass) |
| die area | at most 77,000 um2 (71,500 up to release 1.4) | 71,440 um2 | 71,029 um2 | 71,029 um2, release 1.1's outline | 71,029 um2, release 1.1's outline, `frozen` pass | 71,029 um2, release 1.1's outline | 76,423 um2, release 1.5's outline |
| utilization at the floorplan, final | 53%, at most 70% | 52.3%, 54.74% | 52.56%, 55.01% | 52.56%, 55.32% | 52.56%, 55.32% (no cell added) | 52.83%, 55.54% | 52.76%, 55.26% |
| SLVT share of cells | at most 25% | 11.0% | 11.1% (16,753 of 151,534 cells) | 10.9% (16,635 of 153,259 cells) | 10.9% (`make check-slvt` pass) | 16.2% (25,044 of 155,040 cells, `make check-slvt` pass) | 10.7% (18,353 of 171,547 cells, `make check-slvt` pass) |
| scan chains, shift simulation | eight of near-equal length, all flush | 3,201 to 3,202 flops, all flush | 3,201 to 3,202 flops, all flush | 3,201 to 3,202 flops, all flush; 140 spare flops on none | 3,201 to 3,209 flops, all flush; 14 used spare flops on chains 3 to 5 | 3,204 to 3,205 flops, all flush; 139 spare flops on none | 3,716 to 3,717 flops, all flush; 139 spare flops on none |
| core skew at SS | at most 80 ps | 52.3 ps (`signoff`: 46.3 ps) | 58.9 ps (`signoff`: 52.8 ps) | 62.9 ps (`signoff`: 54.4 ps) | 62.9 ps (`signoff`: 54.4 ps) | 57.3 ps (`signoff`: 50.5 ps) | 65.1 ps on the flow's extraction |
| insertion delay at SS | at most 350 ps | 309.4 ps | 318.2 ps | 325.4 ps | 325.6 ps | 325.5 ps | 333.6 ps on the flow's extraction |
| clock-pin slew at TT | at most 60 ps | 44.6 ps | 38.8 ps | 41.9 ps | 41.9 ps | 39.1 ps | not run |
| hold buffers | under 10% of cell area | 3.46% | 3.24% | 3.18% | 3.18% | 3.04% | 2.46% |
| global route overflow | 0 | 0 | 0 | 0 | - (the change routes incrementally) | 0 | 0 |
| router and routing-check markers | 0 | 0 | 0, `routing` pass | 0, `routing` pass | 0, `routing` pass | 0, `routing` pass | 0 (router) |
| setup, worst mode and corner | 0 or better | +29.1 ps (func, SS) | +10.5 ps (func, SS) | +10.5 ps (func, SS) | +11.1 ps (func, SS) | +11.3 ps (func, SS) | +16.5 ps (func, SS, flow's final report) |
| hold, worst mode and corner | 0 or better | +5.0 ps (FF) | +5.7 ps (FF) | +7.3 ps (FF) | +7.3 ps (FF) | +3.3 ps (FF) | +7.7 ps (FF, flow's final report) |
| max slew, capacitance, port buffers | within the limits, every port | all pass | all pass, `electrical` 13 of 13 | all pass, `electrical` 13 of 13 | all pass, `electrical` 13 of 13 | all pass, `electrical` 13 of 13 | not run |
| static IR drop, worse rail | at most 3% | 2.26% | 1.31% | 1.37% | 1.37% | 1.81% | not run |
| macro clock table | every macro path closed at SS and FF in both modes | closed | closed; least setup in +21.2 ps (window memory 2, SS), least hold in +6.6 ps (capture bank 1, FF), least gate enable setup +14.3 ps (window memory 3, SS) | closed; least setup in +28.2 ps (window memory 1, SS), least hold in +7.3 ps (capture bank 0, FF), least gate enable setup +31.7 ps (window memory 3, SS) | closed; least setup in +28.2 ps (window memory 1, SS), least hold in +7.3 ps (capture bank 0, FF), least gate enable setup +31.6 ps (window memory 3, SS) | closed; least setup in +21.8 ps (tree memory, SS), least hold in +3.3 ps (capture bank 0, FF), least gate enable setup +34.8 ps (window memory 1, SS) | closed on the flow's extraction (`scripts/layout_checks`) |
| LVS, DRC, equivalence, structure | clean | clean | clean: `lvs`, `drc`, `equiv`, `structure` pass | clean: `lvs`, `drc`, `equiv`, `structure` pass | clean: `lvs`, `drc`, `equiv` (against the patched RTL), `structure`, `rtl` pass | clean: `lvs`, `drc`, `equiv`, `structure`, `rtl` pass | `lvs`, `drc`, `equiv`, `structure` pass (first pass, not finished) |
| crossings | every crossing listed | pass | pass, 8 of 8 | pass, 8 of 8 | pass, 9 of 9 (the read data's new sources listed) | pass, 8 of 8 | not finished |
| spare cells | about 1% of the cell area, every cell within about 20 um of a cluster (from 1.2) | - | - | 1,810 cells in 100 clusters, 0.87%, farthest cell 18.77 um, `make check-spares` pass | 161 of 1,810 used in 31 clusters, `make check-spares` pass | 1,793 cells in 99 clusters, 0.87%, farthest cell 18.7 um, `make check-spares` pass | 1,793 cells in 99 clusters, farthest cell 20.06 um, `make check-spares` FAIL (reach 20 um) |
| hand-off views | written and read back | 26 steps pass | 26 steps pass (`doc/views_manifest.rst`) | 26 steps pass (`doc/views_manifest.rst`) | 26 steps pass (`make eco-views`, `doc/views_manifest.rst`) | 26 steps pass (`make views VIEWS_RUN=017`, `doc/views_manifest.rst`) | not run |

## Status

Closed:

- Specification (`doc/plan.rst`) and interface (`doc/interface.rst`), release 1.5, review table with R1 to R16 and the release 1.3 review's R9 to R13 (`doc/design_review.rst`), the macro clock scheme (`doc/macro_clocks.rst`), release notes (`doc/release_notes.rst`, releases 1.0 to 1.5, with release 1.5's figures open) and the known weaknesses (`doc/known_weaknesses.rst`).
- Reference model (`model/rsd_model.py`) and test-case generator (`tests/generate_cases.py`), with the cases in `tests/cases/`, release 1.5.
- Full RTL at 32 lanes, with the fixes of review cases 4 to 6 (R12 to R14), from release 1.1 a clock gate in each memory wrapper, release 1.4's seven mends and release 1.5's two (R15, R16). The bench passes on the RTL (16 of 16 items) and meets the three locked workload goals and the coverage and mutant bars (`signoff run ... --only lock,design,bench,coverage,mutants` at `2cce225`: lines 99.6%, branches 99.4%, mutants 90.0% and 90.0%). It was last run on a final netlist in release 1.4 (`gatesim` 24 of 24, run 017).
- Constraints for the `func` and `shift` modes, the frozen pin order, and the flow from synthesis to GDS as make stages: floorplan, placement with scan stitching, the own clock tree (`flow/clock_tree.tcl`) with the scheduled macro branch, global and detailed routing, ECO, routing rule check and repair, a setup swap to SLVT on the routed database, fill, KLayout stream-out.
- Clock tree: a root at the `clk` pin, a grid trunk on M5 to M7 with doubled spacing, equal-load taps, gates upsized to stand in for a stage, no delay buffers, built in SLVT at the clock-tree stage. Each memory is clocked through its own gate, fed from a scheduled branch.
- Power: `make power-split` splits a sign-off run's power by unit and group, with the access shares of the memories and register banks (`runs/011-power.rst`). Release 1.1's goal of 141.5 mW is in `signoff/radar_detector.common.toml`, so it holds for every release.
- Spare cells (release 1.2): the plan in the specification (spare cells), the spare stage after global placement (`flow/spares.tcl`, `make spares`), `make check-spares`, which was seen to fail on bad copies of the spare stage's database, the spare flip-flops kept apart by the scan check, the layout picture with the clusters drawn in black, and the cluster map and the steps of a metal-only change in the integration notes. The metal-only change rehearsal (`make rehearsal`, `make rehearsal-signoff`) ran on run 013's first-pass database and again on the release database (run 014): two spare inverters went into the D path of `u_reg_port.state[1]` with no cell moved, and its sign-off run passed `frozen` (base layers, pins, pin order, outline), `equiv`, `lvs`, `drc`, `routing` and `slack` (a partial run of those six checks). `make spare-paths` lists the worst setup paths with their nearest spare cell. `signoff/outline.toml` showed the outline, pins and pin order unchanged against release 1.1's database.
- Own checks, each seen to fail on a bad input: floorplan and scan targets (in CI), utilization, skew and insertion delay, hold-buffer area and the macro clock table with the gate enables (`make check-layout`), chain check and scan-shift simulation (`make scan-check`), SLVT share (`make check-slvt`), four-state reset simulation (`make xcheck`), the power split (`make power-split`), and the checks of the hand-off views (`make views`).

- Release 1.3's metal change (run 015): the specification and interface of `REPORT_MASK` and the new `ID`, with the change's estimate; the RTL, model, case and bench patches in `eco/report_mask/` (the bench patch written from the specification, with `mask`, `maskfull` and `maskflow` joined to existing runs); the gate patch and `make eco-patch`, which routed the change in one attempt with no cell added, removed, resized or moved; the 14 new flip-flops on the scan chains; `make mask-layers`; the review cases R9 to R13 of the release 1.3 review; and CI on the patched copy. `make scan-check`, `check-slvt`, `check-spares` and `xcheck` pass on the change's database and RTL, and the scan and spare checks were seen to fail on bad copies of the release database. `make spare-tests` holds those runs, and passed as one target in 696 s at `38b7115`.
- Release 1.3's release run (run 016): a clean clone built the base from synthesis, and `make signoff` with `--release` made the change and ended `SIGNOFF PASS` (30 checks) and `10 passed, 0 failed` on the own checks. Its hand-off views (`make eco-views VIEWS_RUN=016`) passed 26 of 26 steps (`runs/016-release.rst`; `doc/views_manifest.rst` at `75eb74c` is their manifest).
- Release 1.4's mends in the RTL, specification, model, cases and bench, with a test for each that fails on release 1.3's design (`doc/release_notes.rst`, release 1.4), and the floorplan in release 1.1's outline.
- Release 1.4's layout from synthesis to GDS in a clean clone (run 017), with the setup swap stage after the routing repair (`flow/setup_swap.tcl`), and its first pass: `SIGNOFF PASS` with 28 checks passed, and `7 passed, 0 failed` on the own checks (scan, SLVT, spares, reset X check, layout checks and the macro clock table).
- Release 1.5's mends in the RTL, specification, model, cases and bench: the sync array's energy and peak tests (`rtl/sync_energy.sv`, `rtl/sync_threshold.sv`) and the prefix correlator's span test and strong count (`rtl/prefix_engine.sv`, `rtl/prefix_compare.sv`), with tests `synctone`, `slowchirp`, `pulsetrain`, `radartrain` and `codedpulse`, each of which fails on release 1.4's RTL, tests `codedtail`, `weaktrain` and `offburst`, each of which fails on the first prefix decision's RTL (`5696ade`), and case `weakbursts`, which catches the mutants that an earlier draw left in the window energy and the prefix rounding (`tb/mutants.rst`). The reset X check passes on the RTL (`make xcheck`, 3,032 core and 600 register-side checks), and so does the early sign-off check on run 020's global placement.
- Release 1.5's outline: 388.80 x 196.56 um (76,423 um2), sized by the floorplan stage at 53% for the mended netlist (52.76% in run 020) and frozen in `flow/settings.mk`.

Open:

- Release 1.5's spare reach: in run 020 a buffer lies 20.06 um from the nearest spare cluster against 20 um. The spare stage must plan with a margin, or a scripted ECO must move the cell or add a cluster.
- Release 1.5's sign-off: run 020's first pass and release run (`SIGNOFF_FLAGS=--record` and `--release` with `make signoff`), `make spare-tests`, the hand-off views (`make views`), and the integration notes, macro clock table and views manifest for the new outline. Until then the integration notes (`doc/integration.rst`) describe release 1.3's layout, the last that passed the release bars, and the macro clock table and the views manifest in `doc/` are release 1.4's (run 017). Run 020's core skew is 65.1 ps on the flow's extraction, not yet on sign-off parasitics.
- The bench's RTL runs took 136 s in the function checks at `f137399`, with the layout flow beside them, against an aim of 40 s (release 1.3's release run: 41.4 s; run 017's first pass: 109 s).
- The netlist has 157,031 cells (run 020's synthesis) against the plan's estimate of about 50,000 (the specification gives the measured breakdown and why `LANES` stays at 32).

RTL freeze: from commit `a9ee9a8` on, a change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit message.

Known weaknesses that bear on integration (the full list, with the runs that showed each, is `doc/known_weaknesses.rst`):

- The hand-off Liberty models carry no derates and no minimum clock-to-output, because `write_timing_model` writes neither. One nominal SPEF serves every corner, because the kit's extraction rules hold one model.
- Static IR drop is fed at every M9 strap, the default of `signoff`, and not at bump positions.
- The power figures rest on the kit's fakeram Liberty, which has a typical view only and charges a fixed energy per clock edge, and on the specification's fixed macro power, so they are estimates.
- Scan chains can end on register-port flops, so their `scan_out` bits cross from `reg_clk` in mode `func`. The crossing is listed by pattern with its reason (the port is idle in that mode) and is not verified by `signoff`.
- A report's mask bit is taken when the walker forms the report, so a mask write acts on reports formed from the fourth cycle of `clk` after the write's access cycle, and a report formed before it keeps its bit while it waits for room in the queue.
- A pulse that starts in the first 8.3 us after a core reset is not detected, because the noise floor trains there, and a pulse longer than 1,024 samples (133 us) is closed once the floor has risen to its level.
- The prefix decision of release 1.5 still drops trains of 1 us pulses every 16.7 or 33.3 us at 11 dB and of 1 and 2 us pulses at 9 dB, and low-SNR bursts of 60 kHz symbols lose a few detections against release 1.4's decision (the model study in the known weaknesses).
- `ID` reads 0x52534402 in releases 1.3, 1.4 and 1.5.

## Building

You need the installed tools of this machine: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: `lock`, `design`, bench, coverage and mutants through `signoff`, the flow through global placement with its checks, and `signoff --early` on the placed database |
| `make signoff` | the flow to GDS from a clean checkout, `signoff` on it (`signoff/radar_detector.toml`) with the own checks that need no sign-off parasitics beside it (scan, SLVT, spares, reset X check), then the layout checks on its parasitics (hours; `SIGNOFF_FLAGS=--record` records the figures, `--release` applies the release bars) |
| `make spare-tests` | writes bad and good copies of the final database and shows the scan and spare checks fail and pass on them |
| `make cases` | regenerates `tests/cases/` from `tests/generate_cases.py` |
| `make synth`, `floorplan`, `spares`, `place`, `cts`, `global-route`, `route`, `eco`, `final`, `gds` | the physical flow by stage, in `build/flow/` (`spares` puts the spare clusters in after global placement; `final` runs the routing repair and the setup swap before fill) |
| `make final-report`, `make route-picture` | timing of the final database in both modes at SS and FF on extracted parasitics, and pictures of the layout |
| `make flow-ci`, `make early` | flow through global placement with its checks, and the early sign-off check |
| `make check-layout` | utilization, skew and insertion delay, hold-buffer area and the macro clock table on the final database |
| `make scan-check` | chain check and scan-shift simulation of the final database (`SCAN_DB=` another database) |
| `make check-slvt` | SLVT share (`SLVT_DB=` another database) |
| `make check-spares` | the spare cells against the plan in `flow/spare_plan.tcl`: contents of each cluster, ties, unloaded outputs, flop clocks, placement, dont_touch and the farthest cell from a cluster (`SPARE_CHECK_DB=` another database) |
| `make xcheck` | four-state reset simulation in Icarus |
| `make power-split` | power of a sign-off run (`POWER_SIGNOFF=`) by unit and group, with the access shares of the memories and register banks |
| `make output-hold` | a report, not a check: the least hold slacks at the outputs in mode `func` at FF (`OUTPUT_HOLD_CORNER=ss` for SS), on the sign-off run's parasitics, for the integration notes |
| `make spare-paths` | a report, not a check: the worst setup paths of mode `func` at SS with the spare cell nearest to each, on the sign-off run's parasitics (stops with FAIL on a database without spares) |
| `make views` | hand-off views in `build/views/final/`: netlists with and without supply pins, LEF abstract, SPEF, Liberty at SS, TT and FF (one corner a session), SDC by mode, each read back and checked |

Each stage saves its database in `build/flow/` and is redone only when the content of its inputs changes.

The metal-only changes are not part of this build. Release 1.3's change (`eco/report_mask/`, `eco/report_mask.tcl`, `eco/report_mask.sh`, `signoff/radar_detector_eco.toml`) and release 1.2's rehearsal (`eco/rehearsal.tcl`, `eco/rehearsal.sh`, `signoff/rehearsal.toml`) run at commit `38b7115` with `make eco-source eco-synth eco-patch eco-report` and `make rehearsal rehearsal-signoff`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the memory models |
| `model/` | bit-accurate reference model |
| `tests/` | case generator, generated cases, reset X check |
| `constraints/` | SDC by mode and the frozen pin order |
| `flow/` | synthesis settings and the Tcl stages |
| `eco/` | the metal-only change scripts of releases 1.2 and 1.3, which run at `38b7115` and are not built here |
| `signoff/` | sign-off configurations (`radar_detector.toml` with the common checks in `radar_detector.common.toml`; `radar_detector_eco.toml` and `rehearsal.toml` serve the metal-only changes at `38b7115`), locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and report excerpts |
