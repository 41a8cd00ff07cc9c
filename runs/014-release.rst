Run 014: release run of release 1.2 from a clean clone
======================================================

Run 014 is the release run of release 1.2. A clean clone of the repository, beside the project's locked files, with a new, empty ``build`` folder, built the flow and ran::

   SIGNOFF_FLAGS=--release SIGNOFF_RUN=014 make signoff

which ran ``signoff run signoff/radar_detector.toml -j 8 --release`` with the project's own checks beside it, and then the layout checks on the sign-off run's parasitics.

How the clone was built
-----------------------

The clone was made at ``506d63b``, the commit of run 013's second first pass, so that its flow could start while that pass ran, and ``make route`` built synthesis to detailed routing in the empty build folder. The kernel stopped the first detailed route for memory, 11 minutes in, beside the first pass's sign-off run; ``make route`` started it again alone once that run had ended. When the first pass had passed and ``f7a7de9`` had committed its figures (``runs/signoff.csv`` and ``doc/macro_clock_table.rst``, neither of them an input of the flow), the clone was brought forward to ``f7a7de9`` and ``SIGNOFF_FLAGS=--release SIGNOFF_RUN=014 make signoff`` ran the ECO rounds, the routing repair, fill, GDS, reports and pictures, and the sign-off. Every stage's inputs, and so every stage's digest, are the same at both commits, and every stage database equals the first pass's byte for byte (below), so a clean clone of ``f7a7de9`` running the whole flow in one ``make signoff`` runs the same stages on the same inputs (``make`` redoes a stage only when its inputs' content changes).

Flow
----

Stage times on 15 cores (``build/flow/logs/times.txt``; the flow pins 8 threads a stage and 14 for detailed routing and the ECO):

.. code-block:: text

   1_synth: 263 s
   2_floorplan: 30 s
   3_1_global_place: 92 s
   3_1_spares: 47 s
   3_2_detail_place: 302 s
   4_cts: 414 s
   4_cts_shift: 112 s
   5_1_global_route: 847 s
   5_2_detail_route: 1511 s
   5_3_extract_route: 69 s
   5_3_eco_func: 1915 s
   5_3_extract_func: 75 s
   5_3_eco_shift: 1867 s
   5_4_drc_repair: 226 s
   6_final: 34 s
   6_final_extract: 70 s
   6_final_report_func: 145 s
   6_final_report_shift: 172 s

