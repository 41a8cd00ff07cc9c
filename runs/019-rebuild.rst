Run 019: release 1.5 from synthesis to GDS, over the utilization target
=======================================================================

Run 019 lays out release 1.5's RTL at ``5696ade`` from synthesis, in a clean clone with an empty build folder, by ``make gds final-report route-picture``. It replaces run 018, whose RTL (``fcd37ea``) lacked the span, group and peak tests. The run was stopped after detailed routing and resumed from ``5_2_detail_route.odb`` at ``5984297``, whose commits after ``5696ade`` change no input of the flow. It reached GDS with every timing check of the flow's final report met, but the RTL's cells no longer fit the targets: the floorplan utilization is 56.65% against 53% within one point, and the core skew is 82.1 ps against 80 ps. The layout is therefore not signed off, and release 1.5's RTL must shrink before it is laid out again.

A first start at ``a546155`` stopped at the clock tree's hold repair in mode ``shift``: each prefix record ring was clocked through a gate of its own, and its 402 flops, spread across the engine, received the clock about 140 ps after the neighbouring branches (a 104.6 ps middle buffer behind the gate). The repair reached its buffer limit (2%) at -41.7 ps with 1,721 failing scan inputs, against 235 endpoints and +10.0 ps in run 018. ``5696ade`` loads the rings through an enable instead, and the stage then needed 55 hold buffers.

======================  =======================  =================================================================================
stage                   run 018                  run 019
======================  =======================  =================================================================================
cells after synthesis   140,647                  152,195 (8.6% SLVT)
placement setup WNS     -12.2 ps                 -30.6 ps (TNS -81.2)
clock tree setup WNS    -54.25 ps                -9.68 ps
shift hold buffers      272                      55
global route setup WNS  -10.86 ps                -17.47 ps (TNS -33.3), hold +5.26 ps
global route overflow   0                        0
detailed route markers  0                        0 (0 antenna violations)
stage times             GRT 1,544 s, DR 4,278 s  synthesis 481 s, placement 781 s, clock tree 791 + 179 s, GRT 1,624 s, DR 4,448 s
======================  =======================  =================================================================================

The figures are the stage logs' (``build/flow/logs``) on placement or global-route parasitics.

From the ECO to GDS
-------------------

``make gds final-report route-picture`` ran the rest in the clone, with the function checks (``signoff run ... --only lock,design,bench,coverage,mutants``, 6 jobs) beside the func round:

.. code-block:: text

   5_3_eco_func: 5465 s
   5_3_extract_func: 170 s
   5_3_eco_shift: 4488 s
   5_4_drc_repair: 429 s
   5_5_extract_repair: 116 s
   5_5_setup_swap: 377 s
   6_final: 66 s
   6_final_extract: 109 s

The func round started from -29.9 ps of setup at SS and -8.1 ps of hold at FF, with 99 slew misses. It put 171 buffers into 87 nets for slew, eight skew buffers in front of flops that capture input-port paths, resized 121 cells (57 up, 64 to a faster threshold voltage), and added 80 hold buffers. The shift round started from -11.5 ps of hold at FF in mode ``shift`` and added 451 hold buffers and 23 slew buffers. Each round routed every signal net again and ended with no violation. The routing repair read 159 markers in tiles of 17 um and 9 in tiles of 21.3 um, none of them at every tile size, and passed the database through. The setup swap moved 10 cells to SLVT (``Swap: before ... -2.0 30.0 158.0 16.6 212.6 7.3``, after it +5.7 ps of setup at SS).

The flow's final report (``build/flow/reports/6_final_timing_*.rpt``, extracted parasitics):

===========  ==================================================  ==============
check        mode ``func``                                       mode ``shift``
===========  ==================================================  ==============
setup at SS  +5.7 ps, ``u_classifier.u_map.partial[7]``          +3,212.0 ps
hold at FF   +7.3 ps, SI of ``u_classifier.u_map.slots[7][44]``  +7.3 ps
===========  ==================================================  ==============

