Run 013: spare cells for release 1.2
====================================

Release 1.1 holds no spare cell, so any change after tape-out would need every mask again. Run 013 adds clusters of spare cells to the base layers (``flow/spares.tcl``, with the plan in ``flow/spare_plan.tcl`` and in the specification, section spare cells), rebuilds the layout from global placement, and runs the first pass of release 1.2. The function does not change, and the bench and its cases are release 1.1's.

Spare stage
-----------

The stage reads the global placement, places the clusters FIRM on the rows, ties every input to the cluster's TIELO, leaves the outputs unconnected, puts the flip-flops' clocks on ``clk`` and marks gates, ties and tie nets dont_touch. Its report (``build/flow/reports/3_1_spares.rpt``):

.. code-block:: text

   Spare cells: 1810 in 100 clusters, 140 flops, 198.1 um2
   Farthest standard cell from a cluster centre: 19.1 um (at global placement)

   Cells by master
     SDFHx1_ASAP7_75t_L      140
     XOR2x2_ASAP7_75t_R      100
     XNOR2x2_ASAP7_75t_R     100
     AO22x1_ASAP7_75t_R      110
     AOI21x1_ASAP7_75t_R     100
     OAI21x1_ASAP7_75t_R     100
     NAND2x1_ASAP7_75t_R     220
     NOR2x1_ASAP7_75t_R      220
     BUFx2_ASAP7_75t_R       100
     BUFx2_ASAP7_75t_SL      100
     INVx2_ASAP7_75t_R       100
     TIELOx1_ASAP7_75t_R     100
     INVx1_ASAP7_75t_R       220
     TIEHIx1_ASAP7_75t_R     100

   Clusters: name, kind, centre x, y (um), cells
     spare_g00  grid     15.4    15.4  17
     ...
     spare_p87  port      8.2    22.9  28
     spare_p88  port      8.2    62.1  28
     spare_p89  port    219.1     8.1  28
     spare_p90  port    279.6     8.1  28
     spare_p91  port    325.9     8.1  28
     spare_p92  port    356.4     8.1  28
     spare_p93  port     47.7     8.1  28
     spare_p94  port    139.1     8.1  28
     spare_p95  port    201.1    93.4  28
     spare_p96  port     17.3    75.1  28

The first try named each tie net like its tie cell (``spare_g07_tie``). The Verilog netlist then declared the name twice, and Icarus rejected the spare stage's netlist in the scan-shift simulation (``'spare_g07_tie' has already been declared in this scope``). The nets are now ``spare_<cluster>_low``, and ``make check-spares`` fails a tie net that carries an instance's name. The flow was stopped in detailed routing and started again from the spare stage.

``make check-spares`` (``scripts/spare_check.tcl``) was seen to fail on copies of the spare stage's database with one spare deleted, one output loaded, one input moved off its tie net, one flop clock disconnected, a wrong master, an extra cell, a removed cluster (a cell then 26.2 um from the nearest cluster), an unplaced spare and a cleared dont_touch, and on release 1.1's database, which has no spares. On the detailed-route database of this run it passed: 100 clusters, 3,260 inputs on their tie nets, 140 flip-flops clocked from ``clk`` on 96 leaf nets, farthest standard cell 18.77 um from a cluster centre.

Placement, clock tree and routing
---------------------------------

The stages up to detailed routing, against release 1.1's (run 012), on placement or global-route parasitics at SS:

==========================  ==========================  ==========================
stage                       release 1.1                 run 013
==========================  ==========================  ==========================
detailed placement          -4.68 ps, TNS -7.44 ps      -4.68 ps, TNS -5.05 ps
clock tree (after repair)   -24.24 ps setup, +9.29 ps   -27.30 ps setup, +9.36 ps
                            hold                        hold
clock tree leaves           693 under 80 middle         707 under 83 middle
                            buffers                     buffers
