Run 008: the RTL of the second review, a designed clock tree and a later window-memory clock
============================================================================================

Run 008 rebuilds the block from synthesis with the RTL changes of review findings R12 and R13 (commits ``9a50f1b`` and ``880b2f5``), a clock tree of the project's own (``flow/clock_tree.tcl``, commit ``c22226a``, with the trunk rule of ``458ec53``) and a window-memory clock lead of 20 ps in place of 60 ps (``MACRO_CLOCK_LEADS``). ``make`` ran every stage with 8 threads.

Synthesis and placement
-----------------------

The first synthesis stopped with a segmentation fault of Yosys in ``OPT_CLEAN`` (pass 3.16.14, signal 11, after 17 s). The same command at the same commit passed on the second try, so the fault did not follow the RTL; its cause was not found. The netlist has 137,823 cells (10.9% SLVT), 243 more than run 006's. The floorplan gives a die of 375.84 x 190.08 um (71,440 um2, against the goal of at most 71,500 um2) at 52.3% utilization. Placed setup at SS was -6.0 ps with ideal clocks.

The clock tree
--------------

Run 007's tree came from the stock builder: a binary tree of eight BUFx16f levels below a root near the die centre, 75 ps of wire between the ``clk`` pin and that root, and two delay buffers (78 ps) that balanced the register tree against the gates' branches. Three different approaches were tried on run 007's placement before the flow took one, each judged on placement parasitics at SS (latency of the ``clk`` flops, before the macros were hung and timing was repaired).

=====  ==============================================================  ====================  ==========
trial  tree                                                            latency (ps)          skew (ps)
=====  ==============================================================  ====================  ==========
e1     stock builder, as in run 007                                    394.3 to 484.5        90.2
e2     e1 with a root buffer at the pin                                380.5 to 498.9        118.3
e3     e2 with each gate at its flops' centroid, ICGx4                 351.1 to 440.9        89.8
e4     e3 with two sink-clustering levels and level balancing          351.1 to 478.6        127.5
t1     own tree, trunk grouped by count                                285.4 to 545.8        260.4
t7     own tree, grid trunk, each gate hung on the net that times it   295.5 to 476.1        180.6
t15    own tree, grid trunk, gates among the taps' loads               313.2 to 455.4        142.2
t19    own tree, grid trunk, region stage, equal-load taps, ICGx8DC    343.9 to 419.2        75.3
=====  ==============================================================  ====================  ==========

The stock builder (e1 to e4) kept its binary tree whatever the settings, and a root at the pin only moved the delay buffers. A trunk grouped by count (t1) left its branches at unequal distances, and a gate with 320 flops that drove 12 leaves itself came 226 ps late. Hanging each gate on the tree net whose arrival times it (t7) failed on the lane array, where 32 gates stand close together: they piled onto the few nets within reach, whose delay then grew, and the gates with many flops had no net early enough. Gates among the taps' loads (t15) gave the taps over the lanes 8 to 15 loads. The tree that the flow takes (t19) puts a region stage between the quadrants and the taps, so that each region splits its load among taps of at most six loads, and upsizes every gate to ICGx8DC with leaves of 20 flops.

At the clock-tree stage of run 008, on its own placement, with the macros and the scan clock mux hung and timing repaired, ``scripts/clock_skew.tcl`` reads on placement parasitics:

.. code-block:: text

   clock_skew: stage root         1 inputs, arrival   10.8 to   10.8 ps, mean   10.8 ps
   clock_skew: stage centre       1 inputs, arrival   59.6 to   59.6 ps, mean   59.6 ps
   clock_skew: stage quadrant     4 inputs, arrival  143.7 to  146.9 ps, mean  145.9 ps
   clock_skew: stage region      16 inputs, arrival  215.0 to  220.1 ps, mean  218.5 ps
   clock_skew: stage tap         29 inputs, arrival  258.7 to  278.3 ps, mean  266.2 ps
   clock_skew: stage middle     107 inputs, arrival  287.8 to  349.3 ps, mean  311.0 ps
   clock_skew: stage gate        63 inputs, arrival  269.9 to  330.5 ps, mean  306.1 ps
   clock_skew: stage leaf      1120 inputs, arrival  316.0 to  396.7 ps, mean  351.3 ps
   clock_skew: stage flop     25524 inputs, arrival  345.3 to  429.5 ps, mean  382.2 ps
   clock_skew: skew 84.2 ps (at most 80 ps) FAIL
   clock_skew: insertion delay 429.5 ps (at most 350 ps) FAIL

The trunk's stages land within 7 ps of each other. The spread opens below the taps, where the tap-to-middle wires differ in length (middle inputs 287.8 to 349.3 ps). The estimate takes M5's resistance for every clock wire. The tree has 1,298 buffers, and hold repair at this stage added 10,679 buffers (3.45% of the cell area) against run 007's 15,524.

The trunk's first rule doubled width and spacing. The detailed route stalled at 105 markers on M5 after 37 iterations, because M4 to M7 allow only the widths of their width tables (0.024 or 0.12 um on M5), and the run was stopped. Commit ``458ec53`` keeps the doubled spacing only, and the stages from the clock tree on were run again.

