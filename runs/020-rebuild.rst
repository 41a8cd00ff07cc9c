Run 020: release 1.5 with the mended prefix decision, in its new outline
========================================================================

Run 020 lays out release 1.5's RTL at ``f137399`` from synthesis, in a clean clone with an empty build folder, by ``make gds``. The RTL carries the strong count of the prefix decision and the 15 kHz span bound (``423d340``, ``7b6ff62``), and the floorplan takes release 1.5's outline: a core of 384.48 x 192.24 um and a die of 388.80 x 196.56 um (76,423 um2), which the floorplan stage sizes at 53% and aspect 2 for this netlist. The clock tree is that of ``09043bc``, which folds lightly loaded leaves and middle buffers into their neighbours and gives each middle buffer eight leaves. It reached GDS with every timing check of the flow's final report met: setup +16.5 ps in mode ``func`` at SS, and hold +7.7 ps at FF. Its first pass (``SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record SIGNOFF_RUN=020 make signoff`` in the same clone, which found every stage up to date) was still running at this record: ``signoff`` had passed ``lock``, ``size``, ``design``, ``structure``, ``equiv``, ``coverage``, ``bench``, ``lvs``, ``placement``, ``drc`` (3 of 3) and ``gatesim`` (24 of 24) after 71 minutes, with the rest of its checks still to come, and of the own checks beside it the scan check, the SLVT share and the reset X check passed and the spare check failed by 0.06 um (below). The layout is therefore not signed off.

======================  ==============================  ==================================
stage                   run 019 (``5696ade``)           run 020 (``f137399``)
======================  ==============================  ==================================
cells after synthesis   152,195 (8.6% SLVT)             157,031 (10.5% SLVT)
floorplan utilization   56.65%, release 1.1's outline   52.76%, release 1.5's outline
placement setup WNS     -30.6 ps (TNS -81.2)            -5.87 ps (TNS -48.1)
clock tree setup WNS    -9.68 ps                        +4.43 ps
shift hold buffers      55                              51
global route setup WNS  -17.47 ps (TNS -33.3)           +2.79 ps, hold +6.69 ps
global route overflow   0                               0
skew on the GRT state   90.3 ps, insertion 385.2 ps     75.3 ps, insertion 378.8 ps
detailed route markers  0 (0 antenna violations)        0 (0 antenna violations)
routed, before the ECO  -29.9 ps setup (SS), -8.1 hold  +4.2 ps setup (SS), +1.6 ps hold (FF), 50 slew misses
stage times             GRT 1,624 s, DR 4,448 s         synthesis 303 s, placement 563 s, clock tree 468 + 130 s, GRT 1,018 s, DR 1,885 s
======================  ==============================  ==================================

The figures are the stage logs' (``build/flow/logs``) on placement or global-route parasitics. The skew and insertion delay on the global route's state are ``scripts/layout_checks`` without a SPEF, on the same database and in the same way for both runs. Run 019's read 90.3 ps there and 82.1 ps on its final database with the flow's extraction, so this reading is an estimate, not the figure that the target binds.

On the routed database with the flow's extraction of it (``scripts/layout_checks --spef-ss build/flow/5_2_detail_route.spef --spef-ff build/flow/5_2_detail_route.spef``), all four layout checks pass:

.. code-block:: text

   utilization: floorplan 52.76% (target 53.0% within 1.0 points) ok
   utilization: final 55.19% (at most 70.0%) ok
   hold_buffers: 596.8 um2 of 25604.9 um2 standard-cell area, 2.33% (under 10%) ok
   clock_skew: skew 64.7 ps (at most 80 ps) ok
   clock_skew: insertion delay 331.8 ps (at most 350 ps) ok
   macro_clock_table: 76 rows written to .../checks_drt/macro_clock_table.rst
   layout_checks: 4 passed, 0 failed

From the ECO to GDS
-------------------

``make gds`` ran the rest in the clone, with the function checks (``make function``) beside the placement and clock-tree stages:

.. code-block:: text

   5_3_eco_func: 2138 s
   5_3_extract_func: 83 s
   5_3_eco_shift: 2291 s
   5_4_drc_repair: 294 s
   5_5_extract_repair: 83 s
   5_5_setup_swap: 248 s
   6_final: 38 s
   6_final_extract: 93 s

