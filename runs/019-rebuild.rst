Run 019: release 1.5 from synthesis, through detailed routing
=============================================================

Run 019 lays out release 1.5's RTL at ``5696ade`` from synthesis, in a clean clone with an empty build folder, by ``make gds final-report route-picture``. It replaces run 018, whose RTL (``fcd37ea``) lacked the span, group and peak tests. The run was stopped in the ECO's func round, so it has no final database, picture or sign-off run.

A first start at ``a546155`` stopped at the clock tree's hold repair in mode ``shift``: each prefix record ring was clocked through a gate of its own, and its 402 flops, spread across the engine, received the clock about 140 ps after the neighbouring branches (a 104.6 ps middle buffer behind the gate). The repair reached its buffer limit (2%) at -41.7 ps with 1,721 failing scan inputs, against 235 endpoints and +10.0 ps in run 018. ``5696ade`` loads the rings through an enable instead, and the stage then needed 55 hold buffers.

========================  ==================  ==================
stage                     run 018             run 019
========================  ==================  ==================
cells after synthesis     140,647             152,195 (8.6% SLVT)
placement setup WNS       -12.2 ps            -30.6 ps (TNS -81.2)
clock tree setup WNS      -54.25 ps           -9.68 ps
shift hold buffers        272                 55
global route setup WNS    -10.86 ps           -17.47 ps (TNS -33.3), hold +5.26 ps
global route overflow     0                   0
detailed route markers    0                   0 (0 antenna violations)
stage times               GRT 1,544 s, DR 4,278 s  synthesis 481 s, placement 781 s, clock tree 791 + 179 s, GRT 1,624 s, DR 4,448 s
========================  ==================  ==================

The figures are the stage logs' (``build/flow/logs``) on placement or global-route parasitics. Not run: the ECO's rounds, the routing repair, the setup swap, fill, the final report, the layout picture and the sign-off run. The build folder keeps ``5_2_detail_route.odb`` and its SPEF, from which the ECO restarts.