Routing
-------

Global route took 14.8 minutes with no overflow (19.5% of the resources), setup +3.7 ps and hold +8.7 ps on estimated wires. The detailed route took 40.3 minutes and ended with no marker (988,627 um of wire).

The ECO stage did not complete. Its ``func`` round read, on the routed database's own SPEF, setup +31.5 ps and hold +7.9 ps at SS, hold -13.6 ps at FF and 17 slew misses, and put in 36 slew buffers and 95 hold buffers. Its detailed route then stopped in the first iteration with ``[ERROR DRT-1231] Pin u_array.u_threshold.drain_batch_q\[12\]$_SDFFE_PP0P_/SE does not have access point``, a pin of a net that the round had not changed. The router ends the session on this error, so a retry in the same session never ran (commit ``bec05cd``), and two sites of padding for the new cells gave the same stop (``1079165``, taken back in ``61d0a16``). The cause was not found. ``make signoff`` therefore stops at the ECO, and no final database, fill or GDS of run 008 exists.

Sign-off on the routed database
-------------------------------

``signoff run signoff/radar_detector.toml -j 8 -D layout=build/flow/5_2_detail_route --only slack,clocks,electrical --out build/signoff/run008`` judged the routed database before the ECO:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 432 s
         fail slew/func/SS: 17 pins over; worst _129598_/A 0.3391 ns (at most 0.32)
   OPEN  slack        38 of 42 items passed, 434 s
         fail hold/func/FF: -0.013641 ns, u_prefix.g_engine[0].u_engine.ram_enable[3]$_SDFF_PP0_/QN
              to u_prefix.g_line[3].u_delay_line.u_ram/ce_in; 6 of 52856 endpoints miss
         fail hold/shift/SS: -0.002272 ns, 1 endpoint; hold/shift/TT: -0.008953 ns, 4 endpoints
         fail hold/shift/FF: -0.013641 ns, 26 endpoints
   FAIL  clocks       13 of 14 items passed, 826 s
         fail pending/*: nothing fails under the pending row radar_detector:clocks: remove the row

Setup passes in every mode and corner (+31.5 ps at SS in ``func``). Every clock item passes, the clock-pin slew at TT among them, so the row of runs 006 and 007 is removed. The hold and slew misses are the ones that the ECO round would have repaired.

The layout checks on the same database with that run's SPEF (``scripts/layout_checks``):

.. code-block:: text

   clock_skew: stage root         1 inputs, arrival    9.7 to    9.7 ps, mean    9.7 ps
   clock_skew: stage centre       1 inputs, arrival   38.5 to   38.5 ps, mean   38.5 ps
   clock_skew: stage quadrant     4 inputs, arrival   65.5 to   65.5 ps, mean   65.5 ps
   clock_skew: stage region      16 inputs, arrival   93.8 to   95.9 ps, mean   94.7 ps
   clock_skew: stage tap         29 inputs, arrival  120.6 to  127.5 ps, mean  124.1 ps
   clock_skew: stage middle     107 inputs, arrival  148.4 to  175.8 ps, mean  155.5 ps
   clock_skew: stage gate        63 inputs, arrival  123.5 to  163.8 ps, mean  150.9 ps
   clock_skew: stage leaf      1120 inputs, arrival  173.1 to  211.5 ps, mean  187.4 ps
   clock_skew: stage flop     25524 inputs, arrival  197.7 to  242.4 ps, mean  213.2 ps
   clock_skew: skew 44.7 ps (at most 80 ps) ok
   clock_skew: insertion delay 242.4 ps (at most 350 ps) ok
   utilization: final 54.83% (at most 70.0%) ok
   hold_buffers: 842.4 um2 of 22651.1 um2 standard-cell area, 3.72% (under 10%) ok
   macro_clock_table: FAIL 4 problems (hold in at FF: u_prefix.g_line[3] -13.6 ps, u_array.g_window[2] -1.0 ps)

Every stage lies within the specification's budget, and the measured delay per stage is far below the placement estimate, which takes M5's resistance for every clock wire. Setup into the window memories' addresses at SS is +49.4, +55.7, +58.6 and +75.9 ps (run 007: +26.1, -7.9, +28.9 and +19.0 ps), from the 20 ps lead. ``scripts/slvt_share.tcl`` reads 10.0% SLVT.

``scripts/scan_check`` passed the chain check, but the shift simulation did not run: the netlist declares ``clkbuf_free_leaf_114`` both as a buffer and as its output net, because ``flow/clock_tree.tcl`` gives each net its buffer's name, and Icarus rejects that. The fix (net names of their own) has not been made or run.

=====================================  ===========  ===========
figure                                 run 007      run 008
=====================================  ===========  ===========
insertion delay at SS (flops)          444.1 ps     242.4 ps
core skew at SS                        98.1 ps      44.7 ps
clock-pin slew at TT                   69.7 ps      within 60 ps
setup at SS                            -7.9 ps      +31.5 ps (before the ECO)
hold at FF                             +4.8 ps      -13.6 ps (before the ECO)
hold buffers                           4.92%        3.72%
=====================================  ===========  ===========
