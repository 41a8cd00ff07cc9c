# Rigil-RSD radar sensing detector

`radar_detector` is the shared-band radar sensing detector of a 5G radio-unit SoC. It watches eight 20 MHz sub-bands of the 3.5 GHz shared band, drops the LTE and NR bursts of other operators with a cyclic-prefix correlator and a 32-lane primary-sync correlator array, and labels the remaining pulses with a decision tree, so that the radio can vacate for a radar. It is implemented flat in ASAP7 around 19 SRAM macros and signed off at 1.0 GHz at SS (0.63 V, 100 C).

![Final layout of run 010](runs/images/010-final.png)

The design is **signed off: release 1.0**. Run 010 (flow, RTL, bench and sign-off configuration of commit `e4f04cf`) took run 009's routed database through the ECO with the clock tree in SLVT and a routing repair stage, and `SIGNOFF_FLAGS=--release make signoff` ran uninterrupted at that commit: its `signoff` run, the release run, ended **SIGNOFF PASS** with 29 checks passed and none failed, and the project's own checks pass on the same database. `signoff/pending` is empty. Release 1.0 is commit `e4f04cf`; its release notes are `doc/release_notes.rst` and its integration notes `doc/integration.rst`. Run 010's record is `runs/010-release.rst`.

## Targets and results

Every figure below is from run 010 (flow of commit `e4f04cf`, RTL with review findings R12 to R14): its release run by `make signoff` (`build/signoff/full`) and the project's own checks on its final database, the layout checks with that run's parasitics. Commits after `e4f04cf` change records and documents only, and the generated macro clock table and views manifest. Runs are listed in `runs/index.rst`, and run 010's record is `runs/010-release.rst`.

| target | specification | result | run |
|---|---|---|---|
| ingress beats in the 90 us window | at least 5,529 | 5,530 | 010, `goals` |
| dropped beats | 0 | 0 | 010, `goals` |
| least idle array cycles in a batch | at least 1 | 324 | 010, `goals` |
| line and branch coverage | 90% each | 99.5%, 99.4% | 010, `coverage` |
| mutants caught | 85% of 30, 70% of 20 | 93.3%, 95.0% of the control mutants | 010, `mutants` |
| synthesized cells | planned about 50,000, at most 150,000 | 137,823 | 010, `size` |
| die area | at most 71,500 um2 | 71,440 um2 | 010 |
| utilization at the floorplan, final | 53%, at most 70% | 52.3%, 54.74% | 010 |
| SLVT share of cells | at most 25% | 11.0% (16,721 of 152,470 cells) | 010, `make check-slvt` |
| scan chains, shift simulation | eight of near-equal length, all flush | 3,201 to 3,202 flops, all 8 flush | 010, `make scan-check` |
| core skew at SS | at most 80 ps | 52.3 ps (`signoff`: 46.3 ps) | 010 |
| insertion delay at SS | at most 350 ps | 309.4 ps | 010 |
| clock-pin slew at TT | at most 60 ps | 44.6 ps | 010, `clocks` |
| hold buffers | under 10% of cell area | 3.46% | 010 |
| global route overflow | 0 | 0 (19.44% of resources) | 009 |
| router and routing-check markers | 0 | 0 | 010, `routing` |
| setup, worst mode and corner | 0 or better | +29.1 ps (func, SS) | 010, `slack` |
| hold, worst mode and corner | 0 or better | +5.0 ps (FF) | 010, `slack` |
| max slew, capacitance, port buffers | within the limits, every port | all pass (13 of 13 items) | 010, `electrical` |
| static IR drop, worse rail | at most 3% | 2.26% | 010, `ir` |
| macro clock table | every macro path closed at SS and FF in both modes | every path closed; least setup in +29.5 ps (window memory 2, SS), least hold in +10.4 ps (window memory 3, FF) | 010, `make check-layout` |
| LVS, DRC, equivalence, crossings, structure | clean | clean: `lvs`, `drc`, `equiv`, `crossings`, `structure` pass | 010 |
| power at TT over the workload window | - | 157.3 mW | 010, `power` |

