Run 017: release 1.4's layout from synthesis, through detailed routing
======================================================================

Run 017 lays out release 1.4's RTL, which mends seven faults of release 1.3 (release notes, release 1.4), from synthesis in a clean clone with an empty build folder. The mends change the prefix correlator's arithmetic and add a skip map, so no metal-only change on the spares covers them. The run finished the ECO's func round and was in its shift round when this record was written, so it has no final database and no sign-off run yet.

Synthesis and the outline
-------------------------

The first synthesis, at ``662963e``, kept one bit for each of the last 256 batches of every sub-band in the skip map. It gave 152,243 cells, over the ``size`` check's limit of 150,000 (1.5 times the planned 100,000), and the core sized at 53% gave a die of 384.48 x 194.40 um (74,743 um2) against the limit of 71,500 um2:

.. code-block:: text

   1_synth: 152243 cells, 10.9% SLVT
   Core: 380.16 x 190.08 um, aspect 2.00, utilization 52.4%

``075e08c`` fixes the core at release 1.1's 369.36 x 185.76 um (``CORE_WIDTH``, ``CORE_HEIGHT``), the outline that the limit's derivation keeps for late changes. ``daa8fab`` shrinks the skip map to the last 16 batches and the latest older skip per sub-band, which the judge's bounded wait makes exact (specification, report table). That stage was stopped in global routing and the flow started again from synthesis:

.. code-block:: text

   1_synth: 139700 cells, 16.7% SLVT
   Core: the frozen outline replaces the sized core of 371.52 x 185.76 um
   Core: 369.36 x 185.76 um, aspect 1.99, utilization 53.0%

The SLVT share of the synthesized netlist rose from 10.9% to 16.7% with the same synthesis settings. The cause was not looked for; the limit of 25% is judged on the placed database by ``make check-slvt``.

Stages
------

All figures are at SS. Placement uses ideal clocks with 30 ps of setup uncertainty, the later stages propagated clocks.

==========================  ==========================  ==========================
stage                       release 1.2 (run 013)       run 017
==========================  ==========================  ==========================
detailed placement          -4.68 ps, TNS -5.05 ps      -1.37 ps, TNS -1.4 ps
clock tree (after repair)   -27.30 ps setup             -5.61 ps setup
global route (final route)  -47.75 ps, TNS -3,478 ps    -10.58 ps
detailed route, SPEF        -13.0 ps setup, -3.6 ps     +2.2 ps setup, -2.9 ps hold
(ECO's first state)         hold at FF                  at FF, 76 slew misses
==========================  ==========================  ==========================

The worst path at placement and after the clock tree is the prefix sample count in the front end (``u_front_end.prefix_count_q[23]``), whose carry chain of OR3 cells crosses a long buffered wire; at placement before the skip map shrank it read -36.9 ps at 56% utilization. Global route ended with no overflow (21.83% usage, M2 42.2%, M3 35.1%, M4 26.8%). Detailed routing ended with no violation after its optimization iterations, with a peak of 24.2 GB.

Stage times, in the clean clone ``/work/release14`` at ``daa8fab``, with the bench and mutant checks of this release running beside the flow:

.. code-block:: text

   1_synth: 590 s
   2_floorplan: 57 s
   3_1_global_place: 256 s
   3_1_spares: 136 s
   3_2_detail_place: 561 s
   4_cts: 688 s
   4_cts_shift: 187 s
   5_1_global_route: 1464 s
   5_2_detail_route: 4311 s
   5_3_extract_route: 105 s
   5_3_eco_func: 4565 s
   5_3_extract_func: 117 s

Detailed routing took 4,311 s against 1,511 s in run 014, and the ECO's func round 4,565 s against 1,915 s, because the mutant check and the bench's builds shared the machine with their 14 threads. The func round changed 432 nets and routed every net again. On its extraction the shift round read, in mode ``shift``, +3,735.6 ps of setup at SS, +3.0 ps of hold at FF, and one slew miss, which that round mends.

Checks run so far
-----------------

- ``make flow-ci`` on this clone's placed database passed (``check_floorplan: all passed``, chains of 3,204 and 3,205 flops).
- ``signoff run signoff/radar_detector.toml --early build/flow/3_1_global_place.odb`` passed ``lock``, ``placement``, ``exceptions``, ``constrained`` and ``sdc`` (``SIGNOFF PARTIAL``, as an early run is).
- ``signoff run signoff/radar_detector.toml --only lock,design,bench,coverage,mutants`` at ``d9afec4`` passed: lines 99.6%, branches 99.4%, mutants 86.7% and 90.0% (``tb/mutants.rst``). The bench's RTL runs took 93 s with the flow beside them.

Not run yet: the rest of the ECO's shift round, the routing repair, the final database and GDS, the final timing report, ``make signoff`` and its own checks, the hand-off views, and a release run.