global route (final route)  -16.36 ps, TNS -71.7 ps     -47.75 ps, TNS -3,478 ps
detailed route, SPEF        -8.9 ps setup, -5.0 ps      -13.0 ps setup, -3.6 ps
(ECO's first state)         hold at FF                  hold at FF
==========================  ==========================  ==========================

Global route ended with no overflow (21.56% usage, M2 41.6%, M3 34.5%, M4 27.0%, M5 5.9%, M6 11.6%, M7 0.15%). The fresh route at the end of the global-route stage read the capture paths 30 to 50 ps worse than release 1.1's: the worst endpoints were the capture hold-off counters and readout registers behind ``capture_tready``, whose input buffer drives a wire of about 160 um from the south edge (183, 0) to the readout logic near (85, 72). Detailed routing ended with no marker in 1,382 s (peak 24.2 GB).

The ECO's func round found 6 setup misses on the routed parasitics, repaired them to +7.4 ps on estimates and routed every net again. On that round's own extraction four capture hold-off endpoints then missed setup by 20.3, 14.3, 10.1 and 6.7 ps at SS (``u_capture.holdoff_words[1][18]`` worst). The path's wire from ``wire2319`` to ``rebuffer2331`` took 105.7 ps, and the capture flip-flop's clock came 55 ps before the mean arrival that the port budget counts from. repair_timing's moves (size, swap, buffer, threshold voltage) do not split such a wire.

A first fix ran ``repair_design -max_wire_length 120`` in the func round, for the 74 signal nets of the routed database that reach a load more than 120 um from their driver. It inserted 292 buffers on 208 nets and repaired setup to +16.3 ps on estimates, but once routed the round read -41.6 ps at SS (TNS -355 ps), now in the lanes (``u_array.g_lane[5].u_lane.sum_imag_q[13]``) and the tap negation registers, whose broadcast nets the repeaters had split. That ECO was stopped in its shift round.

The func round then walked the paths below the setup margin (10 ps at the time) and put one BUFx12f repeater at the middle of each wire between two of their cells that is longer than 120 um (``split_long_wires`` in ``flow/eco.tcl``). On the routed database that is the capture_tready wire alone: the repeater went to (132.0, 38.0) um, between the input's buffer at (178.6, 3.8) and the two readout buffers at (84.6, 71.8). In its first version the repeater took only the failing path's load, so the other readout buffer kept the whole wire on the driver: the two segments took 117.5 ps once routed and the hold-off counters missed by 27.6 ps. The repeater then took every load of the net beyond half the length, as it does now.

The versions of the func round, each on the flow's extraction of the round's output (``flow/report.tcl`` on ``5_3_eco_func.odb`` with its SPEF), at SS:

=====================================================  ==========  ==========  ===============================
func round                                             WNS (ps)    TNS (ps)    capture_tready wire (ps)
=====================================================  ==========  ==========  ===============================
as in release 1.1                                      -20.3       -51.4       105.7
repeaters on every wire over 120 um                    -41.6       -355.3      (lanes fail instead)
repeater for the failing load only                     -27.6       -92.2       79.0 + 38.5
repeater for every far load                            -9.3        -13.0       39.5 + 59.5
and a setup margin of 30 ps                            -6.3        -6.3        39.7 + 56.6
and the placement estimate under the SPEF              -5.1        -5.1        40.1 + 50.2
and a clock buffer ahead of the hold-off counters      +10.0       0           39.2 + 54.4
=====================================================  ==========  ==========  ===============================

Hold at SS and FF was met after each func round. A setup margin of 30 ps in place of 10 (``ECO_SETUP_MARGIN``) left the path as it was: repair_timing did not touch its cells, because on its estimates the path read +61.6 ps. The round read the routed SPEF with no estimate underneath, so every net that a repair changed was timed on wire-load models (EST-0027), and the repeater's two new wires read 15.8 and 15.0 ps where the route gave about 40 and 57 ps. The round now runs ``estimate_parasitics -placement`` before ``read_spef``; the same wires then read 44.5 and 48.5 ps, and repair_timing saw the path at -3.0 ps, but its moves (154 cells resized, 143 of them to another threshold voltage, 8 buffers) brought it only to -1.7 ps, and the route left -5.1 ps.

Release 1.1's final database, timed the same way, shows where the margin went. There the path read +31.7 ps: the input's mean clock arrival, from which the port budget counts, was 282.2 ps and the hold-off counter's clock 240.3 ps; in run 013 they are 291.8 and 236.5 ps, so 13.4 ps went on the clock side. The wire from ``wire2319`` to ``rebuffer2331`` took 64.4 ps there as one wire, against 105.7 ps unsplit and 90.3 ps split in run 013, so the route of the same net is slower here. The path's cells after the wire (three OR3x1, an OA211x2, an XOR2x2) are release 1.1's and take 342 ps.

Paths from ``u_capture.holdoff_words[1][18]`` had over 590 ps of setup slack, and hold into it 44.7 ps. The func round therefore delays the clock of flops whose worst path starts at an input port and lies below 10 ps (``ECO_SKEW_SLACK``), with one BUFx2 in SLVT in front of them on their leaf net (``delay_port_captures`` in ``flow/eco.tcl``). On the routed database of the previous version this moved ``holdoff_words[1][17]`` and ``[1][18]`` behind one buffer at (41.1, 100.7) um and ``[1][19]`` behind another, and the clock of ``[1][18]`` from 236.5 to 251.3 ps, for a setup slack of +8.4 ps with the new clock nets on estimates. In the round itself repair_timing then brought the path to +10.1 ps on estimates, and once routed the round read +10.0 ps at SS (``u_capture.holdoff_words[0][13]``, a counter that was not moved) and +11.0 ps at ``[1][18]``, with hold met at SS and FF in mode ``func``.

Final database
--------------

The last version of the ECO (commit ``c908079``) ran from the detailed-route database to the GDS with ``make final gds final-report``: func round 1,869 s (173 buffers and 8 resized cells for slew, the repeater, two clock buffers, 144 cells resized and 9 buffers for setup, 14 hold buffers, 646 nets changed, every net routed again with no marker), shift round 1,801 s (47 hold buffers for 267 endpoints, 514 nets changed, no marker), routing repair 227 s (no marker at every tile size, database passed through), fill and views 31 s. The flow's own extraction of ``final.odb`` (``build/flow/reports/6_final_timing_*.rpt``) reads every check met in both modes at SS and FF: in mode ``func`` setup +7.9 ps at SS (``u_capture.holdoff_words[1][18]``) and hold +8.0 ps at FF (``u_front_end.u_halfband.second_history_q[0][208]/SI``), in mode ``shift`` setup +3,550 ps.

The worst 20 setup endpoints of the final reports at SS in mode ``func``, release 1.1's (run 012) beside this run's, from ``scripts/worst_endpoints.py`` on the two ``6_final_timing_func.rpt`` files:

==  =============================================================  ==========  ===========================================================  ==========
#   release 1.1 (012) endpoint                                     slack (ps)  run 013 endpoint                                             slack (ps)
==  =============================================================  ==========  ===========================================================  ==========
1   ``u_capture.u_readout.pointer[2]$_SDFFE_PP0P_/D`` *            +10.48      ``u_capture.holdoff_words[1][18]$_SDFFCE_PP0P_/D``           +7.89
2   ``u_array.g_window[3].u_window_ram.u_clock_gate.u_icg/ENA`` *  +14.33      ``u_capture.holdoff_words[0][13]$_SDFFCE_PP0P_/D`` *         +9.22
3   ``u_array.g_lane[15].u_lane.sum_real_q[13]$_SDFF_PP0_/D``      +14.52      ``u_capture.holdoff_words[1][17]$_SDFFCE_PP0P_/D`` *         +14.35
4   ``u_capture.holdoff_words[1][18]$_SDFFCE_PP0P_/D``             +20.47      ``u_array.u_writer.pending_valid_q[5]$_SDFF_PP0_/D`` *       +16.92
5   ``u_array.g_lane[26].u_lane.sum_imag_q[1]$_SDFF_PP0_/D`` *     +20.47      ``u_capture.holdoff_words[1][19]$_SDFFCE_PP0P_/D``           +17.52
6   ``u_array.g_window[2].u_window_ram.u_ram/addr_in[3]`` *        +21.24      ``u_array.g_lane[16].u_lane.sum_imag_q[12]$_SDFF_PP0_/D`` *  +20.93
7   ``u_front_end.prefix_count_q[23]$_SDFFE_PP0P_/D`` *            +22.17      ``u_array.g_lane[15].u_lane.sum_real_q[13]$_SDFF_PP0_/D``    +20.98
8   ``u_classifier.u_map.slots[4][34]$_SDFF_PP0_/D`` *             +23.72      ``u_capture.holdoff_words[0][11]$_SDFFCE_PP0P_/D`` *         +24.54
9   ``u_classifier.u_map.slots[6][34]$_SDFF_PP0_/D`` *             +24.56      ``u_capture.holdoff_words[0][16]$_SDFFCE_PP0P_/D`` *         +24.58
10  ``u_array.g_window[3].u_window_ram.u_ram/addr_in[3]`` *        +25.03      ``u_array.g_lane[12].u_lane.sum_imag_q[13]$_SDFF_PP0_/D`` *  +24.65
11  ``u_classifier.u_map.slots[3][34]$_SDFF_PP0_/D`` *             +25.46      ``u_capture.u_readout.capture_tdata[100]$_SDFFE_PP0P_/D`` *  +27.51
12  ``u_classifier.u_map.slots[7][34]$_SDFF_PP0_/D`` *             +25.56      ``u_capture.u_readout.capture_tdata[113]$_SDFFE_PP0P_/D`` *  +27.91
13  ``u_classifier.u_map.slots[7][35]$_SDFF_PP0_/D`` *             +25.91      ``u_capture.u_readout.capture_tdata[97]$_SDFFE_PP0P_/D`` *   +28.69
14  ``u_classifier.u_map.slots[2][34]$_SDFF_PP0_/D`` *             +26.02      ``u_capture.u_readout.capture_tdata[98]$_SDFFE_PP0P_/D`` *   +28.77
15  ``u_capture.holdoff_words[1][19]$_SDFFCE_PP0P_/D``             +26.07      ``u_array.g_lane[13].u_lane.sum_real_q[13]$_SDFF_PP0_/D`` *  +28.78
16  ``u_classifier.u_map.slots[5][34]$_SDFF_PP0_/D`` *             +26.10      ``u_capture.u_readout.capture_tdata[106]$_SDFFE_PP0P_/D`` *  +28.87
17  ``u_classifier.u_map.slots[7][22]$_SDFF_PP0_/D`` *             +26.47      ``u_capture.u_readout.capture_tdata[116]$_SDFFE_PP0P_/D`` *  +28.90
18  ``u_classifier.u_map.slots[1][35]$_SDFF_PP0_/D`` *             +27.19      ``u_capture.u_readout.capture_tdata[99]$_SDFFE_PP0P_/D`` *   +29.00
19  ``u_classifier.u_map.slots[0][34]$_SDFF_PP0_/D`` *             +27.22      ``u_capture.u_readout.capture_tdata[103]$_SDFFE_PP0P_/D`` *  +29.27
20  ``u_classifier.u_map.slots[6][35]$_SDFF_PP0_/D`` *             +27.23      ``u_capture.u_readout.capture_tdata[110]$_SDFFE_PP0P_/D`` *  +29.49
==  =============================================================  ==========  ===========================================================  ==========

An asterisk marks an endpoint that is not in the other list.

The capture hold-off counters behind ``capture_tready`` lead this run's list, for the reasons above. Release 1.1's worst endpoint, the readout pointer, and the window memory 3 gate enable are no longer among the worst 20 (the func round now repairs setup to 30 ps on its estimates), and the lane sum ``g_lane[15].sum_real_q[13]`` went from +14.5 to +21.0 ps.

Macro clock monitor and the draw
--------------------------------

``signoff run signoff/radar_detector.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/mut013`` at ``a63a372`` passed: lock 3 of 3, bench 16 of 16 (RTL runs 36.4 s), coverage 99.5% of lines and 99.4% of branches, mutants 93.3% of 30 and 95.0% of 20. The extra bench, the locked bench with ``tb/macro_clock_monitor.sv``, caught mutant 29 in run ``resetlength``; 11, 12 and 108 survive as before (``tb/mutants.rst``). The monitor was seen to fail on a copy of the RTL with the reference memory's gate enable tied to 1 (``clock edge at 0.500 ns with ce_in 0 and scan_enable 0``) and to pass all twelve runs of the unchanged RTL. The bench check runs the locked bench only, and the monitor is not run on netlists.

First pass
----------

``SIGNOFF_FLAGS=--record SIGNOFF_RUN=013 make signoff`` ran on that layout at ``c908079`` (with this record's text changes uncommitted) and ended ``6 passed, 1 failed: signoff`` in 4,680 s. ``signoff run signoff/radar_detector.toml -j 8 --record`` ended ``SIGNOFF FAIL``: 27 checks passed, ``electrical`` failed, and ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge (``record`` wrote 18 figures and compared none):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2594 s
           fail slew/func/SS: 3 pins over; worst _237196_/C 0.3235 ns (at most 0.32), _150408_/A 0.3208 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; worst _237196_/C 0.3235 ns (at most 0.32), _150408_/A 0.3208 ns (at most 0.32)

The shift round had found no slew miss on its own extraction of the func round's output, so it mended none. It now runs ``repair_design`` with the 10% slew and capacitance margins in every round (``flow/eco.tcl``), misses or not. Because the pass failed, the figures that it wrote to ``runs/signoff.csv`` are not committed: the file keeps release 1.1's figures until a first pass passes.

Every other check passed. Its figures, against release 1.1's release run (012):

=======================================  ===================  ===================
figure                                   release 1.1 (012)    run 013 first pass
=======================================  ===================  ===================
setup slack, worst mode and corner       +10.5 ps             +8.4 ps (func, SS)
hold slack, worst mode and corner        +5.7 ps              +8.0 ps (FF)
clock skew (``signoff``)                 52.8 ps              54.0 ps
port-register offset from the mean       28.9 ps              29.9 ps
mean clock arrival at SS                 263.8 ps             266.7 ps
clock-pin slew at TT                     38.8 ps              41.8 ps
power at TT over the workload window     114.8 mW             115.2 mW
static IR drop, worse rail               1.31%                1.37%
cell area                                22,310 um2           22,521 um2
die area                                 71,029 um2           71,029 um2
utilization                              55.0%                55.3%
wire length                              1,086,390 um         1,088,004 um
line and branch coverage                 99.5%, 99.4%         99.5%, 99.4%
mutants caught, all and control          90.0%, 95.0%         93.3%, 95.0%
bench goals (beats, dropped, idle)       5,530, 0, 324        5,530, 0, 324
=======================================  ===================  ===================

The own checks of the pass: scan chains of 3,201 and 3,202 flops with the 140 spare flops on none and their SE and SI on their clusters' ties, shift simulation passing (3,330 bits a chain); SLVT 16,633 of 153,236 cells, 10.9%; spare check passing (100 clusters, 3,260 inputs on their tie nets, 140 flops on 96 clock nets, farthest standard cell 18.77 um from a cluster centre, 198.1 um2 or 0.87% of 22,768.8 um2); reset simulation passing; on the sign-off parasitics skew 62.4 ps and insertion delay 324.9 ps at SS (at most 80 and 350), utilization 52.56% at the floorplan and 55.32% final, hold buffers 724.3 um2 or 3.18%, and the macro clock table closed in both modes at SS and FF (least setup into a macro +30.7 ps at window memory 1, SS; least gate enable setup +36.4 ps at window memory 3, SS; least hold into a macro +8.8 ps at window memory 3, FF).

Power went from 114.8 to 115.2 mW (+0.45 mW): sequential 34.9 mW (34.7), clock 19.6 mW (19.4), combinational 23.7 mW (23.6), macros 37.1 mW (37.1), leakage 2.8 mW within them. ``make power-split POWER_SIGNOFF=build/signoff/full`` (``scripts/power_split/power_split.py``, which now gives the spare clusters a row of their own) splits it by unit:

.. code-block:: text

   unit                   cells          macro     sequential  combinational          clock     total
   front end              25733           0.00          13.12           3.94           0.00     17.07
   prefix correlator      22169           3.58           2.95           1.51           0.09      8.13
   sync array             54285           5.86           8.75          15.83           0.48     30.92
   classifier             30729           0.26           6.74           1.19           0.00      8.19
   capture                11776           0.56           2.26           1.17           0.01      4.01
   register port           5388           0.00           0.86           0.05           0.00      0.91
   reset and top             11           0.00           0.01           0.00           0.00      0.01
   spare cells             1810           0.00           0.18           0.00           0.00      0.18
   clock tree              1354           0.00           0.00           0.00          19.02     19.02
   all (Liberty)         153255          10.26          34.87          23.69          19.61     88.43

The 1,810 spare cells draw 0.18 mW, 0.16% of the block's 115.2 mW, nearly all of it the 140 flip-flops' clock pins (the specification estimated 0.17 mW); the tree buffers that drive them are in the clock tree's row. The rest of the 0.45 mW comes from the layout's other changes, which this split does not attribute.

Metal-only change rehearsal
---------------------------

``make rehearsal`` ran on this pass's final database at ``c908079`` with ``eco/rehearsal.tcl`` and ``eco/rehearsal.sh`` as committed after it: it put ``spare_p96_inv_0`` and ``spare_p96_inv_1`` (port cluster at the register port) into the net ``_026105_`` at the D pin of ``u_reg_port.state[1]``, and routed the changed nets around the finished wiring. The first attempt stopped the router with DRT-1231 on ``u_array.g_lane[6].u_lane.sum_imag_q[2]/SE``, a pin of the scan-enable net ``net2132`` that the change did not touch. Its session ended with the error, so ``eco/rehearsal.sh`` starts the change again with that pin's net unrouted too (``REHEARSAL_EXTRA_PINS``); the second attempt routed with no marker, moved no cell, and took 703 s (peak about 27 GB).

``eco/compare_nets.py`` on the two DEFs: 2 nets added (``spare_p96_rehearsal_middle``, ``spare_p96_rehearsal_output``), 2 with changed connections (``_026105_``, ``spare_p96_low``), and 23 with the same connections and different wiring text: ``net2132``, which was routed again, and the 22 nets of the clock trunk, whose only difference is the ``TAPER`` keyword that the release DEF writes on their pin vias and the rehearsal's DEF leaves out (the coordinates are equal).

``make rehearsal-signoff`` (``signoff/rehearsal.toml``, ``--only frozen,equiv,routing,drc,lvs,slack``, its ``[frozen]`` start being this pass's ``build/flow/final.odb``) gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 132 s
   PASS  frozen       4 of 4 items passed, 281 s
   PASS  lvs          7 of 7 items passed, 419 s
   PASS  drc          3 of 3 items passed, 998 s
   PASS  slack        42 of 42 items passed, 1695 s
   PASS  routing      5 of 5 items passed, 2130 s
   SIGNOFF PARTIAL rehearsal (not signed off): 6 passed

``frozen`` kept ``base_layers``, ``pins``, ``pin_order`` and ``outline`` against the first pass's database, so the change touched metal only; ``equiv`` proved the rewired netlist equal to the synthesized one (the inverter pair keeps the function), and ``slack`` found every mode and corner met (setup +7.5 ps at SS against the start's +8.4 ps, hold +8.0 ps at FF), and ``routing`` found no open, short or rule marker. The verdict is PARTIAL because ``--only`` ran six checks; by those six, the change is a metal-only change that holds the base layers, pins and timing.

Outline, pins and pin order against release 1.1
-----------------------------------------------

``signoff run signoff/outline.toml -D base=<release 1.1's final.odb> --only frozen`` compares a layout's outline, pin shapes and pin order with release 1.1's release database. On an earlier layout of this run with the spares (the shift-round output of the third func round version, streamed by hand) it passed 3 of 3 items, and on the first pass's final database (a copy of ``build/flow/final.odb`` and ``final.gds`` at ``c908079``) it passed again: ``pins``, ``pin_order`` and ``outline`` each with 0 changes against release 1.1. The frozen check of the rehearsal below keeps the same three against this run's own database.

Partial sign-off on an earlier layout
-------------------------------------

Before the ECO closed, ``signoff run ... --only size,equiv,rtl,structure,crossings,...`` ran on the shift-round output of the third func round version (final views written by hand from ``5_3_eco.odb``), to see whether the spares break a logic or layout check. ``size``, ``structure``, ``equiv``, ``placement``, ``crossings``, ``grid`` and ``lvs`` passed; the run was then stopped, because its memory and the ECO's detailed route together reached the machine's limit, and the kernel had already stopped one func round for memory.

Shift round again by hand
-------------------------

The shift round with the slew repair was started by hand on this pass's func round (``make`` with a one-off target that runs only that round, since the func round's code path does not change). Its first start found 12 slews within the 10% margin, but the kernel stopped it for memory in its detailed route, beside the rehearsal's sign-off run. The second start ran alone beside CI and ended in 1,897 s: 24 buffers on 12 nets for slew, 47 hold buffers for 267 endpoints, 548 nets changed, every net routed again with no marker. The ECO stage's digest was then renewed (``make build/flow/eco.digest``) and its output's date set after it, so that ``make final gds final-report`` took the hand-run round as the stage's output and rebuilt the routing repair, fill, GDS and reports from it: routing repair with no marker at every tile size, and on the flow's own extraction every check met in both modes at SS and FF, with setup +10.3 ps at SS (``u_capture.holdoff_words[0][13]``) and hold +7.8 ps at FF in mode ``func``. A clean build runs both rounds through ``make`` (run 014). The floorplan stage's inputs did not change, so its database is run 012's (SHA-256 ``4a6ca49b22d7...``).

Second first pass
-----------------

``SIGNOFF_FLAGS=--record SIGNOFF_RUN=013 make signoff`` ran again on that database, from a clean tree at ``506d63b``, and ended ``7 passed, 0 failed`` in about 86 minutes (08:31 to 09:57; ``make gds final-report route-picture`` had nothing to do). ``signoff run signoff/radar_detector.toml -j 8 --record`` ended ``SIGNOFF PASS`` in 4,219 s: 28 checks passed, none failed, and ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge (``record`` wrote 18 figures to ``runs/signoff.csv`` and compared none). ``electrical`` passed 13 of 13 items. Commit ``f7a7de9`` holds the figures that it wrote and its macro clock table (``doc/macro_clock_table.rst``).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    6 of 6 items passed, 65 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  coverage     3 of 3 items passed, 211 s
   PASS  bench        16 of 16 items passed, 224 s
   PASS  rtl          6 of 6 items passed, 1547 s
   PASS  gatesim      24 of 24 items passed, 1662 s
   PASS  placement    4 of 4 items passed, 1746 s
   PASS  mutants      2 of 2 items passed, 1992 s
   PASS  crossings    8 of 8 items passed, 2001 s
   PASS  grid         7 of 7 items passed, 2468 s
   PASS  lvs          7 of 7 items passed, 2644 s
   PASS  electrical   13 of 13 items passed, 2948 s
   PASS  parasitics   3 of 3 items passed, 2951 s
   PASS  slack        42 of 42 items passed, 2955 s
   PASS  corners      11 of 11 items passed, 2955 s
   PASS  power        4 of 4 items passed, 3088 s
   PASS  drc          3 of 3 items passed, 3380 s
   PASS  exceptions   3 of 3 items passed, 3979 s
   PASS  clocks       13 of 13 items passed, 3980 s
   PASS  constrained  19 of 19 items passed, 3980 s
   PASS  sdc          21 of 21 items passed, 3980 s
   PASS  ir           2 of 2 items passed, 4400 s
   PASS  macros       19 of 19 items passed, 4468 s
   PASS  routing      5 of 5 items passed, 4931 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS radar_detector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, against release 1.1's release run (012) and this run's failed first pass:

=======================================  ===================  ===================  ===================
figure                                   release 1.1 (012)    run 013 first pass   second first pass
=======================================  ===================  ===================  ===================
setup slack, worst mode and corner       +10.5 ps             +8.4 ps              +10.5 ps (func, SS)
hold slack, worst mode and corner        +5.7 ps              +8.0 ps              +7.3 ps (FF)
clock skew (``signoff``)                 52.8 ps              54.0 ps              54.4 ps
port-register offset from the mean       28.9 ps              29.9 ps              30.3 ps
mean clock arrival at SS                 263.8 ps             266.7 ps             266.7 ps
clock-pin slew at TT                     38.8 ps              41.8 ps              41.9 ps
power at TT over the workload window     114.8 mW             115.2 mW             115.2 mW
static IR drop, worse rail               1.31%                1.37%                1.37%
cell area                                22,310 um2           22,521 um2           22,524 um2
die area                                 71,029 um2           71,029 um2           71,029 um2
utilization                              55.0%                55.3%                55.3%
wire length                              1,086,390 um         1,088,004 um         1,088,039 um
line and branch coverage                 99.5%, 99.4%         99.5%, 99.4%         99.5%, 99.4%
mutants caught, all and control          90.0%, 95.0%         93.3%, 95.0%         93.3%, 95.0%
bench goals (beats, dropped, idle)       5,530, 0, 324        5,530, 0, 324        5,530, 0, 324
=======================================  ===================  ===================  ===================

Mode ``shift``: setup +3,597.1 ps at SS, hold +21.2, +13.5 and +7.3 ps at SS, TT and FF. The bench's RTL runs took 39.0 s.

The own checks of the pass, each passing: scan chains of 3,201 and 3,202 flops with the 140 spare flops on none and the shift simulation flushing 3,330 bits a chain; SLVT 16,635 of 153,259 cells, 10.9%; the spare check (1,810 cells in 100 clusters, 3,260 inputs on their tie nets, 140 flops on 96 clock nets, farthest standard cell 18.77 um from a cluster centre, 198.1 um2 or 0.87% of 22,772.0 um2); the four-state reset simulation; and on the sign-off parasitics skew 62.9 ps and insertion delay 325.4 ps at SS (at most 80 and 350), utilization 52.56% at the floorplan and 55.32% final, hold buffers 724.2 um2 or 3.18%, and the macro clock table closed in both modes at SS and FF (mode ``func``: least setup into a macro +28.2 ps at window memory 1, SS; least gate enable setup +31.7 ps at window memory 3, SS; least hold into a macro +7.3 ps at capture bank 0, FF).

Layout
------

The final database of the first pass (``build/flow/reports/6_final.png`` from ``flow/layout_image.py``), coloured by unit, with the spare clusters in black and framed, and its routed metals (``6_final_route.png``):

.. image:: images/013-final.png

.. image:: images/013-route.png

The detailed placement, where the spare stage put the clusters (``flow/layout_image.py`` on ``build/flow/3_2_detail_place.def``):

.. image:: images/013-place.png
