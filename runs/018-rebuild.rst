Run 018: release 1.5's layout from synthesis
============================================

Run 018 lays out release 1.5's RTL, which mends two kinds of radar pulse that release 1.4 dropped as cellular (release notes, release 1.5), from synthesis in a clean clone with an empty build folder, in release 1.1's outline. The mends add the sync array's energy unit and change the threshold compare and the prefix compare, so no metal-only change on the spares covers them. The clone was made at ``fcd37ea`` and ran ``make gds final-report route-picture``, the layout part of ``make signoff``. The commits after it change the bench, the cases, the documents and the Makefile's ECO targets, and no input of a stage.

Synthesis and placement
-----------------------

.. code-block:: text

   1_synth: 140647 cells (run 017: 139,700)
   Chip area for module '\radar_detector': 33932.855840 (run 017: 33812.250080)

All figures are at SS. Placement uses ideal clocks with 30 ps of setup uncertainty, and the later stages propagated clocks.

==========================  ==============================  ==============================
stage                       run 017                         run 018
==========================  ==============================  ==============================
detailed placement          -1.37 ps, TNS -1.4 ps           -12.2 ps, TNS -185.5 ps
clock tree (after repair)   -5.79 ps setup                  -54.25 ps, TNS -171.8 ps
global route (final route)  -10.58 ps, TNS -11.8 ps         -10.86 ps, TNS -32.5 ps
detailed route              0 violations, 4,311 s           0 violations, 4,278 s
detailed route, SPEF        +2.2 ps setup, -2.9 ps hold     -25.8 ps setup, +2.1 ps hold
(ECO's first state)         at FF, 76 slew misses           at FF, 113 slew misses
after the ECO's func round  (not read)                      +4.2 ps setup, +2.1 ps hold at FF
==========================  ==============================  ==============================

At placement the worst endpoints are the window memories' inputs and clock gate enables and the front end's prefix sample count (``u_front_end.prefix_count_q[23]``); after the clock tree the count leads:

.. code-block:: text

   Startpoint: u_front_end.prefix_valid_q[1]$_SDFF_PP0_
   Endpoint: u_front_end.prefix_count_q[23]$_SDFFE_PP0P_
      1   18.6   25.2   33.6  446.6 v wire1645/Y (BUFx6f_ASAP7_75t_SL)
      1   42.4   26.0   38.4  564.9 v wire1212/Y (BUFx12_ASAP7_75t_SL)
      3    9.0   32.8  186.7  751.6 v wire1208/Y (BUFx12f_ASAP7_75t_SL)
      2    3.7   27.6   50.4  802.1 v _158631_/Y (OR3x2_ASAP7_75t_SL)
      ... 12 more OR3 and OR2 stages of the count's carry chain ...
                             -54.2   slack (VIOLATED)

The count's enable reaches the carry chain through a wire of about 187 ps, and the chain has 15 OR stages. Run 017's worst path at the same stages was the same count. The repair of the global-route stage took it to -10.9 ps, close to run 017's -10.6 ps at that stage, with no overflow, so detailed routing went ahead. It ended with no violation and no antenna violation, with a peak of 24.9 GB.

Global route (``5_1_global_route``), resources and overflow:

.. code-block:: text

   Total          8690720       1891221           21.76%             0 /  0 /  0
   Design area 38129 um^2 56% utilization.

.. figure:: images/018-place.png

   Run 018's detailed placement, by unit, with the spare clusters boxed.

ECO
---

The func round repaired 67 slew misses with 123 buffers, moved the clocks of the mark map's partial sums (six buffers) and of three capture-writer flops (two) later with skew buffers, and took setup on its placement estimates from -25.8 to +21.5 ps with 113 cells resized (80 of them to a faster threshold voltage), 8 buffers and 7 pin swaps. Its first worst endpoint was window memory 1's clock gate enable. It repaired 17 hold misses with 13 buffers, changed 522 nets, and routed every net again with no violation (peak 34.6 GB):

.. code-block:: text

   ECO func: before (ss setup, ss hold, tt setup, tt hold, ff setup, ff hold, slew misses, capacitance misses): -25.8 4.5 129.7 4.0 183.0 2.1 113 0
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -25.803 |     -130.4 |      -25.8 |     63 | u_array.g_window\[1\].u_window_ram.u_clock_gate.u_icg/ENA
    final |       0 |     113 |        8 |      0 |     7 |    +0.0% |   21.527 |        0.0 |        0.0 |      6 | u_capture.u_readout.capture_tdata\[114\]$_SDFFE_PP0P_/D
   ECO func: 522 nets changed
   [INFO DRT-0199]   Number of violations = 0.

A timing session on the func round's database and its SPEF (``scripts/read_corner.tcl`` with the SPEF read after it, mode ``func``) read +4.2 ps of setup at SS, with ``u_array.u_writer.pending_valid_q[5]`` worst, and +2.1 ps of hold at FF. It warned of a missing route to one pin (``_139508_/A`` in net ``_104463_``), which the routing repair's check will judge. The shift round was started and stopped a minute later, so the stages from the shift round on are still to run, from the func round's database and SPEF, which the build keeps. Mode ``shift`` was not read.

Stage times
-----------

.. code-block:: text

   1_synth: 611 s
   2_floorplan: 55 s
   3_1_global_place: 160 s
   3_1_spares: 127 s
   3_2_detail_place: 715 s
   4_cts: 900 s
   4_cts_shift: 209 s
   5_1_global_route: 1544 s
   5_2_detail_route: 4278 s
   5_3_extract_route: 92 s
   5_3_eco_func: 4733 s
   5_3_extract_func: 93 s
