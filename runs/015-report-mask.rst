Run 015: release 1.3's report mask as a metal-only change, first pass
=====================================================================

Run 015 makes release 1.3's ``REPORT_MASK`` and new ``ID`` in the metal layers of release 1.2's database, on its spare cells, and signs the result off with ``signoff/radar_detector_eco.toml``. The base is release 1.2's database as ``make`` rebuilds it from the unchanged flow. Its ``final.odb`` equals run 014's byte for byte (SHA-256 ``f227a062a144bed2...``, checked by ``make signoff`` against ``eco/report_mask/base.sha256``).

Method
------

``make eco-source`` copies the sources to ``build/eco/source`` and applies ``eco/report_mask/1-rtl.patch``, ``2-model.patch`` and ``3-bench.patch``, and ``eco/report_mask/cases.sh`` writes the new cases there. ``make eco-synth`` synthesizes the patched RTL with the base flow's settings (138,765 cells). That netlist is the ECO configuration's ``files.synth``.

``make eco-patch`` runs ``eco/report_mask.tcl`` on a copy of the base database. The gate patch (``eco/report_mask/patch.tcl``) names its inputs by register (a QN net, or the net at a D pin) and its outputs as spare flops or as loads taken over from a register's QN net. The stage places each patch cell where its signals pull it (cells that drive long wires are held at their source), gives each the nearest free spare of its kind, and splits every net whose estimated load is over its driver's limit behind free spare buffers. It then frees the spares' inputs from their tie nets, connects them, puts each new flop on the scan chain of a flop on its own clock leaf, destroys the wires of the changed nets and routes them with ``detailed_route``. ``eco/report_mask.sh`` starts the stage again if the router stops with DRT-1231 (it did not). The stage checks that no cell was added, removed, resized or moved, and writes ``build/eco/patch_report.txt``.

