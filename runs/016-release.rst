Run 016: release run of release 1.3 from a clean clone
======================================================

Run 016 is the release run of release 1.3, the report mask and the new ``ID`` as a metal-only change on release 1.2's database. A clean clone of the repository, beside the project's locked files, with a new, empty ``build`` folder, built release 1.2's base from synthesis and then ran::

   SIGNOFF_FLAGS=--release SIGNOFF_RUN=016 make signoff

which made the patched copy, its synthesis and the metal change on the base, ran ``signoff run signoff/radar_detector_eco.toml -j 8 --release`` with the project's own checks beside it, and then the layout checks on the sign-off run's parasitics.

How the clone was built
-----------------------

The clone was made at ``30abdf0``, and ``make final`` built the base from synthesis to ``final.odb`` in the empty build folder in 2.0 h. Every stage database of the clone equals the first pass's byte for byte (SHA-256 of ``2_floorplan``, ``3_1_global_place``, ``3_1_spares``, ``3_2_detail_place``, ``4_cts``, ``5_1_global_route``, ``5_2_detail_route``, ``5_3_eco_func``, ``5_3_eco``, ``5_4_drc_repair`` and ``final.odb`` compared). The clone was then brought forward to ``38b7115``. Its two commits after ``30abdf0`` add the worst-endpoint lists to ``eco/timing_report.tcl`` (``f075a87``), which only the change's timing report reads, and run 015's record. Neither changes an input of the base's stages, so ``make signoff`` rebuilt none of them. The base was built before the fast-forward, as run 014's was. A clean clone of ``38b7115`` running the whole flow in one ``make signoff`` runs the same stages on the same inputs, because ``make`` redoes a stage only when its inputs' content changes.

``make signoff`` ran from 22:27 to 00:33 (7,587 s) and ended ``10 passed, 0 failed``:

.. code-block:: text

   base GDS, extraction and final reports     22:27 to 22:33   (make final does not stream the GDS)
   eco-source (patched copy and its cases)    22:33
   eco-synth                                  233 s            139,054 cells
   eco-patch                                  777 s            routed in 1 attempt, detailed route 710 s
   eco GDS and eco-report                     22:50 to 22:57
   signoff run, own checks beside it          22:57 to 00:29   (its last check ended 5,489 s in)
   layout checks and macro clock table        259 s

The base
--------

``make signoff`` checked the base's ``final.odb`` against ``eco/report_mask/base.sha256`` (``f227a062a144bed2...``, run 014's), and the check passed. The base's GDS was streamed again in the clone.

The change
----------

The patched RTL's synthesis has 139,054 cells, as in the first pass. Its netlist differs from the first pass's only in the ``src`` attributes, which name the build folder's path. The metal change's ``final.odb`` equals run 015's byte for byte (SHA-256 ``0b34139ba4b1f016...``). Its patch report equals run 015's except for the router's time (710 s against 887 s):

.. code-block:: text

   report_mask: routed in 1 attempts, extra pins: none
   report_mask: 777 s
   every cell is where it was

It uses 161 spares in 31 clusters: 14 flip-flops, 28 AO22, 23 NOR2, 15 NAND2, 22 inverters and 59 buffers. Run 015's record gives the new nets, the nets routed again and the spares left. The change's ``final.gds`` has the length of run 015's and differs from it in 1,224 bytes, the stream's dates, as the base's two streams did in run 014.