The stages took 8,191 s in all (the detailed route's time is its second start's). Each stage's database of the clone equals the one in the first pass's build folder byte for byte (SHA-256 of ``2_floorplan``, ``3_1_global_place``, ``3_1_spares``, ``3_2_detail_place``, ``4_cts``, ``5_1_global_route``, ``5_2_detail_route``, ``5_3_eco_func``, ``5_3_eco``, ``5_4_drc_repair`` and ``final.odb`` compared; ``final.odb`` is ``f227a062a144bed2...``). The first pass's shift round had been run by hand with the committed ``flow/eco.tcl`` (run 013), and ``make`` gave the same database. The floorplan database is also release 1.1's (``4a6ca49b22d7...``). The two ``final.gds`` files have the same length and differ in 1,224 bytes, all of them inside the one BGNLIB and the 203 BGNSTR records, which hold the stream's dates (a walk over the 28,067,274 records of both files). Detailed routing ended with no marker, each ECO round's own route with none, and the routing repair stage passed the database through: its check in tiles of 17 um read 121 markers and in tiles of 21.3 um none, so no marker showed at every tile size (``flow/drc_repair.tcl`` keeps only markers that show at every size, because the checker reports false markers where a tile's edge parts a via from its wire).

Global route (``5_1_global_route``), resources and overflow by layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   M1                   0             0            0.00%             0 /  0 /  0
   M2             1395155        580811           41.63%             0 /  0 /  0
   M3             1928800        665221           34.49%             0 /  0 /  0
   M4             1482025        399646           26.97%             0 /  0 /  0
   M5             1569935         93065            5.93%             0 /  0 /  0
   M6             1151699        133842           11.62%             0 /  0 /  0
   M7             1164274          1724            0.15%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          8691888       1874309           21.56%             0 /  0 /  0

The ECO:

.. code-block:: text

   ECO func: before (ss setup, ss hold, tt setup, tt hold, ff setup, ff hold, slew misses, capacitance misses): -13.0 23.8 108.9 13.6 158.4 -3.6 118 0
   [INFO RSZ-0039] Resized 8 instances.
   [INFO RSZ-0038] Inserted 173 buffers in 97 nets.
   ECO: repeater 0 on net2318 at (132.0, 38.0) for rebuffer2374/A, rebuffer2331/A
   ECO: skew buffer 0 on clknet_tree_free_leaf_74 at (41.1, 100.7) for u_capture.holdoff_words\[1\]\[17\]$_SDFFCE_PP0P_, u_capture.holdoff_words\[1\]\[18\]$_SDFFCE_PP0P_
   ECO: skew buffer 1 on clknet_tree_free_leaf_66 at (43.0, 100.3) for u_capture.holdoff_words\[1\]\[19\]$_SDFFCE_PP0P_
   [INFO RSZ-0040] Inserted 9 buffers.
   [INFO RSZ-0051] Resized 144 instances: 8 up, 0 up match, 0 down, 136 VT
   [INFO RSZ-0032] Inserted 14 hold buffers.
   ECO func: 646 nets changed
   [INFO DRT-0199]   Number of violations = 0.
   ECO shift: before (ss setup, ss hold, tt setup, tt hold, ff setup, ff hold, slew misses, capacitance misses): 3622.5 21.0 4398.0 13.4 4860.0 4.8 0 0
   [INFO RSZ-0038] Inserted 24 buffers in 12 nets.
   [INFO RSZ-0046] Found 267 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 47 hold buffers.
   ECO shift: 548 nets changed
   [INFO DRT-0199]   Number of violations = 0.

Final timing on the flow's own extraction (``build/flow/reports/6_final_timing_func.rpt``): every check met in mode ``func`` at SS and FF, the worst setup endpoint ``u_capture.holdoff_words[0][13]`` at +10.30 ps (SS) and the worst hold endpoint ``u_capture.g_bank[0].u_capture_ram.u_ram/wd_in[5]`` at +7.32 ps (FF).

Worst setup endpoints against release 1.1
-----------------------------------------

The worst 20 setup endpoints of the final reports at SS in mode ``func``, release 1.1's (run 012) beside release 1.2's, from ``scripts/worst_endpoints.py`` on the two ``6_final_timing_func.rpt`` files:

==  =============================================================  ==========  ===========================================================  ==========
#   release 1.1 (012) endpoint                                     slack (ps)  release 1.2 (014) endpoint                                   slack (ps)
==  =============================================================  ==========  ===========================================================  ==========
1   ``u_capture.u_readout.pointer[2]$_SDFFE_PP0P_/D`` *            +10.48      ``u_capture.holdoff_words[0][13]$_SDFFCE_PP0P_/D`` *         +10.30
2   ``u_array.g_window[3].u_window_ram.u_clock_gate.u_icg/ENA`` *  +14.33      ``u_capture.holdoff_words[1][18]$_SDFFCE_PP0P_/D``           +10.98
3   ``u_array.g_lane[15].u_lane.sum_real_q[13]$_SDFF_PP0_/D``      +14.52      ``u_capture.holdoff_words[1][17]$_SDFFCE_PP0P_/D`` *         +17.32
4   ``u_capture.holdoff_words[1][18]$_SDFFCE_PP0P_/D``             +20.47      ``u_array.g_lane[16].u_lane.sum_imag_q[12]$_SDFF_PP0_/D`` *  +17.90
5   ``u_array.g_lane[26].u_lane.sum_imag_q[1]$_SDFF_PP0_/D`` *     +20.47      ``u_array.u_writer.pending_valid_q[5]$_SDFF_PP0_/D`` *       +19.21
6   ``u_array.g_window[2].u_window_ram.u_ram/addr_in[3]`` *        +21.24      ``u_array.g_lane[15].u_lane.sum_real_q[13]$_SDFF_PP0_/D``    +20.33
7   ``u_front_end.prefix_count_q[23]$_SDFFE_PP0P_/D`` *            +22.17      ``u_capture.holdoff_words[1][19]$_SDFFCE_PP0P_/D``           +20.70
8   ``u_classifier.u_map.slots[4][34]$_SDFF_PP0_/D`` *             +23.72      ``u_array.g_lane[13].u_lane.sum_real_q[13]$_SDFF_PP0_/D`` *  +21.30
9   ``u_classifier.u_map.slots[6][34]$_SDFF_PP0_/D`` *             +24.56      ``u_capture.holdoff_words[0][11]$_SDFFCE_PP0P_/D`` *         +25.56
10  ``u_array.g_window[3].u_window_ram.u_ram/addr_in[3]`` *        +25.03      ``u_capture.holdoff_words[0][16]$_SDFFCE_PP0P_/D`` *         +27.43
11  ``u_classifier.u_map.slots[3][34]$_SDFF_PP0_/D`` *             +25.46      ``u_array.g_lane[12].u_lane.sum_imag_q[13]$_SDFF_PP0_/D`` *  +27.91
12  ``u_classifier.u_map.slots[7][34]$_SDFF_PP0_/D`` *             +25.56      ``u_capture.u_readout.capture_tdata[113]$_SDFFE_PP0P_/D`` *  +28.13
13  ``u_classifier.u_map.slots[7][35]$_SDFF_PP0_/D`` *             +25.91      ``u_array.g_window[1].u_window_ram.u_ram/addr_in[0]`` *      +28.24
14  ``u_classifier.u_map.slots[2][34]$_SDFF_PP0_/D`` *             +26.02      ``u_capture.u_readout.capture_tdata[100]$_SDFFE_PP0P_/D`` *  +28.53
15  ``u_capture.holdoff_words[1][19]$_SDFFCE_PP0P_/D``             +26.07      ``u_array.g_lane[13].u_lane.sum_imag_q[2]$_SDFF_PP0_/D`` *   +29.35
16  ``u_classifier.u_map.slots[5][34]$_SDFF_PP0_/D`` *             +26.10      ``u_capture.u_readout.capture_tdata[97]$_SDFFE_PP0P_/D`` *   +29.75
17  ``u_classifier.u_map.slots[7][22]$_SDFF_PP0_/D`` *             +26.47      ``u_capture.u_readout.capture_tdata[110]$_SDFFE_PP0P_/D`` *  +29.77
18  ``u_classifier.u_map.slots[1][35]$_SDFF_PP0_/D`` *             +27.19      ``u_capture.u_readout.capture_tdata[106]$_SDFFE_PP0P_/D`` *  +29.79
19  ``u_classifier.u_map.slots[0][34]$_SDFF_PP0_/D`` *             +27.22      ``u_capture.u_readout.capture_tdata[98]$_SDFFE_PP0P_/D`` *   +29.83
20  ``u_classifier.u_map.slots[6][35]$_SDFF_PP0_/D`` *             +27.23      ``u_capture.u_readout.capture_tdata[99]$_SDFFE_PP0P_/D`` *   +29.95
==  =============================================================  ==========  ===========================================================  ==========

An asterisk marks an endpoint that is not in the other list.

The capture hold-off counters behind ``capture_tready`` lead release 1.2's list: the routed ``capture_tready`` wire is slower than in release 1.1 (run 013's record), and the ECO's func round delays the clock of three of these flops by one buffer. Release 1.1's worst endpoint, the readout pointer, and the window memory 3 gate enable are no longer among the worst 20, and the lane sum ``g_lane[15].sum_real_q[13]`` went from +14.5 to +20.3 ps.

