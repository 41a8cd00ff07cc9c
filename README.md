# Rigil-RSD radar sensing detector

`radar_detector` is the shared-band radar sensing detector of a 5G radio-unit SoC. It watches eight 20 MHz sub-bands of the 3.5 GHz shared band, drops the LTE and NR bursts of other operators with a cyclic-prefix correlator and a 32-lane primary-sync correlator array, and labels the remaining pulses with a decision tree, so that the radio can vacate for a radar. It is implemented flat in ASAP7 around 19 SRAM macros and is to be signed off at 1.0 GHz at SS (0.63 V, 100 C).

![Final layout of run 009](runs/images/009-final.png)

The design is **not signed off**. Run 009 (flow of commit `2699220`, sign-off configuration of `8f5599c`, RTL with review findings R12 to R14) rebuilt the layout from the floorplan on and ran `make signoff` uninterrupted: the whole `signoff` run ended **SIGNOFF FAIL** with 27 checks passed and one failed, `gatesim`, on one item: bench run `scanmode` fails on the final netlist (it passes on the RTL and the synthesized netlist). The project's own layout checks pass except the insertion delay, 360.5 ps at SS against 350 ps. Setup (+15.9 ps), hold (+6.3 ps), slew, clocks, LVS, DRC, IR drop and the macro clock table all pass. The release run (`--release`) and the hand-off views of this database have not been made. Open items are in `signoff/pending` and below, and run 009's record is `runs/009-closure.rst`.

## Targets and results

Every figure below is from run 009 (flow of commit `2699220`, RTL with review findings R12 to R14): its whole `signoff` run by `make signoff` (`build/signoff/full`, figures in `runs/signoff.csv`) and the project's own checks on its final database, the layout checks with that run's parasitics. Commits after `2699220` change records and documents only. Runs are listed in `runs/index.rst`, and run 009's record is `runs/009-closure.rst`.

| target | specification | result | run |
|---|---|---|---|
| ingress beats in the 90 us window | at least 5,529 | 5,530 | 009, `goals` |
| dropped beats | 0 | 0 | 009, `goals` |
| least idle array cycles in a batch | at least 1 | 324 | 009, `goals` |
| line and branch coverage | 90% each | 99.5%, 99.4% | 009, `coverage` |
| mutants caught | 85% of 30, 70% of 20 | 93.3%, 95.0% of the control mutants | 009, `mutants` |
| synthesized cells | planned about 50,000, at most 150,000 | 137,823 | 009, `size` |
| die area | at most 71,500 um2 | 71,440 um2 | 009 |
| utilization at the floorplan, final | 53%, at most 70% | 52.3%, 54.76% | 009 |
| SLVT share of cells | at most 25% | 10.1% (15,351 of 152,609 cells) | 009, `make check-slvt` |
| scan chains, shift simulation | eight of near-equal length, all flush | 3,201 to 3,202 flops, all 8 flush | 009, `make scan-check` |
| core skew at SS | at most 80 ps | 63.6 ps (`signoff`: 57.6 ps) | 009 |
| insertion delay at SS | at most 350 ps | 360.5 ps | 009 |
| clock-pin slew at TT | at most 60 ps | 47.0 ps | 009, `clocks` |
| hold buffers | under 10% of cell area | 3.51% | 009 |
| global route overflow | 0 | 0 (19.44% of resources) | 009 |
| router markers | 0 | 0 | 009 |
| setup, worst mode and corner | 0 or better | +15.9 ps (func, SS) | 009, `slack` |
| hold, worst mode and corner | 0 or better | +6.3 ps | 009, `slack` |
| max slew, capacitance, port buffers | within the limits, every port | all pass (13 of 13 items) | 009, `electrical` |
| static IR drop, worse rail | at most 3% | 2.26% | 009, `ir` |
| macro clock table | every macro path closed at SS and FF in both modes | every path closed; least setup in +15.9 ps (window memory 2, SS), least hold in +10.2 ps (FF) | 009, `make check-layout` |
| LVS, DRC, equivalence, crossings, structure | clean | clean: `lvs`, `drc` (152 of 760 windows drawn at random), `equiv`, `crossings`, `structure` pass | 009 |
| power at TT over the workload window | - | 155.1 mW | 009, `power` |

The whole `signoff` run of run 009 passed `lock`, `size`, `structure`, `design`, `bench`, `coverage`, `equiv`, `lvs`, `crossings`, `rtl`, `drc`, `electrical`, `parasitics`, `slack`, `corners`, `mutants`, `power`, `exceptions`, `constrained`, `clocks`, `sdc`, `grid`, `ir`, `placement`, `macros`, `routing` and `goals`; found nothing to judge for `frozen`, `antenna`, `rebuilt`, `levels` and `faults`; wrote 18 figures to `runs/signoff.csv` (`record`); and failed `gatesim` on `final/test=scanmode`. Its excerpts are in `runs/009-closure.rst`. Run 008's skew (44.7 ps) and insertion delay (242.4 ps) were read from a SPEF in which the tree's nets shared their buffers' names, so part of the tree's parasitics was not read; run 009's figures, with names of their own, replace them.

