Run 017: release 1.4's layout from synthesis, and its first pass
================================================================

Run 017 lays out release 1.4's RTL, which mends seven faults of release 1.3 (release notes, release 1.4), from synthesis in a clean clone with an empty build folder, and signs it off with ``SIGNOFF_FLAGS=--record SIGNOFF_RUN=017 make signoff``. The mends change the prefix correlator's arithmetic and add a skip map, so no metal-only change on the spares covers them.

Synthesis and the outline
-------------------------

The first synthesis, at ``662963e``, kept one bit for each of the last 256 batches of every sub-band in the skip map. It gave 152,243 cells, over the ``size`` check's limit of 150,000 (1.5 times the planned 100,000), and the core sized at 53% gave a die of 384.48 x 194.40 um (74,743 um2) against the limit of 71,500 um2:

.. code-block:: text

   1_synth: 152243 cells, 10.9% SLVT
   Core: 380.16 x 190.08 um, aspect 2.00, utilization 52.4%

``075e08c`` fixes the core at release 1.1's 369.36 x 185.76 um (``CORE_WIDTH``, ``CORE_HEIGHT``), the outline that the limit's derivation keeps for late changes. ``daa8fab`` shrinks the skip map to the last 16 batches and the latest older skip per sub-band, which the judge's bounded wait makes exact (specification, report table). That stage was stopped in global routing and the flow started again from synthesis:

.. code-block:: text

   1_synth: 139700 cells, 16.7% SLVT
   Core: the frozen outline replaces the sized core of 371.52 x 185.76 um
   Core: 369.36 x 185.76 um, aspect 1.99, utilization 53.0%

The SLVT share of the synthesized netlist rose from 10.9% to 16.7% with the same synthesis settings. The cause was not looked for; the limit of 25% is judged on the placed database by ``make check-slvt``.

Stages
------

All figures are at SS. Placement uses ideal clocks with 30 ps of setup uncertainty, the later stages propagated clocks, and every stage from detailed routing on reads the flow's own extraction (``flow/extract.tcl``).