The release run of run 010 passed `lock`, `size`, `structure`, `design`, `bench`, `placement`, `equiv`, `coverage`, `crossings`, `grid`, `lvs`, `gatesim`, `rtl`, `drc`, `mutants`, `macros`, `electrical`, `parasitics`, `slack`, `corners`, `exceptions`, `constrained`, `clocks`, `sdc`, `power`, `routing`, `ir`, `goals` and `record` (20 figures within 2% of `runs/signoff.csv`, written by run 010's first pass), and found nothing to judge for `frozen`, `antenna`, `rebuilt`, `levels` and `faults`. Its excerpts are in `runs/010-release.rst`. Run 010's first pass (commit `67e608c`, before the routing repair) failed only `routing`, on one Corner_Spacing marker that the router had not reported.

## Status

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review table with R1 to R14 (`doc/design_review.rst`), the macro clock scheme (`doc/macro_clocks.rst`), integration notes (`doc/integration.rst`), release notes (`doc/release_notes.rst`) and the macro clock table (`doc/macro_clock_table.rst`, run 010).
- Reference model (`model/rsd_model.py`) and test-case generator (`tests/generate_cases.py`), with seven cases in `tests/cases/`.
- Full RTL at 32 lanes, with the fixes of review cases 4 to 6 (R12 to R14). The bench passes on the RTL and on the synthesized and final netlists (run `scanmode` shifts zeros, ones and zeros through the final netlist's chains), and meets the three locked workload goals, the coverage bars and the mutant bars.
- Constraints for the `func` and `shift` modes, the frozen pin order, and the flow from synthesis to GDS as make stages: floorplan, placement with scan stitching, the own clock tree (`flow/clock_tree.tcl`) with the scheduled macro branch, global and detailed routing, ECO, routing repair, fill, KLayout stream-out.
- Clock tree: a root at the `clk` pin, a grid trunk on M5 to M7 with doubled spacing, equal-load taps, gates upsized to stand in for a stage, no delay buffers; built in LVT, and put in SLVT by the ECO on the routed database. On run 010's final database with sign-off's parasitics, skew 52.3 ps, insertion delay 309.4 ps at SS and clock-pin slew 44.6 ps at TT meet the specification.
- The ECO stage: a round per mode, each on a SPEF from a session of its own, timing SS, TT and FF; it routes every net again along its guides. The routing repair stage routes again the nets of the sign-off routing check's markers (`DRC_REPAIR_NETS`).
- Own checks, each seen to fail on a bad input: floorplan and scan targets (in CI), utilization, skew and insertion delay, hold-buffer area and the macro clock table (`make check-layout`), chain check and scan-shift simulation (`make scan-check`), SLVT share (`make check-slvt`), four-state reset simulation (`make xcheck`), and the checks of the hand-off views (`make views`).

Open:

- The hand-off views are built by `make views` from the release database (run 010: 26 steps passed in 733 s, manifest `doc/views_manifest.rst`); only the manifest is committed.
- The netlist has 137,823 cells against the plan's estimate of about 50,000 (the specification gives the measured breakdown and why `LANES` stays at 32).

RTL freeze: from commit `a9ee9a8` on, a change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit message.

Known weaknesses:

- The sync array's detection compares |c_re| + |c_im| with an absolute threshold and is not normalised by the window's power, so its margin against strong pulses rests on the quantizer shift.
- The coincidence mask is exact only while the two sub-band groups' beats interleave.
- A 15 kHz prefix detection 549 to 562 samples after a pulse can drop it or not depending on timing (specification, Judging).
- Judge, capture-freeze and queue timing in the model are estimates, so back-pressure cases are checked by counts, not by exact reports.
- Mutants that survive the sign-off draw are listed in `tb/mutants.rst` with a test that now catches each or the reason why no bench run can reach it (12 and 107 of the first draw, 12 of the second; 91 is set aside by the check's rule).
- Four lines and a few branches stay uncovered: two same-cycle coincidences in `capture_buffer.sv` and `pulse_classifier.sv` that the bench cannot time, the default arm of a state case, and counter saturation at 2^32.
- The bench's RTL runs took 58.8 s in all in run 010's release run (47 s in its first pass, 58 s in run 009's), against an aim of 40 s (`signoff` notes that over 40 s makes gatesim and mutants slow).
- Yosys stopped once with a segmentation fault in `OPT_CLEAN` (run 008) and passed on the same command at the same commit; the cause was not found.
- The scan-shift simulation and bench run `scanmode` have no delays, so they show function only. Shift timing at 100 MHz is judged by `signoff` in mode `shift`.
- Scan chains 1 to 4 end on register-port flops, so `scan_out[1]` to `scan_out[4]` cross from `reg_clk` in mode `func`. The crossing is listed with its reason (the port is idle in that mode) and is not verified by `signoff`.
- The hand-off Liberty models carry no derates and no minimum clock-to-output, because `write_timing_model` writes neither. One nominal SPEF serves every corner, because the kit's extraction rules hold one model.
- Static IR drop is fed at every M9 strap, the default of `signoff`, and not at bump positions.
- Every SPEF that the flow reads comes from `flow/extract.tcl` in a session of its own. The flow's SPEF read shift hold up to 5.5 ps better than sign-off's parasitics (run 009, mode `shift` at TT), so the ECO keeps margins of 5 ps (`func`) and 10 ps (`shift`).
- The ECO routes every net again (about 30 minutes a round on 14 threads), because routing only the changed nets stopped the router (DRT-1231, run 008) on a pin of an unchanged net. The routing repair stage routes only a few nets and met the same stop on the same pin (`u_array.u_threshold.drain_batch_q[12]/SE`), so that pin's net is routed again with them; the cause inside the router was not found.
- The ECO's router ended with no marker, and the sign-off routing check still found one (run 010's first pass, Corner_Spacing on M4). The routing repair names the nets by hand from that report, so a change upstream of the ECO needs its list checked again.
- The clock tree is built in LVT and swapped to SLVT after routing, so the clock-tree stage's hold repair sees a slower tree than the final one, and the ECO repairs the difference (163 hold buffers in run 010).
- Global route's incremental route after the repairs ended with overflow in run 009 where a fresh route of the same placement had none; the stage now routes the repaired placement again from scratch, and where the incremental overflow lay was not found.
- A stage's digest holds the paths of its inputs, so a copy of `build/flow` under another name rebuilds from synthesis.

## Building

You need the installed tools of this machine: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, flow through global placement with its checks, `signoff --early` on the placed database |
| `make signoff` | the whole flow to GDS from a clean checkout, `signoff` on the whole design with the own checks that need no sign-off parasitics beside it, then the layout checks on its parasitics (hours; `SIGNOFF_FLAGS=--record` records the figures) |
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