## Status

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review table with R1 to R14 (`doc/design_review.rst`), the macro clock scheme (`doc/macro_clocks.rst`), integration notes (`doc/integration.rst`) and the macro clock table (`doc/macro_clock_table.rst`, run 009).
- Reference model (`model/rsd_model.py`) and test-case generator (`tests/generate_cases.py`), with seven cases in `tests/cases/`.
- Full RTL at 32 lanes, with the fixes of review cases 4 to 6 (R12 to R14). The bench passes on the RTL and on the synthesized and final netlists, and meets the three locked workload goals, the coverage bars and the mutant bars.
- Constraints for the `func` and `shift` modes, the frozen pin order, and the flow from synthesis to GDS as make stages: floorplan, placement with scan stitching, the own clock tree (`flow/clock_tree.tcl`) with the scheduled macro branch, global and detailed routing, ECO, fill, KLayout stream-out.
- Clock tree (run 008): a root at the `clk` pin, a grid trunk on M5 to M7 with doubled spacing, equal-load taps, gates upsized to stand in for a stage, no delay buffers. On run 009's final database with sign-off's parasitics, skew meets the specification (63.6 ps) and every clock-pin slew meets 60 ps at TT (47.0 ps); insertion delay misses (see Open).
- Macro clock leads derived from run 008's macro clock table (100 ps, 90 ps for the tree memory, 20 ps for the window memories), which closed hold into the delay lines at FF.
- The ECO stage (run 009): a round per mode, each on a SPEF from a session of its own, timing SS, TT and FF. It legalizes only new and resized cells, gives unchanged nets their guides back, unroutes every signal net and routes all of them along their guides, which avoids the router's stop (DRT-1231) of run 008. The `shift` round repairs hold to 10 ps.
- Own checks, each seen to fail on a bad input: floorplan and scan targets (in CI), utilization, skew and insertion delay, hold-buffer area and the macro clock table (`make check-layout`), chain check and scan-shift simulation (`make scan-check`), SLVT share (`make check-slvt`), four-state reset simulation (`make xcheck`), and the checks of the hand-off views (`make views`).

Open:

- `gatesim` fails on `final/test=scanmode` from all four starts (`signoff/pending`). The run shifts ones and zeros through the chains with the core running; on the final netlist, where the chains exist, every flop then takes scan data and the bench's stream monitors see garbage reports and capture beats (`unexpected report ffffffffffffff7e`, `capture_tlast is 1 on beat 0`). The synthesized netlist has no chains and passes. The likely cause is in the bench, whose monitors are not masked while `scan_enable` is high; this has not been confirmed, and no fix has been made or run.
- Insertion delay 360.5 ps at SS against 350 ps (`make check-layout`, `signoff/pending`); skew is 63.6 ps. Per stage: root 9.7, centre 50.8, quadrants 115.3 to 122.9, regions 175.7 to 186.4, taps 214.0 to 229.8, leaves 268.4 to 325.1, flops 297.0 to 360.5 ps. The trunk takes 180 ps to the regions where run 008's figures, read from a SPEF that lost part of the tree's parasitics, showed 95 ps. No attempt on the real figure has been made yet.
- Release 1.0 has not been made: no `--release` run, and no views or manifest from run 009's database (`make views` was not run; `doc/views_manifest.rst` is still run 007's). `doc/integration.rst` and `doc/release_notes.rst` carry run 009's figures where they are given.
- The netlist has 137,823 cells against the plan's estimate of about 50,000 (the specification gives the measured breakdown and why `LANES` stays at 32).

RTL freeze: from commit `a9ee9a8` on, a change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit message.

Known weaknesses:

- The sync array's detection compares |c_re| + |c_im| with an absolute threshold and is not normalised by the window's power, so its margin against strong pulses rests on the quantizer shift.
- The coincidence mask is exact only while the two sub-band groups' beats interleave.
- A 15 kHz prefix detection 549 to 562 samples after a pulse can drop it or not depending on timing (specification, Judging).
- Judge, capture-freeze and queue timing in the model are estimates, so back-pressure cases are checked by counts, not by exact reports.
- Mutants that survive the sign-off draw are listed in `tb/mutants.rst` with a test that now catches each or the reason why no bench run can reach it (12 and 107 of the first draw, 12 of the second; 91 is set aside by the check's rule).
- Four lines and a few branches stay uncovered: two same-cycle coincidences in `capture_buffer.sv` and `pulse_classifier.sv` that the bench cannot time, the default arm of a state case, and counter saturation at 2^32.
- The bench's RTL runs took 58 s in all in run 009's sign-off run and 40 s in a clean-clone CI run (`signoff` notes that over 40 s makes gatesim and mutants slow), against an aim of 40 s.
- Yosys stopped once with a segmentation fault in `OPT_CLEAN` (run 008) and passed on the same command at the same commit; the cause was not found.
- The scan-shift simulation has no delays, so it shows function only. Shift timing at 100 MHz is judged by `signoff` in mode `shift`.
- Scan chain 4 ends on a register-port flop, so `scan_out[4]` crosses from `reg_clk` in mode `func`. The crossing is listed with its reason (the port is idle in that mode) and is not verified by `signoff`.
- The hand-off Liberty models carry no derates and no minimum clock-to-output, because `write_timing_model` writes neither. One nominal SPEF serves every corner, because the kit's extraction rules hold one model.
- Static IR drop is fed at every M9 strap, the default of `signoff`, and not at bump positions.
- Every SPEF that the flow reads comes from `flow/extract.tcl` in a session of its own, because in-session extraction misled the flow twice (run 006's record). The flow's SPEF still reads hold up to 5.5 ps better than sign-off's parasitics (run 009, mode `shift` at TT), so the ECO keeps margins of 5 ps (`func`) and 10 ps (`shift`).
- The ECO now routes every net again (about 30 minutes a round on 14 threads), because routing only the changed nets stopped the router (DRT-1231, run 008) on a pin of an unchanged net; the cause inside the router was not found.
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