The func round started from +4.2 ps of setup at SS and +1.6 ps of hold at FF, with 50 slew misses (run 019: -29.9 ps, -8.1 ps and 99). It put 119 buffers into 61 nets for slew, resized 3 cells and added 13 hold buffers, and its route of every signal net ended with 3 markers. The shift round started from -10.0 ps of hold at FF in mode ``shift``, added 236 hold buffers and 12 slew buffers, and routed every net again with no marker. The routing repair read 183 markers in tiles of 17 um and none in tiles of 21.3 um, so no marker was found at every tile size, and it passed the database through, as in run 019. The setup swap moved 15 cells to SLVT (``Swap: after ... 16.5 24.8 179.2 16.8 241.6 7.7``).

The flow's final report (``build/flow/reports/6_final_timing_*.rpt``, extracted parasitics) reads no negative slack in either mode at SS or FF. The worst setup path of mode ``func`` ends at the mark map's partial sums, as in run 017:

.. code-block:: text

   u_classifier.u_map.partial[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1209.58 1193.11   16.48 (MET)
   u_array.g_lane[3].u_lane.sum_imag_q[12]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1220.08 1202.35   17.73 (MET)

.. image:: images/020-final.png

The final picture shows the same placement as the one below with the ECO's buffers; the spare clusters are drawn in black.

The early sign-off check on the globally placed database (``signoff run signoff/radar_detector.toml --early build/flow/3_1_global_place.odb``) passed ``lock``, ``placement``, ``exceptions``, ``constrained`` (19 of 19) and ``sdc`` (21 of 21).

.. image:: images/020-place.png

The placement picture (``flow/layout_image.py`` on ``3_2_detail_place.def``) shows the macro band along the north edge and the units in colour, with the 99 spare clusters in black.


Own checks on the final database
--------------------------------

The own checks that ``make signoff`` runs beside ``signoff``, on ``build/flow/final.odb``:

.. code-block:: text

   scan_chains: chain 0, 3716 flops, 3716 inversions, ends on scan_out[0], 0 spare flops
   ...           (chains 1 to 7: 3,716 or 3,717 flops; 139 unused spare flops on no chain)
   scan_shift: chain 7, length 3717, inversion parity 1, 3845 bits compared, 0 mismatches, 0 unknown
   slvt_share: 18353 of 171547 cells are SLVT, 10.7% (limit 25%)
   spare_check: farthest standard cell from a cluster centre: 20.06 um (reach 20.0 um), _208874_ (BUFx2_ASAP7_75t_SL) at (127.7, 139.5)
   spare_check: FAIL _208874_ (BUFx2_ASAP7_75t_SL) at (127.7, 139.5) is 20.06 um from the nearest cluster centre, over the reach of 20.0 um
   XCHECK PASS

The spare stage adds clusters until every cell of the global placement lies within 20 um of one, and the stages after it move cells and add buffers, so a cell can end just outside that reach (run 017: 18.7 um, run 019: 18.99 um). The miss is listed in ``tb/pending``. It needs the spare stage to plan with a margin under the reach, and the stages from the spare stage on to run again, or a scripted ECO on the routed database that moves the cell or adds a cluster; neither was done in this run.

``scripts/layout_checks`` on the final database with the flow's extraction (``build/flow/final.spef``) passed all four checks:

.. code-block:: text

   utilization: floorplan 52.76% (target 53.0% within 1.0 points) ok
   utilization: final 55.26% (at most 70.0%) ok
   hold_buffers: 630.2 um2 of 25659.4 um2 standard-cell area, 2.46% (under 10%) ok
   clock_skew: skew 65.1 ps (at most 80 ps) ok
   clock_skew: insertion delay 333.6 ps (at most 350 ps) ok
   layout_checks: 4 passed, 0 failed

Those figures are on the flow's extraction, not on the sign-off run's parasitics, which ``make signoff`` uses for its layout step once ``signoff`` ends. ``make spare-tests``, the hand-off views, the macro clock table of the documents and the release run were not run.