.. code-block:: text

   294.6  294.6   clock network delay (propagated)
    77.4  372.0 v _273867_/QN (SDFHx1_ASAP7_75t_L)
    30.3  402.3 v _150421_/Y (BUFx6f_ASAP7_75t_SL)
   ...    (18 more buffers of the query's fan-out to the 128 slots)
    61.4 1003.0 v _271366_/Y (BUFx4_ASAP7_75t_SL)
    82.6 1085.6 v _271827_/Y (OA211x2_ASAP7_75t_SL)
    48.1 1213.5 v _271870_/Y (OR4x1_ASAP7_75t_SL)
         1220.0   data required time
            5.7   slack (MET)

The worst path is again the mark map's query range fanning out to the 128 slots, as in run 017. The final database holds 170,971 cells, 19 macros and 1,827 spare cells in 101 clusters, with 1,237,659 um of wire (M2 319,401, M3 468,334, M4 304,254, M5 62,567, M6 81,453, M7 1,650 um) and 1,818,935 vias.

Own checks
----------

The own checks ran on ``build/flow/final.odb``, the layout checks with the flow's extraction (``final.spef``) at SS and FF in place of a sign-off run's:

.. code-block:: text

   utilization: floorplan 56.65% (target 53.0% within 1.0 points) FAIL
   utilization: final 59.61% (at most 70.0%) ok
   hold_buffers: 746.0 um2 of 25713.5 um2 standard-cell area, 2.90% (under 10%) ok
   clock_skew: 29835 flops on clk, latency 262.6 to 344.7 ps
   clock_skew:   earliest u_array.u_writer.pending_q[333]$_SDFFE_PP0P_/CLK
   clock_skew:   latest   u_prefix.g_engine[1].u_engine.lag_head_q[6]$_SDFF_PP0_/CLK
   clock_skew: skew 82.1 ps (at most 80 ps) FAIL
   clock_skew: insertion delay 344.7 ps (at most 350 ps) ok
   macro_clock_table: 76 rows written to build/checks/final019/macro_clock_table.rst
   macro_clock_table: PASS
   slvt_share: 17115 of 172798 cells are SLVT, 9.9% (limit 25%)
   spare_check: farthest standard cell from a cluster centre: 18.99 um (reach 20.0 um)
   spare_check: PASS
   scan_chains: PASS 8 chains, lengths 3722 to 3723, 29780 scan flops, 0 used spare flops, 141 spare flops off the chains
   scan_shift: PASS 8 chains shifted 3851 bits each

The cells at the floorplan take 23,682 um2 against run 017's 21,062 um2, in release 1.1's core of 68,612 um2. The die cannot grow to hold them at 53%, because the specification's die limit of 71,500 um2 leaves less than 1% over the present outline. The 45 flops over 340 ps hang on ten leaf buffers (``clknet_tree_free_leaf_595`` to ``_616``) of the prefix engines and the prefix compare, whose record registers added 3,216 flops in that region. The two earliest flops, at 262.6 ps, are two of the array writer's pending bits, and the next come at 266.3 ps. A timing session on the final database and SPEF traced both ends of the tree:

.. code-block:: text

   late   4   27.6   31.5   73.7  159.0 ^ clkbuf_quadrant_1_0/Y (BUFx24_ASAP7_75t_SL)
          5   27.1   30.5   66.6  270.9 ^ clkbuf_tap_3_0_2/Y (BUFx24_ASAP7_75t_SL)
         10   34.8   34.8   32.1  303.0 ^ clkbuf_middle_66/Y (BUFx16f_ASAP7_75t_SL)
         28   18.8   24.8   31.4  334.4 ^ clkbuf_free_leaf_615/Y (BUFx12f_ASAP7_75t_SL)
   early  1    2.0    8.7   18.1 1212.1 ^ clkbuf_middle_48/Y (BUFx16f_ASAP7_75t_SL)   (capture clock, one period later)
          2    1.2    6.8   12.5 1224.6 ^ clkbuf_free_leaf_453/Y (BUFx12f_ASAP7_75t_SL)

The late leaves sit behind a tap whose five middle buffers take 66.6 ps of wire, and the earliest flops behind a middle buffer that drives a single leaf of two flops.

Clock tree trial
----------------

The tree builder was then run alone on run 019's placed database (the first part of ``flow/cts.tcl``, through the legalization of the tree, with placement parasitics and no repair), with changes to ``flow/clock_tree.tcl`` and to the middle stage's load. The figures are the latest and earliest flop arrival at SS:

============================================================  ====  =================  =========
tree                                                          taps  flop arrival (ps)  skew (ps)
============================================================  ====  =================  =========
run 019's (middle buffers of 10 leaves)                       37    293.4 to 381.2     87.7
light leaves and middle buffers folded into their neighbours  30    301.6 to 383.3     81.7
folded, tap span 50 um                                        58    301.1 to 384.9     83.8
folded, taps of 4                                             42    299.4 to 380.6     81.2
folded, middle buffers of 8 leaves                            39    303.3 to 366.4     63.1
folded, taps of 4, middle buffers of 8 leaves                 47    303.3 to 375.4     72.0
============================================================  ====  =================  =========

Folding the light groups moves the earliest flops up by 8 ps, and middle buffers of eight leaves take 15 ps off the latest, so the flow now builds the tree that way (``merge_small_groups`` in ``flow/clock_tree.tcl``, ``middle_count 8`` in ``flow/cts.tcl``). Its skew after routing is not known until the next layout; run 019's tree read 87.7 ps here and 82.1 ps on its final database.

A partial sign-off run on the final database (``signoff run signoff/radar_detector.toml --only equiv,lvs,drc,routing,structure,crossings``) passed ``structure`` (6 of 6), ``equiv`` (6 of 6), ``crossings`` (8 of 8) and ``lvs`` (7 of 7). ``signoff run ... --only size`` passed with 142,460 cells, buffers and ties aside, against at most 150,000 (156,273 cells in all, 29,788 registers). A third (``--only parasitics,slack,electrical,clocks,corners``) passed ``parasitics`` (3 of 3), ``slack`` (42 of 42, setup +5.7 ps at SS and hold +7.3 ps at FF), ``electrical`` (13 of 13), ``corners`` (11 of 11) and ``clocks`` (13 of 13, skew 70.3 ps and latency 273.8 ps as ``signoff`` figures them, clock-pin slew 42.7 ps); the skew check on its SS parasitics reads the same 262.6 to 344.7 ps as on the flow's.

To see where the cells went, single modules were synthesized to generic gates with Yosys (``read_slang``, ``synth -flatten -run begin:fine``, ``techmap``), at release 1.4's RTL (``16af91a``) and at ``5696ade``:

=====================  =====================  =====================  =========
module                 cells (release 1.4)    cells (release 1.5)    registers
=====================  =====================  =====================  =========
``prefix_engine``      4,439                  8,484                  1,850 to 3,723
``prefix_compare``     6,683                  6,683                  385 to 385
``sync_threshold``     776                    2,241                  246 to 681
``sync_array``         50,583                 52,704                 5,708 to 6,205
=====================  =====================  =====================  =========

Each of the two prefix engines doubled: its twelve records of the span and group tests (134 bits per sub-band and numerology, 80 of them the ages of the span test's quiet and loud windows) and their two-stage update add about 1,870 registers. The sync threshold's eight-deep delay line for the peak test adds about 430. These are where release 1.5's RTL must give back about 1,800 um2.

Not run: the sign-off first pass and release run, the hand-off views and ``make spare-tests``. They wait for a smaller RTL and its layout.

.. image:: images/019-final.png
   :width: 100%

The picture shows the final layout of this run: the 19 macros in the top row, the units in colour, and the 101 spare clusters drawn in black.
