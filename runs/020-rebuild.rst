Run 020: release 1.5 with the mended prefix decision, in its new outline
========================================================================

Run 020 lays out release 1.5's RTL at ``f137399`` from synthesis, in a clean clone with an empty build folder, by ``make gds``. The RTL carries the strong count of the prefix decision and the 15 kHz span bound (``423d340``, ``7b6ff62``), and the floorplan takes release 1.5's outline: a core of 384.48 x 192.24 um and a die of 388.80 x 196.56 um (76,423 um2), which the floorplan stage sizes at 53% and aspect 2 for this netlist. The clock tree is that of ``09043bc``, which folds lightly loaded leaves and middle buffers into their neighbours and gives each middle buffer eight leaves. At this record the run has passed global routing. The stages from detailed routing on, the flow's final report, the own checks on the final database and the sign-off runs are still to come.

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
stage times             GRT 1,624 s, DR 4,448 s         synthesis 303 s, placement 563 s, clock tree 468 + 130 s, GRT 1,018 s
======================  ==============================  ==================================

The figures are the stage logs' (``build/flow/logs``) on placement or global-route parasitics. The skew and insertion delay on the global route's state are ``scripts/layout_checks`` without a SPEF, on the same database and in the same way for both runs. Run 019's read 90.3 ps there and 82.1 ps on its final database with the flow's extraction, so this reading is an estimate, not the figure that the target binds.

The early sign-off check on the globally placed database (``signoff run signoff/radar_detector.toml --early build/flow/3_1_global_place.odb``) passed ``lock``, ``placement``, ``exceptions``, ``constrained`` (19 of 19) and ``sdc`` (21 of 21).

.. image:: images/020-place.png

The placement picture (``flow/layout_image.py`` on ``3_2_detail_place.def``) shows the macro band along the north edge and the units in colour, with the 99 spare clusters in black.

