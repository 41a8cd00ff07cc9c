Run 012: release run of release 1.1 from a clean clone
======================================================

Run 012 is the release run of release 1.1. A clean clone of commit ``626ee44`` (the commit that holds run 011's recorded figures in ``runs/signoff.csv``), with a new, empty ``build`` folder, ran::

   SIGNOFF_FLAGS=--release SIGNOFF_RUN=012 make signoff

which built the flow from synthesis to GDS, ran ``signoff run signoff/radar_detector.toml -j 8 --release`` with the project's own checks beside it, and then the layout checks on the sign-off run's parasitics. ``make signoff`` ran uninterrupted and ended ``6 passed, 0 failed`` after 13,170 s (3 h 40 min) on 15 cores: 8,728 s of flow stages, the GDS and the layout pictures, about 4,150 s of sign-off with the own checks beside it, and 227 s of layout checks.

Flow
----

Stage times on 15 cores (``build/flow/logs/times.txt``; the flow pins 8 threads a stage and 14 for detailed routing and the ECO):

.. code-block:: text

   1_synth: 274 s
   2_floorplan: 30 s
   3_1_global_place: 129 s
   3_2_detail_place: 341 s
   4_cts: 434 s
   4_cts_shift: 109 s
   5_1_global_route: 1108 s
   5_2_detail_route: 1757 s
   5_3_extract_route: 82 s
   5_3_eco_func: 1909 s
   5_3_extract_func: 74 s
   5_3_eco_shift: 1894 s
   5_4_drc_repair: 220 s
   6_final: 32 s
   6_final_extract: 74 s
   6_final_report_func: 134 s
   6_final_report_shift: 127 s

The flow's stages took 8,728 s in all, against about 2.3 hours for release 1.0's clean-clone rebuild. Each stage's database of the clone equals run 011's byte for byte (SHA-256 of ``2_floorplan``, ``3_1_global_place``, ``3_2_detail_place``, ``4_cts``, ``5_1_global_route``, ``5_2_detail_route``, ``5_3_eco_func``, ``5_3_eco``, ``5_4_drc_repair`` and ``final.odb`` compared; ``final.odb`` is ``34aaa6e85cb8ea2d...``), and so does the synthesized netlist, so the shift round that run 011 ran again by hand with the committed ``flow/eco.tcl`` gave what the make stage gives. The two ``final.gds`` files have the same length and differ in 1,212 bytes, all of them inside the 202 BGNLIB and BGNSTR records, which hold the stream's dates (a walk over the records of both files). Detailed routing ended with no marker, each ECO round's own route with none, and the routing repair stage found no marker at every tile size and passed the database through.

Global route (``5_1_global_route``), resources and overflow by layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   M1                   0             0            0.00%             0 /  0 /  0
   M2             1396050        580864           41.61%             0 /  0 /  0
   M3             1928800        664631           34.46%             0 /  0 /  0
   M4             1482025        398616           26.90%             0 /  0 /  0
   M5             1569935         92686            5.90%             0 /  0 /  0
   M6             1151699        133400           11.58%             0 /  0 /  0
   M7             1164274          1457            0.13%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          8692783       1871654           21.53%             0 /  0 /  0

The ECO:

.. code-block:: text

   ECO func: 0 clock tree cells swapped to SL
   ECO func: before (ss setup, ss hold, tt setup, tt hold, ff setup, ff hold, slew misses, capacitance misses): -8.9 20.9 150.0 10.9 215.2 -5.0 108 0
   [INFO RSZ-0039] Resized 5 instances.
   [INFO RSZ-0038] Inserted 170 buffers in 94 nets.
   [INFO RSZ-0046] Found 26 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 28 hold buffers.
   ECO func: 351 nets changed
   ECO func: guides of 0 unchanged nets restored
   ECO func: 152475 nets unrouted, to be routed again
   [INFO DRT-0199]   Number of violations = 0.
   ECO shift: 0 clock tree cells swapped to SL
   ECO shift: before (ss setup, ss hold, tt setup, tt hold, ff setup, ff hold, slew misses, capacitance misses): 3621.0 20.6 4402.7 10.8 4869.8 3.8 1 0
   [INFO RSZ-0038] Inserted 26 buffers in 14 nets.
   [INFO RSZ-0046] Found 271 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 275 hold buffers.
   ECO shift: 585 nets changed
   ECO shift: guides of 0 unchanged nets restored
   ECO shift: 152542 nets unrouted, to be routed again
   [INFO DRT-0199]   Number of violations = 0.

Final timing on the flow's own extraction (``build/flow/reports/6_final_timing_func.rpt``), the worst setup and hold endpoints on ``clk``:

.. code-block:: text

   radar_detector timing at 6_final, mode func (propagated clocks, extracted parasitics)

   corner check      WNS (ps)       TNS (ps)
   ss     setup           0.0            0.0
   ss     hold            0.0            0.0
   ff     setup           0.0            0.0
   ff     hold            0.0            0.0
   max_delay/setup group path delay

   max_delay/setup group clk

                                        Required  Actual
   Endpoint                               Delay   Delay   Slack
   ------------------------------------------------------------
   u_capture.u_readout.pointer[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1218.72 1208.24   10.48 (MET)
   u_array.g_window[3].u_window_ram.u_clock_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_SL) 1142.09 1127.76   14.33 (MET)
   u_array.g_lane[15].u_lane.sum_real_q[13]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1217.59 1203.08   14.52 (MET)
   u_capture.holdoff_words[1][18]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1186.42 1165.95   20.47 (MET)

   min_delay/hold group clk

                                        Required  Actual
   Endpoint                               Delay   Delay   Slack
   ------------------------------------------------------------
   u_capture.holdoff_words[0][14]$_SDFFCE_PP0P_/SI (SDFHx1_ASAP7_75t_L)  221.85  227.60    5.75 (MET)
   u_front_end.u_halfband.first_history_q[1][137]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  191.84  197.68    5.83 (MET)
   u_front_end.u_halfband.first_history_q[0][326]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  192.14  198.61    6.47 (MET)
   u_ingress.entry_data_q[281]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  196.08  202.70    6.62 (MET)

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    6 of 6 items passed, 68 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 106 s
   PASS  bench        16 of 16 items passed, 134 s
   PASS  placement    4 of 4 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 181 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  rtl          6 of 6 items passed, 1387 s
   PASS  gatesim      24 of 24 items passed, 1742 s
   PASS  power        4 of 4 items passed, 2004 s
   PASS  grid         7 of 7 items passed, 2069 s
   PASS  mutants      2 of 2 items passed, 2089 s
   PASS  lvs          7 of 7 items passed, 2223 s
   PASS  ir           2 of 2 items passed, 2611 s
   PASS  drc          3 of 3 items passed, 2719 s
   PASS  crossings    8 of 8 items passed, 2721 s
   PASS  macros       19 of 19 items passed, 2721 s
   PASS  parasitics   3 of 3 items passed, 2921 s
   PASS  electrical   13 of 13 items passed, 2921 s
   PASS  slack        42 of 42 items passed, 2925 s
   PASS  corners      11 of 11 items passed, 2925 s
   PASS  exceptions   3 of 3 items passed, 3849 s
   PASS  constrained  19 of 19 items passed, 3850 s
   PASS  clocks       13 of 13 items passed, 3850 s
   PASS  sdc          21 of 21 items passed, 3850 s
   PASS  routing      5 of 5 items passed, 4145 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS radar_detector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/radar_detector.toml -j 8 --release`` ended ``SIGNOFF PASS``: 29 checks passed, none failed, and ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge. ``lock`` compared the 72 locked files (3 of 3 items), and ``record`` compared 20 figures with ``runs/signoff.csv`` as run 011's second first pass wrote it, all within 2%. Every figure of the report equals that pass's but the bench's RTL run time (38.0 s against 37.9 s): setup +10.5 ps at SS (``func``, ``u_capture.u_readout.pointer[2]``), hold +5.7 ps at FF (``u_capture.holdoff_words[0][14]/SI``), mode ``shift`` setup +3,605.3 ps at SS and hold +22.1, +14.7 and +5.7 ps at SS, TT and FF, mean clock arrival 263.8 ps at SS, skew 52.8 ps, port-register offset 28.9 ps, clock-pin slew 38.8 ps at TT, power 114.8 mW, IR drop 1.31% (9.2 mV), die 71,029 um2, cell area 22,310 um2, utilization 55.01%, 1,086,390 um of wire and 1,593,802 vias, coverage 99.5% of lines and 99.4% of branches, mutants 90.0% and 95.0% (survivors 11, 12, 29 and 108, whose reasons are in ``tb/mutants.rst``), and the three workload goals (5,530 ingress beats, none dropped, at least 324 idle array cycles in a batch).

Own checks
----------

.. code-block:: text

   scan_chains: PASS 8 chains, lengths 3201 to 3202, 25610 scan flops
   scan_shift: PASS 8 chains shifted 3330 bits each
   slvt_share: 16753 of 151534 cells are SLVT, 11.1% (limit 25%)
   reset_xcheck: 3032 core and 600 register-side checks, 0 failures
   XCHECK PASS
   utilization: floorplan 52.56% (target 53.0% within 1.0 points) ok
   utilization: final 55.01% (at most 70.0%) ok
   hold_buffers: 730.5 um2 of 22558.2 um2 standard-cell area, 3.24% (under 10%) ok
   clock_skew: stage root         1 inputs, arrival   10.1 to   10.1 ps, mean   10.1 ps
   clock_skew: stage centre       1 inputs, arrival   46.7 to   46.7 ps, mean   46.7 ps
   clock_skew: stage quadrant     4 inputs, arrival  108.1 to  110.1 ps, mean  109.0 ps
   clock_skew: stage region      16 inputs, arrival  155.6 to  164.6 ps, mean  160.2 ps
   clock_skew: stage tap         31 inputs, arrival  186.8 to  209.6 ps, mean  196.3 ps
   clock_skew: stage middle     119 inputs, arrival  215.2 to  252.2 ps, mean  230.1 ps
   clock_skew: stage gate        82 inputs, arrival  126.1 to  249.5 ps, mean  217.1 ps
   clock_skew: stage leaf      1128 inputs, arrival  238.6 to  288.0 ps, mean  260.5 ps
   clock_skew: stage flop     25524 inputs, arrival  259.3 to  318.2 ps, mean  285.7 ps
   clock_skew: skew 58.9 ps (at most 80 ps) ok
   clock_skew: insertion delay 318.2 ps (at most 350 ps) ok
   macro_clock_table: PASS
   layout_checks: 4 passed, 0 failed

The own checks on the release database give run 011's second first pass's figures: eight chains of 3,201 or 3,202 flops with the shift simulation passing, 11.1% SLVT, the four-state reset simulation passing, and on the sign-off parasitics skew 58.9 ps and insertion delay 318.2 ps at SS, final utilization 55.01%, hold buffers 3.24% of the cell area, and the macro clock table closed in both modes at SS and FF (setup into the window memories at SS +40.5, +27.7, +21.2 and +25.0 ps, least gate enable setup +14.3 ps at window memory 3, least hold into a macro +6.6 ps at capture bank 1, FF). ``doc/macro_clock_table.rst`` is this run's table; its rows equal run 011's.

``make output-hold`` on the release database (mode ``func``, FF, the sign-off run's FF parasitics) reads a least hold slack at an output of +47.0 ps (``capture_tdata[27]``, and ``reg_rdata[27]`` on ``reg_clk``). As a bad input, ``scripts/output_hold.tcl`` was given an SDC that only creates the clock; it stopped with ``output_hold: FAIL no timed path ends at an output`` and exit status 1.

Power against release 1.0
-------------------------

In mW at TT over the workload window, from ``signoff`` (``power_mw`` and its groups):

=================  =================  =================
group              release 1.0 (010)  release 1.1 (012)
=================  =================  =================
macros             80.5               37.1
sequential         34.6               34.7
combinational      22.9               23.6
clock              19.3               19.4
total              157.3              114.8
=================  =================  =================

The goal of at most 141.5 mW (``goals``, ``power_mw``) is met with 26.7 mW to spare. In both releases the macro figure holds the specification's fixed 26.8 mW for the static drop; the macros' Liberty part fell from 53.7 to 10.3 mW. Release 1.1's power splits into 60.4 mW internal, 24.8 mW switching and 2.8 mW leakage from Liberty, with the fixed 26.8 mW on top. The split by unit, made with ``make power-split`` on run 011's first pass, is in ``runs/011-power.rst``; this database's power equals the second first pass's (114.78 mW).

Layout
------

.. image:: images/012-final.png

.. image:: images/012-route.png

Hand-off views
--------------

The views of run 012's release database were written in the clean clone by ``make views VIEWS_RUN=012 VIEWS_REPORT=build/signoff/full/report.json`` (``scripts/write_views``) after the release run, with the clone brought forward to ``86190b9``: its two commits after ``626ee44`` add the report ``make output-hold``, this run's row in ``runs/index.rst`` and its macro clock table in ``doc/``, and change no input of the flow or of ``signoff``. All 26 steps passed in 551 s: the GDS (373.68 x 190.08 um, 437 port labels), the netlists with and without supply pins, the LEF abstract (435 signal pins on M4 and M5, each reached from a generated top level), the SPEF, Liberty at SS, TT and FF each in a session of its own, the SDC by mode, the pin order and the macro clock table (76 rows, 19 macros). Their manifest is ``doc/views_manifest.rst``, a copy of the one the script left in the views folder; it ties the database (SHA-256 ``34aaa6e8...``), the GDS and both SDC files to the inputs of the release run. The large views are built, not committed.