Before routing, each version of the patch was checked twice. A random simulation of the base and patched netlists (256 lanes, six seeds, all 25,637 flops' D, SI and SE compared against the intended next states) showed no difference outside the intended ones, and ``signoff ... --only equiv`` on the unrouted change passed against the patched RTL's synthesis. The simulation script was a development aid in the build folder and is not committed.

Iterations
----------

The own timing report (``make eco-report``: ``flow/extract.tcl`` and one ``eco/timing_report.tcl`` session a corner and mode) judged each routed version.

=======  ========================================================================================  ==============  =========
version  patch                                                                                     setup SS (ps)   route (s)
=======  ========================================================================================  ==============  =========
1        address decode from ``access_address``, AO22 in front of ``core_read_data[7:0]``, the     -854.0          798
         mask mux on the queue's valid
2        selects registered one cycle after the access, both lookups registered                    -371.6          831
3        decodes at the port from ``core_address``, the new bits joined to the port's read data,   -285.2          839
         the walk's lookup only, cells that drive long wires held at their source
4        spread nets split behind spare buffers                                                    -117.0          796
5        registered write strobe, chains of mid buffers                                            -81.4           967
6        buffer limits of 18 and 35 fF, one mid buffer a net, the strobe flop placed freely        +11.1           963
=======  ========================================================================================  ==============  =========

Versions 1 and 2 put loads on ``u_reg_bank.access_address``, whose QN starts the read data's worst paths (+66.2 ps in release 1.2): its delay rose from 75 to 157 ps, and ``core_read_data[27]`` fell to -39.9 ps. Versions 1 to 5 also drove spread nets with x1 spare gates: ``mask_write_enable`` had a slew of 686 ps at SS with 45 fF. Version 6 is the committed patch (``fcc51ee``).

Change
------

.. code-block:: text

   report_mask: routed in 1 attempts, extra pins: none
   report_mask: 963 s
   nets routed again: 258
   detailed route: 887 s
   every cell is where it was
   compare_nets: nets before 153142, after 153303
   compare_nets: added 161: eco_mask_address0 eco_mask_address_n1_buffer31 ... (list cut)
   compare_nets: removed 0: 
   compare_nets: connections changed 97: _001598_ _001615_ ... (list cut)
   compare_nets: wiring changed, connections unchanged 29: _048996_ ... (list cut)

The change uses 161 spares in 31 clusters: 14 flip-flops, 28 AO22, 23 NOR2, 15 NAND2, 13 INVx1, 9 INVx2, 31 BUFx2 and 28 BUFx2 in SLVT (53 of the buffers split spread nets). Its 161 new nets hold 7,314 um of wire, the longest 84.6 um (``eco_mask_walk_lookup``). The 29 nets rewired without a change of connections are clock trunk nets and nets next to the changed ones. Left within 45 um of the register bank's centre are no AO22 and no buffer, 4 flip-flops, 18 INV, 20 NAND2 and 9 NOR2; near the report queue 12 AO22, 20 buffers and 19 flip-flops.

Masks that differ from release 1.2's GDS (``make mask-layers``): M1 to M7 and V1 to V6, 13 of the 42 layers. Every base layer (well, fin, gate, active, select, LI, V0, the threshold-voltage layers and the boundary), M8, M9, V7, V8 and every pin and label are the same. M1 differs by 0.06 um2 of via landing pads at spare pins.

The 14 new flip-flops went onto chains 3, 4 and 5, which now hold 3,201 to 3,209 flops (``make scan-check``).

First pass
----------

``SIGNOFF_FLAGS=--record SIGNOFF_RUN=015 make signoff`` ran at ``98b51f5`` in the working build folder. ``make`` rebuilt no stage of the base (it streamed the base GDS again and redid the base's final report, whose picture script had changed) and found the patched copy, its synthesis and the metal change up to date. The bench patch in the copy was the one that ``22f0540`` commits: it was written to ``build/eco/source`` before the sign-off run read it. ``signoff run signoff/radar_detector_eco.toml -j 8 --record`` took 4,852 s and ended::

   SIGNOFF PASS radar_detector-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote 18 figures under the name ``radar_detector-eco`` to ``runs/signoff.csv``; release 1.2's rows are unchanged. ``make signoff`` ran the own checks beside it and the layout checks after it, and ended ``10 passed, 0 failed``: the base's hash, the picture, the mask report, the scan check with its shift simulation (chains of 3,201 to 3,209 flops, 3,337 bits flushed through each), SLVT 10.9%, the spares (161 used, every input driven), the reset X check on the patched RTL, the layout checks (utilization 55.32%, hold buffers 3.18%, skew 62.9 ps and insertion delay 325.6 ps at SS) and the macro clock table, which closed with a least setup into a macro of +28.2 ps, a least hold into one of +7.3 ps and a least gate enable setup of +31.6 ps. The table's header names ``091e9da``, the checkout's commit when the table was written, which differs from ``98b51f5`` only in the bench patch and a make target.

===============================  ====================  ====================
figure                           release 1.2, run 014  release 1.3, run 015
===============================  ====================  ====================
setup, func, SS                  +10.5 ps              +11.1 ps
hold, FF                         +7.3 ps               +7.3 ps
shift setup, SS                  +3,597.1 ps           +3,580.3 ps
shift hold, SS, TT, FF           +21.2, +13.5, +7.3    +21.9, +14.0, +7.3
power at TT                      115.2 mW              115.2 mW
clock skew (``signoff``, own)    54.4, 62.9 ps         54.4, 62.9 ps
insertion delay, SS              325.4 ps              325.6 ps
clock-pin slew, TT               41.9 ps               41.9 ps
IR drop                          1.37%                 1.37%
wire length                      1,088,039 um          1,096,220 um
crossings                        91                    160
coverage, lines and branches     99.5%, 99.4%          99.6%, 99.4%
mutants                          90.0%, 95.0%          93.3%, 95.0%
bench's RTL runs                 47.7 s                42.3 s
frozen                           -                     0 cells added, removed, resized or moved; 277 nets rerouted
===============================  ====================  ====================

``equiv`` proved 25,650 registers' next states of the change's netlist against the patched RTL's synthesis, the new registers in spare flip-flops among them, and ``rtl`` compared the netlist with the patched RTL. ``gatesim`` ran the patched bench on both netlists (24 of 24), the new tests among them. ``crossings`` passed 9 of 9 with the new entry for the read data's sources in spare flip-flops; its count of 160 against run 014's 91 includes those and the held decodes' captures of ``core_address``.

The worst 20 setup endpoints of mode ``func`` at SS, of release 1.2's database and of the change, each in an ``eco/timing_report.tcl`` session on its own ``flow/extract.tcl`` SPEF (the SDC read after the parasitics), set side by side by ``scripts/worst_endpoints.py``. The worst slacks equal the sign-off runs' (+10.48 and +11.12 ps). One endpoint of the change, the walk's lookup flop in ``spare_g37_flop_0``, enters the list at +17.4 ps, and the others moved by up to 2 ps where the router rewired nets beside the changed ones.

==  ===========================================================  ==========  =========================================================  ==========
#   release 1.2 (run 014's database) endpoint                    slack (ps)  release 1.3 (run 015) endpoint                             slack (ps)
==  ===========================================================  ==========  =========================================================  ==========
1   ``u_capture.holdoff_words[0][13]$_SDFFCE_PP0P_/D``           +10.48      ``u_capture.holdoff_words[0][13]$_SDFFCE_PP0P_/D``         +11.12
2   ``u_capture.holdoff_words[1][18]$_SDFFCE_PP0P_/D``           +11.15      ``u_capture.holdoff_words[1][18]$_SDFFCE_PP0P_/D``         +11.80
3   ``u_capture.holdoff_words[1][17]$_SDFFCE_PP0P_/D``           +17.50      ``u_array.u_writer.pending_valid_q[5]$_SDFF_PP0_/D``       +14.06
4   ``u_array.g_lane[16].u_lane.sum_imag_q[12]$_SDFF_PP0_/D``    +17.90      ``spare_g37_flop_0/D`` *                                   +17.43
5   ``u_array.u_writer.pending_valid_q[5]$_SDFF_PP0_/D``         +19.21      ``u_array.g_lane[16].u_lane.sum_imag_q[12]$_SDFF_PP0_/D``  +17.56
6   ``u_array.g_lane[15].u_lane.sum_real_q[13]$_SDFF_PP0_/D``    +20.33      ``u_capture.holdoff_words[1][17]$_SDFFCE_PP0P_/D``         +18.15
7   ``u_capture.holdoff_words[1][19]$_SDFFCE_PP0P_/D``           +20.88      ``u_array.g_lane[15].u_lane.sum_real_q[13]$_SDFF_PP0_/D``  +18.53
8   ``u_array.g_lane[13].u_lane.sum_real_q[13]$_SDFF_PP0_/D``    +21.30      ``u_array.g_lane[13].u_lane.sum_real_q[13]$_SDFF_PP0_/D``  +19.49
9   ``u_capture.holdoff_words[0][11]$_SDFFCE_PP0P_/D``           +25.74      ``u_capture.holdoff_words[1][19]$_SDFFCE_PP0P_/D``         +21.53
10  ``u_capture.holdoff_words[0][16]$_SDFFCE_PP0P_/D``           +27.61      ``u_capture.holdoff_words[0][11]$_SDFFCE_PP0P_/D``         +26.39
11  ``u_array.g_lane[12].u_lane.sum_imag_q[13]$_SDFF_PP0_/D``    +27.91      ``u_array.g_lane[12].u_lane.sum_imag_q[13]$_SDFF_PP0_/D``  +27.83
12  ``u_array.g_window[1].u_window_ram.u_ram/addr_in[0]``        +28.24      ``u_array.g_window[1].u_window_ram.u_ram/addr_in[0]``      +28.20
13  ``u_capture.u_readout.capture_tdata[113]$_SDFFE_PP0P_/D``    +28.31      ``u_capture.holdoff_words[0][16]$_SDFFCE_PP0P_/D``         +28.49
14  ``u_capture.u_readout.capture_tdata[100]$_SDFFE_PP0P_/D``    +28.71      ``u_array.g_lane[13].u_lane.sum_imag_q[2]$_SDFF_PP0_/D``   +28.80
15  ``u_array.g_lane[13].u_lane.sum_imag_q[2]$_SDFF_PP0_/D``     +29.35      ``u_capture.u_readout.capture_tdata[113]$_SDFFE_PP0P_/D``  +28.95
16  ``u_capture.u_readout.capture_tdata[97]$_SDFFE_PP0P_/D``     +29.93      ``u_capture.u_readout.capture_tdata[100]$_SDFFE_PP0P_/D``  +29.35
17  ``u_capture.u_readout.capture_tdata[110]$_SDFFE_PP0P_/D``    +29.94      ``u_front_end.prefix_count_q[23]$_SDFFE_PP0P_/D`` *        +29.55
18  ``u_capture.u_readout.capture_tdata[106]$_SDFFE_PP0P_/D`` *  +29.96      ``u_array.g_window[1].u_window_ram.u_ram/addr_in[6]`` *    +30.28
19  ``u_capture.u_readout.capture_tdata[98]$_SDFFE_PP0P_/D`` *   +30.01      ``u_capture.u_readout.capture_tdata[97]$_SDFFE_PP0P_/D``   +30.57
20  ``u_capture.u_readout.capture_tdata[99]$_SDFFE_PP0P_/D`` *   +30.13      ``u_capture.u_readout.capture_tdata[110]$_SDFFE_PP0P_/D``  +30.59
==  ===========================================================  ==========  =========================================================  ==========

An asterisk marks an endpoint that is not in the other list.

``make eco-views VIEWS_RUN=015`` then wrote and read back the hand-off views of the change's database in ``build/views/eco``: ``views: PASS, 26 steps in 578 s``. ``doc/views_manifest.rst`` stays release 1.2's until release 1.3's release run writes its views.

Not run in this pass: the release run from a clean clone.


.. image:: images/015-final.png
   :width: 100%

The picture shows the metal change's layout, with the used spares in red.