The masks that differ from release 1.2's GDS (``make mask-layers``, ``build/eco/reports/mask_layers.txt``) are those of run 015: M1 to M7 and V1 to V6, 13 of the 42 layers. Every base layer, M8, M9, V7, V8 and every pin and label are the same.

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 98 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 174 s
   PASS  design       14 of 14 items passed, 221 s
   PASS  coverage     3 of 3 items passed, 389 s
   PASS  frozen       4 of 4 items passed, 499 s
   PASS  equiv        6 of 6 items passed, 1676 s
   PASS  grid         7 of 7 items passed, 1792 s
   PASS  crossings    9 of 9 items passed, 2319 s
   PASS  gatesim      24 of 24 items passed, 2363 s
   PASS  lvs          7 of 7 items passed, 2820 s
   PASS  placement    4 of 4 items passed, 2851 s
   PASS  drc          3 of 3 items passed, 2892 s
   PASS  mutants      2 of 2 items passed, 3152 s
   PASS  rtl          6 of 6 items passed, 3280 s
   PASS  electrical   13 of 13 items passed, 3379 s
   PASS  parasitics   3 of 3 items passed, 3382 s
   PASS  slack        42 of 42 items passed, 3390 s
   PASS  corners      11 of 11 items passed, 3390 s
   PASS  power        4 of 4 items passed, 3541 s
   PASS  exceptions   3 of 3 items passed, 4534 s
   PASS  constrained  19 of 19 items passed, 4535 s
   PASS  clocks       13 of 13 items passed, 4535 s
   PASS  sdc          21 of 21 items passed, 4536 s
   PASS  ir           2 of 2 items passed, 5020 s
   PASS  macros       19 of 19 items passed, 5168 s
   PASS  routing      5 of 5 items passed, 5489 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS radar_detector-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/radar_detector_eco.toml -j 8 --release`` ended ``SIGNOFF PASS``: 30 checks passed, none failed, and ``antenna``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge.

- ``lock`` found none of the 72 locked files missing or changed.
- ``frozen`` found no change to the base layers, pins, pin order or outline, against the rebuilt base as its start. The goals on its figures passed: 0 cells added, removed, resized or moved, and 277 nets routed again.
- ``record`` compared 20 figures with the rows of ``radar_detector-eco`` that run 015 wrote to ``runs/signoff.csv``. Each equals its recorded value.
- ``equiv`` proved the change's netlist against the patched RTL's synthesis. ``gatesim`` ran the patched bench on both netlists (24 of 24), the new tests among them.
- ``crossings`` passed 9 of 9 with 160 crossings, and ``lvs``, ``drc`` and ``routing`` found no fault.

Every figure of the report equals run 015's to its last digit, except two:

- The mutant score is 90.0% of all and 95.0% of control mutants (27 of 30 and 19 of 20; run 015: 93.3% and 95.0%). A release run leaves the extra bench out (``signoff help function``), so mutant 29 survives, as it did in release 1.2's release run. The survivors are 11, 12, 29 and 109, each answered in ``tb/mutants.rst``.
- The bench's RTL runs took 41.4 s (run 015: 42.3 s), over the aim of 40 s.

===============================  ====================  ====================  ====================
figure                           release 1.2, run 014  release 1.3, run 015  release 1.3, run 016
===============================  ====================  ====================  ====================
setup, func, SS                  +10.5 ps              +11.1 ps              +11.1 ps (+11.124)
hold, FF                         +7.3 ps               +7.3 ps               +7.3 ps (+7.327)
hold, func, SS and TT            +24.3, +14.0          +24.2, +14.0          +24.2, +14.0
shift setup, SS                  +3,597.1 ps           +3,580.3 ps           +3,580.3 ps
shift hold, SS, TT, FF           +21.2, +13.5, +7.3    +21.9, +14.0, +7.3    +21.9, +14.0, +7.3
power at TT                      115.2 mW              115.2 mW              115.2 mW (115.25)
clock skew (``signoff``, own)    54.4, 62.9 ps         54.4, 62.9 ps         54.4, 62.9 ps
insertion delay, SS              325.4 ps              325.6 ps              325.6 ps
port-register offset, SS         30.3 ps               30.3 ps               30.3 ps
clock-pin slew, TT               41.9 ps               41.9 ps               41.9 ps
IR drop                          1.37%                 1.37%                 1.37% (9.6 mV)
wire length                      1,088,039 um          1,096,223 um          1,096,223 um
crossings                        91                    160                   160
coverage, lines and branches     99.5%, 99.4%          99.6%, 99.4%          99.6%, 99.4%
mutants                          90.0%, 95.0%          93.3%, 95.0%          90.0%, 95.0%
bench's RTL runs                 47.7 s                42.3 s                41.4 s
frozen                           -                     0 cells changed       0 cells changed
===============================  ====================  ====================  ====================

Run 014's figures are from its record, and its func hold at SS and TT from run 013's second first pass on the same database, whose figures run 014 equalled. Run 015's wire length is 1,096,222.8 um in both reports; its record rounds it to 1,096,220 um. Die 71,029 um2, cell area 22,524 um2 and utilization 55.32% are release 1.2's; the change uses spares that were placed there.

Own checks
----------