``make spare-paths`` (``scripts/spare_paths.tcl``, mode ``func`` at SS on the first pass's sign-off parasitics of this same database) lists the worst 20 endpoints of all path groups with the spare cell nearest to any cell of each path (centre to centre):

.. code-block:: text

   1810 spare cells, worst 20 setup endpoints, mode func, corner ss
   endpoint                                                          slack cells  nearest spare                      um
   u_capture.holdoff_words[0][13]$_SDFFCE_PP0P_/D                     10.5    18  spare_g46_tiehi_0                5.35
   u_capture.holdoff_words[1][18]$_SDFFCE_PP0P_/D                     11.2    16  spare_g43_inv_1                  3.88
   u_capture.holdoff_words[1][17]$_SDFFCE_PP0P_/D                     17.5    17  spare_g43_inv_1                  4.14
   u_array.g_lane[16].u_lane.sum_imag_q[12]$_SDFF_PP0_/D              17.9    16  spare_g30_xor_0                  5.20
   u_array.u_writer.pending_valid_q[5]$_SDFF_PP0_/D                   19.2     8  spare_g71_nor_0                  4.86
   u_array.g_lane[15].u_lane.sum_real_q[13]$_SDFF_PP0_/D              20.3    15  spare_g32_xor_0                  4.43
   u_capture.holdoff_words[1][19]$_SDFFCE_PP0P_/D                     20.9    17  spare_g43_inv_1                  4.24
   u_array.g_lane[13].u_lane.sum_real_q[13]$_SDFF_PP0_/D              21.3    14  spare_g20_flop_0                 3.54
   u_capture.holdoff_words[0][11]$_SDFFCE_PP0P_/D                     25.7    18  spare_g46_tiehi_0                5.35
   u_capture.holdoff_words[0][16]$_SDFFCE_PP0P_/D                     27.6    15  spare_g46_tiehi_0                5.82
   u_array.g_lane[12].u_lane.sum_imag_q[13]$_SDFF_PP0_/D              27.9    15  spare_g20_aoi_0                  0.49
   u_array.g_window[1].u_window_ram.u_ram/addr_in[0]                  28.2    15  spare_g62_inv_1                  2.01
   u_capture.u_readout.capture_tdata[113]$_SDFFE_PP0P_/D              28.3    14  spare_g01_xor_0                  4.10
   u_capture.u_readout.capture_tdata[100]$_SDFFE_PP0P_/D              28.7    14  spare_g01_xor_0                  4.10
   u_array.g_lane[13].u_lane.sum_imag_q[2]$_SDFF_PP0_/D               29.3    17  spare_g19_inv_x2_0               0.28
   u_capture.u_readout.capture_tdata[97]$_SDFFE_PP0P_/D               29.9    14  spare_g01_xor_0                  4.10
   u_capture.u_readout.capture_tdata[110]$_SDFFE_PP0P_/D              29.9    14  spare_g01_xor_0                  4.10
   u_capture.u_readout.capture_tdata[106]$_SDFFE_PP0P_/D              30.0    14  spare_g01_xor_0                  4.10
   u_capture.u_readout.capture_tdata[98]$_SDFFE_PP0P_/D               30.0    14  spare_g01_xor_0                  4.10
   u_capture.u_readout.capture_tdata[99]$_SDFFE_PP0P_/D               30.1    14  spare_g01_xor_0                  4.10
   least distance from a cell of these paths to a spare cell: 0.28 um

Its slacks equal ``signoff``'s (+10.5 ps at the worst). Every one of these paths passes within 0.3 to 5.8 um of a spare cell, as every cell lies within 18.8 um of a cluster centre by plan. The spares were placed FIRM before detailed placement, so legalization moved the logic around them; this run did not measure what the paths would give without them.

Sign-off
--------

``make signoff`` (after ``make route``, as above) ran from 10:18 to 13:13 and ended ``7 passed, 0 failed`` after 10,488 s: the ECO rounds to the pictures, then 4,564 s of sign-off with the own checks beside it, then 246 s of layout checks. A clean-clone CI run (``.ci/run`` with an empty HOME, at ``8c7147b``) ran beside part of it, so the sign-off took longer than the first pass's 4,219 s.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  structure    6 of 6 items passed, 80 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 185 s
   PASS  coverage     3 of 3 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  crossings    8 of 8 items passed, 334 s
   PASS  grid         7 of 7 items passed, 701 s
   PASS  rtl          6 of 6 items passed, 1970 s
   PASS  gatesim      24 of 24 items passed, 2300 s
   PASS  placement    4 of 4 items passed, 2418 s
   PASS  drc          3 of 3 items passed, 2908 s
   PASS  mutants      2 of 2 items passed, 3154 s
   PASS  lvs          7 of 7 items passed, 3278 s
   PASS  power        4 of 4 items passed, 3514 s
   PASS  parasitics   3 of 3 items passed, 3742 s
   PASS  electrical   13 of 13 items passed, 3742 s
   PASS  slack        42 of 42 items passed, 3748 s
   PASS  corners      11 of 11 items passed, 3748 s
   PASS  exceptions   3 of 3 items passed, 5018 s
   PASS  constrained  19 of 19 items passed, 5018 s
   PASS  clocks       13 of 13 items passed, 5018 s
   PASS  sdc          21 of 21 items passed, 5019 s
   PASS  ir           2 of 2 items passed, 5188 s
   PASS  macros       19 of 19 items passed, 5262 s
   PASS  routing      5 of 5 items passed, 5595 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS radar_detector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/radar_detector.toml -j 8 --release`` ended ``SIGNOFF PASS``: 29 checks passed, none failed, and ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge. ``lock`` found none of the 72 locked files missing or changed, and ``record`` compared 20 figures with ``runs/signoff.csv`` as run 013's second first pass wrote it, each equal to its recorded value. Every figure of the report equals that pass's but two. The mutant score is 90.0% of all and 95.0% of control mutants (the pass: 93.3% and 95.0%), since a release run counts the locked bench only and mutant 29 then survives, as ``tb/mutants.rst`` says; the survivors are 11, 12, 29 and 108. The bench's RTL runs took 47.7 s (the pass: 39.0 s), over the 40 s aim, with the CI run beside it.

The figures: setup +10.5 ps at SS (``func``), hold +7.3 ps at FF, mode ``shift`` setup +3,597.1 ps at SS and hold +21.2, +13.5 and +7.3 ps at SS, TT and FF; mean clock arrival 266.7 ps at SS, skew 54.4 ps, port-register offset 30.3 ps, clock-pin slew 41.9 ps at TT; power 115.2 mW; IR drop 1.37% (9.6 mV); die 71,029 um2, cell area 22,524 um2, utilization 55.32%; 1,088,039 um of wire and 1,599,905 vias, no router or DRC marker; coverage 99.5% of lines and 99.4% of branches; and the three workload goals (5,530 ingress beats, none dropped, at least 324 idle array cycles in a batch).

Own checks
----------

.. code-block:: text

   scan_chains: PASS 8 chains, lengths 3201 to 3202, 25610 scan flops, 140 spare flops off the chains
   scan_shift: PASS 8 chains shifted 3330 bits each
   slvt_share: 16635 of 153259 cells are SLVT, 10.9% (limit 25%)
   spare_check: 1810 spare cells in 100 clusters
   spare_check: 3260 spare inputs on their clusters' tie nets
   spare_check: 140 of 140 spare flops clocked from the port clk, on 96 clock nets
   spare_check: farthest standard cell from a cluster centre: 18.77 um (reach 20.0 um), _156562_ (AND2x2_ASAP7_75t_R) at (370.7, 134.9)
   spare_check: spare area 198.1 um2, 0.87% of 22772.0 um2 standard-cell area (taps and spares in, fill and decap out)
   spare_check: PASS
   reset_xcheck: 3032 core and 600 register-side checks, 0 failures
   XCHECK PASS
   utilization: floorplan 52.56% (target 53.0% within 1.0 points) ok
   utilization: final 55.32% (at most 70.0%) ok
   hold_buffers: 724.2 um2 of 22772.0 um2 standard-cell area, 3.18% (under 10%) ok
   clock_skew: stage root         1 inputs, arrival   10.1 to   10.1 ps, mean   10.1 ps
   clock_skew: stage centre       1 inputs, arrival   46.6 to   46.6 ps, mean   46.6 ps
   clock_skew: stage quadrant     4 inputs, arrival  109.9 to  110.8 ps, mean  110.2 ps
   clock_skew: stage region      16 inputs, arrival  158.0 to  167.4 ps, mean  161.9 ps
   clock_skew: stage tap         30 inputs, arrival  189.0 to  213.0 ps, mean  198.7 ps
   clock_skew: stage middle     122 inputs, arrival  215.6 to  255.5 ps, mean  232.7 ps
   clock_skew: stage gate        82 inputs, arrival  129.5 to  257.9 ps, mean  218.6 ps
   clock_skew: stage leaf      1141 inputs, arrival  241.6 to  293.5 ps, mean  263.3 ps
   clock_skew: stage flop     25664 inputs, arrival  262.4 to  325.4 ps, mean  288.9 ps
   clock_skew: skew 62.9 ps (at most 80 ps) ok
   clock_skew: insertion delay 325.4 ps (at most 350 ps) ok
   macro_clock_table: PASS
   layout_checks: 4 passed, 0 failed

The spare check is the project's count of the spares in the release database (``make check-spares``, ``scripts/spare_check.tcl``), which run 013's record shows failing on bad copies of a database. The macro clock table closed in both modes at SS and FF (``doc/macro_clock_table.rst``, this run's): setup into the window memories at SS +32.9, +28.2, +32.4 and +44.0 ps, least gate enable setup +31.7 ps at window memory 3 (SS), least hold into a macro +7.3 ps at capture bank 0 (FF).

After the release run, ``scripts/read_corner.tcl``, the timing session of the layout checks and the views, was found to read the SDC before the parasitics, so that the SDC chose its reference register on arrivals without wires (``7365367``). On this database, with the SDC read after the parasitics, the layout checks gave the same skew, insertion delay and macro clock table rows (``make check-layout`` in the first pass's build folder, whose ``final.odb`` is this one), and ``make output-hold`` gave a least hold slack at an output of +33.3 ps (``capture_tdata[41]``), where the old order gave +36.4 ps; ``make spare-paths`` then reads the worst setup slack as ``signoff`` does (+10.5 ps, against +6.3 ps in the old order).

Power against release 1.1
-------------------------

In mW at TT over the workload window, from ``signoff`` (``power_mw`` and its groups):

=================  =================  =================
group              release 1.1 (012)  release 1.2 (014)
=================  =================  =================
macros             37.1               37.1
sequential         34.7               34.9
combinational      23.6               23.7
clock              19.4               19.6
total              114.8              115.2
=================  =================  =================

The goal of at most 141.5 mW (``goals``, ``power_mw``) is met with 26.3 mW to spare. Release 1.2 draws 0.45 mW more than release 1.1. ``make power-split`` on the first pass's sign-off run of this database gives the spare cells 0.18 mW (unit ``spare cells``, nearly all of it the 140 flip-flops' clock pins), 0.16% of the total; the rest of the rise comes from the layout's other changes, which the split does not attribute. Release 1.2 splits into 60.8 mW internal, 24.9 mW switching and 2.8 mW leakage from Liberty, with the specification's fixed 26.8 mW for the macros on top.

Layout
------

The release database (``build/flow/reports/6_final.png`` from ``flow/layout_image.py``), coloured by unit, with the 100 spare clusters in black and framed, and its routed metals (``6_final_route.png``):

.. image:: images/014-final.png

.. image:: images/014-route.png

Metal-only change rehearsal on the release database
---------------------------------------------------

``make rehearsal`` ran in the first pass's build folder, whose ``build/flow/final.odb`` equals this run's release database byte for byte (SHA-256 ``f227a062...``), at ``7365367`` (``eco/rehearsal.tcl`` and ``eco/rehearsal.sh`` as in ``f7a7de9``). Two earlier starts beside this run's sign-off were stopped by a hand-run watchdog when free memory fell under 2.5 GB, each in its detailed route; the third ran beside the layout checks only. It put ``spare_p96_inv_0`` and ``spare_p96_inv_1`` into the net ``_026105_`` at the D pin of ``u_reg_port.state[1]`` (from ``_237219_/Y``), routed in one attempt with no extra pin (no DRT-1231 this time, where run 013's rehearsal needed a second attempt), and took 800 s:

.. code-block:: text

   Rehearsal: D of u_reg_port.state\[1\]$_DFF_P_ is on _026105_
   Rehearsal: _026105_ from _237219_/Y to 1 loads, through spare_p96_inv_0 and spare_p96_inv_1
   Rehearsal: nets to route: _026105_, spare_p96_low, spare_p96_rehearsal_middle, spare_p96_rehearsal_output
   Rehearsal: nets routed again: _026105_, spare_p96_low, spare_p96_rehearsal_middle, spare_p96_rehearsal_output
   Rehearsal: every cell is where it was
   rehearsal: routed in 1 attempts, extra pins: none

``eco/compare_nets.py`` on the release DEF and the rehearsal's: 153,142 nets before and 153,144 after; 2 added (``spare_p96_rehearsal_middle``, ``spare_p96_rehearsal_output``), none removed, 2 with changed connections (``_026105_``, ``spare_p96_low``), and 22 with the same connections and different wiring text, the nets of the clock trunk, whose only difference is the ``TAPER`` keyword that the release DEF writes on their pin vias (``clknet_tree_root`` compared with the keyword taken out: equal). The router moved no wire of a net outside the change.

``make rehearsal-signoff`` (``signoff/rehearsal.toml``, ``--only frozen,equiv,routing,drc,lvs,slack``, ``[frozen]`` start the release database) took 2,118 s:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 131 s
   PASS  frozen       4 of 4 items passed, 310 s
   PASS  lvs          7 of 7 items passed, 657 s
   PASS  drc          3 of 3 items passed, 1032 s
   PASS  slack        42 of 42 items passed, 1646 s
   PASS  routing      5 of 5 items passed, 2118 s
   SIGNOFF PARTIAL rehearsal (not signed off): 6 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

``frozen`` found 0 changes to ``base_layers``, ``pins``, ``pin_order`` and ``outline`` against the release database, so the change touched the metal layers only; ``equiv`` proved the rewired netlist equal to the synthesized one; ``slack`` read setup +10.5 ps at SS (the release: +10.5) and hold +7.3 ps at FF; ``routing``, ``drc`` and ``lvs`` found no marker, short or open. The verdict is PARTIAL because ``--only`` ran six checks.

Hand-off views
--------------

The views of run 014's release database were written in the clean clone by ``make views VIEWS_RUN=014 VIEWS_REPORT=build/signoff/full/report.json`` (``scripts/write_views``) after the release run, with the clone brought forward to ``a511529``: its commits after ``f7a7de9`` add records and documents, this run's row in ``runs/index.rst`` and its macro clock table in ``doc/``, the report ``make spare-paths``, and the own timing session's order of reading (the SDC after the parasitics, ``7365367``), which the Liberty models are written in; they change no input of the flow or of ``signoff``. The first start stopped at the manifest, because run 014 was not yet in ``runs/index.rst``; the second passed all 26 steps in 591 s: the GDS (373.68 x 190.08 um, 437 port labels), the netlists with and without supply pins, the LEF abstract (435 signal pins on M4 and M5, each reached from a generated top level), the SPEF, Liberty at SS, TT and FF each in a session of its own, the SDC by mode, the pin order and the macro clock table (76 rows, 19 macros). Their manifest is ``doc/views_manifest.rst``, a copy of the one the script left in the views folder; it ties the database (SHA-256 ``f227a062...``), the GDS and both SDC files to the inputs of the release run. The large views are built, not committed.