==========================  ==========================  ==============================
stage                       release 1.2 (run 013)       run 017
==========================  ==========================  ==============================
detailed placement          -4.68 ps, TNS -5.05 ps      -1.37 ps, TNS -1.4 ps
clock tree (after repair)   -27.30 ps setup             -5.61 ps setup
global route (final route)  -47.75 ps, TNS -3,478 ps    -10.58 ps
detailed route, SPEF        -13.0 ps setup, -3.6 ps     +2.2 ps setup, -2.9 ps hold
(ECO's first state)         hold at FF                  at FF, 76 slew misses
after the ECO and repair    -                           -0.2 ps setup, +3.3 ps hold at FF
after the setup swap        -                           +11.3 ps setup, +3.3 ps hold at FF
==========================  ==========================  ==============================

The worst path at placement and after the clock tree is the prefix sample count in the front end (``u_front_end.prefix_count_q[23]``), whose carry chain of OR3 cells crosses a long buffered wire; at placement before the skip map shrank it read -36.9 ps at 56% utilization. Global route ended with no overflow. Detailed routing ended with no violation after its optimization iterations, with a peak of 24.2 GB.

Global route (``5_1_global_route``), resources and overflow by layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   M1                   0             0            0.00%             0 /  0 /  0
   M2             1395303        588304           42.16%             0 /  0 /  0
   M3             1928800        676029           35.05%             0 /  0 /  0
   M4             1482025        397790           26.84%             0 /  0 /  0
   M5             1569935         93265            5.94%             0 /  0 /  0
   M6             1151699        141136           12.25%             0 /  0 /  0
   M7             1164274          1303            0.11%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          8692036       1897827           21.83%             0 /  0 /  0

Stage times in the clean clone ``/work/release14`` (``build/flow/logs/times.txt``; the flow pins 8 threads a stage and 14 for detailed routing and the ECO). Synthesis to the ECO's func round ran at ``daa8fab`` with the bench and mutant checks of this release beside the flow; the shift round, the routing repair and the stages after it ran alone on the machine:

.. code-block:: text

   1_synth: 590 s
   2_floorplan: 57 s
   3_1_global_place: 256 s
   3_1_spares: 136 s
   3_2_detail_place: 561 s
   4_cts: 688 s
   4_cts_shift: 187 s
   5_1_global_route: 1464 s
   5_2_detail_route: 4311 s
   5_3_extract_route: 105 s
   5_3_eco_func: 4565 s
   5_3_extract_func: 117 s
   5_3_eco_shift: 4103 s
   5_4_drc_repair: 456 s
   5_5_extract_repair: 147 s
   5_5_setup_swap: 423 s
   6_final: 65 s
   6_final_extract: 151 s
   6_final_report_func: 251 s
   6_final_report_shift: 236 s

Detailed routing took 4,311 s against 1,511 s in run 014, the ECO's func round 4,565 s against 1,915 s, and its shift round, alone on the machine, 4,103 s against 1,867 s. So the machine of this run (15 cores of a 2.0 GHz Xeon) routes about half as fast as run 014's, and the checks beside the first two stages added to that. The shift round's first start was stopped during its route; it ran again from its input, the func round's database and SPEF, which ``make`` had kept, with the same command as the Makefile's. The first ``6_final`` and its reports, before the setup swap existed, are in the list above the swap's lines.

The ECO
-------

.. code-block:: text

   ECO func: before (ss setup, ss hold, tt setup, tt hold, ff setup, ff hold, slew misses, capacitance misses): 2.2 17.7 185.0 9.0 253.9 -2.9 76 0
   [INFO RSZ-0034] Found 109 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 10 instances.
   [INFO RSZ-0038] Inserted 191 buffers in 104 nets.
   [INFO RSZ-0046] Found 62 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 24 hold buffers.
   ECO func: 432 nets changed
   ECO func: 154181 nets unrouted, to be routed again
   [INFO DRT-0199]   Number of violations = 0.
   ECO shift: before (ss setup, ss hold, tt setup, tt hold, ff setup, ff hold, slew misses, capacitance misses): 3735.6 18.2 4501.9 9.5 4957.4 3.0 1 0
   [INFO RSZ-0038] Inserted 20 buffers in 11 nets.
   [INFO RSZ-0046] Found 306 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 305 hold buffers.
   ECO shift: 641 nets changed
   ECO shift: 154297 nets unrouted, to be routed again
   [INFO DRT-0199]   Number of violations = 0.

Each round routes every signal net again along its guides (``flow/eco.tcl``), so its repair times the changed nets on estimates and cannot see the route that it makes. The shift round's hold count is against its margin of 10 ps. The shift round's route ended with 1,101,851 um of wire and a peak of 34.6 GB. The routing repair (``flow/drc_repair.tcl``) read 19 markers in tiles of 21.3 um and none that showed at every tile size, and passed the database through.

The setup swap
--------------

On the repaired database's SPEF, mode ``func`` read -0.2 ps at SS. The worst path ran from the flop ``_245085_``, which synthesis left unnamed, through a chain of 14 buffers that each drive 10 loads (about 560 ps), then an RVT ``OA211x2`` (128 ps, behind a 120 ps slew) and an ``OR3x1`` into ``u_classifier.u_map.partial[8]``; its launch clock arrives 62 ps after the capture clock. The new stage ``flow/setup_swap.tcl`` (``16af91a``) swaps the combinational cells of every path of mode ``func`` below 10 ps at any corner from LVT or RVT to SLVT, and undoes a swap that leaves a hold path through the cell below 5 ps. The flavours share footprint and pins, so no wire moved:

.. code-block:: text

   Swap: before (ss setup, ss hold, tt setup, tt hold, ff setup, ff hold): -0.2 23.1 187.6 13.9 255.8 3.3
   Swap: round 1, 28 cells swapped: 4.9 23.1 187.6 13.9 255.8 3.3
   Swap: round 2, 11 cells swapped: 11.3 23.1 187.6 13.9 255.8 3.3
   Swap: 39 cells swapped to SLVT, 0 swaps undone for hold

The buffer chain is the larger part of the path and stays as it is; it is listed with the known weaknesses as the first place to look when a later change makes this path worse.

Final timing
------------

On the final database's own extraction (``build/flow/reports/6_final_timing_func.rpt``) every check of mode ``func`` and ``shift`` is met at SS and FF. The worst setup endpoints of group ``clk`` at SS and the worst hold endpoints at FF in mode ``func``:

.. code-block:: text

   max_delay/setup group clk
   u_classifier.u_map.partial[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1215.34 1204.00   11.34 (MET)
   u_classifier.u_map.partial[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1210.07 1198.56   11.51 (MET)
   u_classifier.u_map.partial[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1214.64 1203.02   11.62 (MET)
   u_classifier.u_map.partial[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1212.35 1198.94   13.41 (MET)
   u_classifier.u_map.partial[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1206.35 1192.50   13.85 (MET)
   u_classifier.u_map.partial[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1212.29 1198.27   14.02 (MET)
   u_front_end.prefix_count_q[23]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1208.87 1194.12   14.75 (MET)
   min_delay/hold group clk
   u_capture.g_bank[0].u_capture_ram.u_ram/wd_in[84] (fakeram_256x128)  236.88  240.16    3.28 (MET)
   u_front_end.u_halfband.first_history_q[1][635]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  211.47  215.92    4.44 (MET)
   u_front_end.u_halfband.first_history_q[0][59]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  210.00  214.64    4.63 (MET)

The worst setup endpoints are the mark map's partial sums behind the buffer chain above, and the prefix sample count. The final database holds 153,247 cells, 19 macros and 1,793 spare cells in 99 clusters; ``report_design_area`` reads 38,106 um2 at 56% (macros included).

Checks before the final database
-------------------------------

- ``make flow-ci`` on this clone's placed database passed (``check_floorplan: all passed``, chains of 3,204 and 3,205 flops).
- ``signoff run signoff/radar_detector.toml --early build/flow/3_1_global_place.odb`` passed ``lock``, ``placement``, ``exceptions``, ``constrained`` and ``sdc`` (``SIGNOFF PARTIAL``, as an early run is).
- ``signoff run signoff/radar_detector.toml --only lock,design,bench,coverage,mutants`` at ``d9afec4`` passed: lines 99.6%, branches 99.4%, mutants 86.7% and 90.0% (``tb/mutants.rst``). The bench's RTL runs took 93 s with the flow beside them.

First pass
----------

``SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record SIGNOFF_RUN=017 make signoff`` ran in the clone at ``16af91a`` (which adds the setup swap; its other commits after ``daa8fab`` change no input of the flow's stages). It found every stage up to date, ran ``signoff run signoff/radar_detector.toml -j 12 --record`` with the project's own checks beside it, and then the layout checks on the sign-off run's parasitics.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 90 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  structure    6 of 6 items passed, 117 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  bench        16 of 16 items passed, 335 s
   PASS  coverage     3 of 3 items passed, 364 s
   PASS  crossings    8 of 8 items passed, 707 s
   PASS  lvs          7 of 7 items passed, 1173 s
   PASS  grid         7 of 7 items passed, 1325 s
   PASS  gatesim      24 of 24 items passed, 2848 s
   PASS  rtl          6 of 6 items passed, 2914 s
   PASS  drc          3 of 3 items passed, 3401 s
   PASS  mutants      2 of 2 items passed, 3696 s
   PASS  power        4 of 4 items passed, 4811 s
   PASS  placement    4 of 4 items passed, 5898 s
   PASS  macros       19 of 19 items passed, 6237 s
   PASS  electrical   13 of 13 items passed, 6701 s
   PASS  parasitics   3 of 3 items passed, 6712 s
   PASS  slack        42 of 42 items passed, 6721 s
   PASS  corners      11 of 11 items passed, 6721 s
   PASS  ir           2 of 2 items passed, 8113 s
   PASS  exceptions   3 of 3 items passed, 9065 s
   PASS  constrained  19 of 19 items passed, 9066 s
   PASS  clocks       13 of 13 items passed, 9067 s
   PASS  sdc          21 of 21 items passed, 9068 s
   PASS  routing      5 of 5 items passed, 9473 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS radar_detector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff`` ended ``SIGNOFF PASS``: 28 checks passed, none failed, and ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge. ``record`` wrote the run's 18 main figures to ``runs/signoff.csv`` under ``radar_detector`` in place of release 1.2's rows (a first pass compares nothing); the release run compares its figures with these.

Figures of the sign-off run (``build/signoff/full``):

- Setup, worst over every path group: +11.3 ps in mode ``func`` at SS (+189.6 ps at TT, +259.7 ps at FF), +3,797.1 ps in mode ``shift`` at SS.
- Hold: +3.3 ps at FF in both modes (+13.9 ps at TT, +23.1 ps at SS in ``func``), at the capture bank 0 input ``wd_in[84]``, as in the flow's final report.
- Bench: 16 of 16 runs, which took 109 s in all, against the aim of 40 s (release 1.3's release run: 41.4 s, on run 016's machine). Coverage: lines 99.6%, branches 99.4%. Mutants: 93.3% of all with the extra benches (90.0% by the design's own bench alone, which is what binds at a release) and 90.0% of the control mutants; the survivors are 10 and 12 of all and 91 and 109 of the control mutants (``tb/mutants.rst``), and mutant 28 is caught by ``minlevel``.
- ``gatesim`` 24 of 24 on the synthesized and the final netlist, ``equiv``, ``rtl``, ``lvs`` 7 of 7, ``drc`` 3 of 3 (on 152 of the die's 760 windows, as the check draws them) and ``crossings`` 8 of 8.
- Power at TT over the workload window (92,893 to 182,883 ns): 116.2 mW (internal 61.4, switching 25.1, leakage 2.9 mW; macros 37.0 mW, clock 19.8 mW), against the goal of 141.5 mW (release 1.3: 115.2 mW). The workload goals: 5,530 ingress beats, no dropped beat, at least 324 idle array cycles in every batch.
- Static IR drop: 1.81% on VDD (12.7 mV) and 1.71% on VSS, against 3%.
- Clocks, as ``signoff`` figures them: skew 50.5 ps and latency 269.4 ps at SS, clock-pin slew 39.1 ps, port skew 29.3 ps. The own layout check reads 57.3 ps of skew and 325.5 ps of insertion delay (below).
- Areas: die 71,029 um2 (373.68 x 190.08 um), core 68,612 um2, standard cells 22,672 um2, macros 15,186 um2; 155,040 placed cells, 25,646 registers; utilization 55.54%.
- Wire: 1,101,851 um (M2 291,627, M3 405,009, M4 271,857, M5 53,152, M6 79,471, M7 735 um), 1,619,358 vias; router and routing check with no violation.
- Exceptions: 13, covering 278 of 132,090 timed endpoints (release 1.2: 240 of 131,952), with max delays summing to 16 ns.

Own checks
----------

.. code-block:: text

   scan_chains: PASS 8 chains, lengths 3204 to 3205, 25638 scan flops, 0 used spare flops, 139 spare flops off the chains
   scan_shift: PASS 8 chains shifted 3333 bits each
   === scan passed in 954 s
   slvt_share: 25044 of 155040 cells are SLVT, 16.2% (limit 25%)
   === slvt passed in 42 s
   === spares passed in 60 s
   reset_xcheck: reading 38 sources from rtl with yosys
   reset_xcheck: compiling with iverilog
   reset_xcheck: simulating
   reset_xcheck: both resets asserted from an unknown start
   reset_xcheck: rst_n released after 8 cycles of clk
   reset_xcheck: reg_rst_n released after 8 cycles of reg_clk
   reset_xcheck: 3032 core and 600 register-side checks, 0 failures
   XCHECK PASS
   === xcheck passed in 87 s
   === signoff passed in 8358 s
   utilization: floorplan 52.83% (target 53.0% within 1.0 points) ok
   utilization: final 55.54% (at most 70.0%) ok
   === utilization passed in 21 s
   hold_buffers: 696.2 um2 of 22920.1 um2 standard-cell area, 3.04% (under 10%) ok
   === hold_buffers passed in 16 s
   clock_skew: skew 57.3 ps (at most 80 ps) ok
   clock_skew: insertion delay 325.5 ps (at most 350 ps) ok
   === clock_skew passed in 184 s
   macro_clock_table: 76 rows written to build/signoff/layout/macro_clock_table.rst
   macro_clock_table: PASS
   === macro_clock_table passed in 196 s
   layout_checks: 4 passed, 0 failed
   === layout passed in 426 s
   === macro-table passed in 0 s
   7 passed, 0 failed

The time on the ``signoff`` line is the wait after the other own checks had ended. The macro clock table (``doc/macro_clock_table.rst``, run 017) has 76 rows: least setup into a macro +21.8 ps (tree memory, SS), least hold into one +3.3 ps (capture bank 0, FF), least gate enable setup +34.8 ps (window memory 1, SS). The 9,550 hold buffers take 696.2 um2, 3.04% of the standard-cell area.

Views
-----

After the first pass, the clone was brought forward to ``cab39fa``, which commits this run's figures, macro clock table and index row, none of them an input of the flow or of ``signoff``. ``make views VIEWS_RUN=017 VIEWS_REPORT=build/signoff/full/report.json`` then wrote and read back the hand-off views of the final database: ``views: PASS, 26 steps in 1116 s``. Its manifest, copied to ``doc/views_manifest.rst``, ties the database (SHA-256 ``0f33711a...``) to the sign-off report of this run.

.. image:: images/017-final.png
   :width: 100%

The picture shows the final layout of this run: the 19 macros in the top row, the units in colour, and the 99 spare clusters drawn in black.