The own checks ran on the change's database beside the sign-off run, and the layout checks after it on the sign-off run's parasitics:

.. code-block:: text

   === base passed in 0 s
   === picture passed in 9 s
   === masks passed in 179 s
   scan_chains: PASS 8 chains, lengths 3201 to 3209, 25610 scan flops, 14 used spare flops on chains 3, 4, 5, 126 spare flops off the chains
   scan_shift: PASS 8 chains shifted 3337 bits each
   === scan passed in 685 s
   slvt_share: 16635 of 153259 cells are SLVT, 10.9% (limit 25%)
   === slvt passed in 11 s
   === spares passed in 20 s
   XCHECK PASS
   === xcheck passed in 47 s
   === signoff passed in 4565 s
   utilization: final 55.32% (at most 70.0%) ok
   hold_buffers: 724.2 um2 of 22772.0 um2 standard-cell area, 3.18% (under 10%) ok
   clock_skew: skew 62.9 ps (at most 80 ps) ok
   clock_skew: insertion delay 325.6 ps (at most 350 ps) ok
   macro_clock_table: PASS
   === layout passed in 259 s
   10 passed, 0 failed

The time on the ``signoff`` line is the wait after the other own checks had ended. The macro clock table (``doc/macro_clock_table.rst``, run 016) has run 015's rows: least setup into a macro +28.2 ps (window memory 1), least hold into one +7.3 ps (capture bank 0), least gate enable setup +31.6 ps.

Worst setup endpoints against release 1.2
-----------------------------------------

These are the worst 20 setup endpoints of mode ``func`` at SS. Release 1.2's come from an ``eco/timing_report.tcl`` session on release 1.2's database, which equals this run's base, and release 1.3's from this run's ``build/eco/reports/timing_func_ss.rpt``. Both sessions read their own ``flow/extract.tcl`` SPEF, with the SDC read after the parasitics. ``scripts/worst_endpoints.py`` set the two lists side by side. Release 1.3's list equals run 015's, endpoint by endpoint and slack by slack. Its worst slacks equal the sign-off runs' (+10.48 and +11.12 ps).

==  ===========================================================  ==========  =========================================================  ==========
#   release 1.2 (run 014's database) endpoint                    slack (ps)  release 1.3 (run 016) endpoint                             slack (ps)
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

An asterisk marks an endpoint that is not in the other list. The change's own endpoint in the list is the walk's lookup flop in ``spare_g37_flop_0`` (+17.4 ps). Its other endpoints moved by up to 2 ps where the router rewired nets beside the changed ones.

Views
-----

After the release run, the clone was brought forward to ``75eb74c``, which adds this run's row to ``runs/index.rst`` and its macro clock table to ``doc/``. Neither is an input of the flow or of ``signoff``. ``make eco-views VIEWS_RUN=016 VIEWS_REPORT=build/signoff/eco/report.json`` then wrote and read back the hand-off views of the change's database in ``build/views/eco``: ``views: PASS, 26 steps in 683 s``. A first start at ``38b7115`` wrote every view, and then stopped at the manifest, because run 016 was not yet in ``runs/index.rst`` (24 of 26 steps passed in 621 s). The views are the GDS (373.68 x 190.08 um, 437 port labels), the netlists with and without supply pins, the LEF abstract (435 signal pins on M4 and M5), the SPEF, Liberty at SS, TT and FF (each in a session of its own, from the SDC without ``set_driving_cell``), the SDC by mode, the pin order and the macro clock table (76 rows, 19 macros). Their manifest, copied to ``doc/views_manifest.rst``, ties the database (SHA-256 ``0b34139b...``), the GDS and both SDC files to the sign-off report of this run. The large views are built, not committed.

Other runs in this session
--------------------------

A clean-clone ``.ci/run`` with an empty HOME at ``75eb74c`` passed: ``5 passed, 0 failed`` in 1,450 s (the patched copy's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``, release 1.2's ``lock`` and ``design``, the flow through global placement and the early check).

``make spare-tests`` ran as one target in the working build folder at ``38b7115`` and passed in 696 s. It made the bad copies of the release database, and the scan and spare checks failed on each, as the target expects.

.. image:: images/016-final.png
   :width: 100%

The picture shows the metal change's layout from this run, with the used spares in red. It is byte-equal to run 015's.
