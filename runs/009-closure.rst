Run 009: the ECO that routes every net again, new macro leads, and the first whole sign-off of the own tree
===========================================================================================================

Run 009 rebuilds the block from the floorplan on with the flow of commit ``e895c42``. Against run 008 it changes:

- ``ab120f8``: the own clock tree's nets take names of their own (``clknet_tree_*``), so the netlist no longer declares a buffer and its output net under one name, which stopped the scan-shift simulation in Icarus.
- ``8a90785``: the ECO round unroutes every signal net after the incremental global route and routes them all again along their saved or new guides. Run 008's round routed only the changed nets around the finished wiring and stopped with DRT-1231 on a pin of an unchanged net, which ends the session.
- ``a7e53ad``: the macro clock leads are derived from run 008's macro clock table: 100 ps for the delay lines, capture banks, reference and descriptor memories (was 60), 90 ps for the tree memory, 20 ps for the window memories (unchanged).
- ``fa8c7fd``: the ECO times the typical corner as well as SS and FF, as sign-off does; run 008 missed hold in mode ``shift`` at TT only.
- ``6c1b701``: the detailed route and the ECO rounds run on 14 threads (``ROUTE_THREADS``), alone on the machine.
- ``e895c42``: the global-route stage routes the repaired placement again from scratch (see below).

Synthesis is run 008's (same RTL and script, so ``make`` kept it): 137,823 cells. The stages from the floorplan on were redone because ``flow/platform.tcl`` changed.

Clock tree
----------

``scripts/clock_skew.tcl`` on the clock-tree stage's database (placement parasitics, SS, after the macros and the scan clock mux were hung and timing was repaired):

.. code-block:: text

   clock_skew: stage root         1 inputs, arrival   10.8 to   10.8 ps, mean   10.8 ps
   clock_skew: stage centre       1 inputs, arrival   59.6 to   59.6 ps, mean   59.6 ps
   clock_skew: stage quadrant     4 inputs, arrival  140.9 to  156.8 ps, mean  150.3 ps
   clock_skew: stage region      16 inputs, arrival  212.1 to  234.4 ps, mean  223.8 ps
   clock_skew: stage tap         29 inputs, arrival  252.9 to  289.7 ps, mean  271.6 ps
   clock_skew: stage middle     107 inputs, arrival  283.4 to  348.0 ps, mean  318.6 ps
   clock_skew: stage gate        63 inputs, arrival  268.6 to  339.9 ps, mean  308.8 ps
   clock_skew: stage leaf      1120 inputs, arrival  311.6 to  395.4 ps, mean  358.3 ps
   clock_skew: stage flop     25524 inputs, arrival  340.9 to  428.1 ps, mean  390.1 ps
   clock_skew: skew 87.2 ps (at most 80 ps) FAIL
   clock_skew: insertion delay 428.1 ps (at most 350 ps) FAIL

These are placement estimates, which take M5's resistance for every clock wire; run 008 read 84.2 and 429.5 ps here and 44.7 and 242.4 ps on its routed database with sign-off's SPEF. With the larger leads, the eight delay lines, the four capture banks and the reference, descriptor and tree memories hang on quadrant nets or on the centre (``Clock branch`` lines of the stage log), which loads those nets: the quadrants' arrivals spread over 15.9 ps (run 008: 3.2 ps). Hold repair at this stage added 9,770 buffers (run 008: 10,679).

Global route
------------

The first global route of the stage had no overflow (19.43% of the resources), setup -34.1 ps and hold -10.4 ps on its estimates. After the repairs (18 slew buffers, 115 resized cells, 737 hold buffers), the incremental route ended with GRT-0116 (congestion) and stopped the stage. A copy of the stage with the congestion allowed saved the repaired database, and a fresh global route of it read 19.44% usage and no overflow, with setup -5.5 ps and hold +2.1 ps. Commit ``e895c42`` makes the stage end the incremental route with the congestion allowed and route the repaired placement again; that route must be clean. Where the incremental route's overflow lay was not found: it writes no congestion report.

With that change the stage took 14.5 minutes: no overflow (19.44%), setup -5.5 ps, hold +2.1 ps, TNS -10.3 ps on estimated wires.

Detailed route
--------------

The detailed route took 29.7 minutes on 14 threads (run 008: 40.3 minutes on 8) and ended with no marker after eight iterations (38,961 markers after the first, 4,763 after the second).

The ECO
-------

The ``func`` round read, on the routed database's own SPEF: setup -3.0 ps at SS, +164.0 ps at TT and +224.7 ps at FF; hold +7.8 ps at SS, +6.8 ps at TT and +1.2 ps at FF; 24 slew misses. The larger macro leads removed run 008's hold miss into the delay lines (-13.6 ps at FF). The round put in 26 slew buffers on 15 nets, resized one cell for setup and added 21 hold buffers, 86 nets changed. It then unrouted all 153,800 signal nets and routed them again along their guides: no DRT-1231, and no marker at the end. The round took 31.8 minutes. The ``shift`` round read hold of +3.4 ps at SS, +2.5 ps at TT and +4.2 ps at FF on the ``func`` round's SPEF and passed the database through.

``signoff run signoff/radar_detector.toml -j 10 --only slack,electrical --out build/signoff/run009a`` on that final database:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1601 s
         fail pending/*: nothing fails under the pending row radar_detector:electrical: remove the row
   OPEN  slack        39 of 42 items passed, 1603 s
         fail hold/shift/SS: -0.000285 ns (at least 0), scan_in[3] to u_reg_port.state[1]$_DFF_P_/SI; 1 of 78541 endpoints miss
         fail hold/shift/TT: -0.003019 ns (at least 0), scan_in[3] to u_reg_port.state[1]$_DFF_P_/SI; 1 of 78541 endpoints miss
         fail hold/shift/FF: -0.001083 ns (at least 0), scan_in[3] to u_reg_port.state[1]$_DFF_P_/SI; 1 of 78541 endpoints miss
   figures: period_ns=1 setup_slack_ns=0.014549 hold_slack_ns=-0.003019

Every electrical item and every ``func`` item passed (setup +14.5 ps at SS, hold +18.9, +12.1 and +4.7 ps at SS, TT and FF). The one miss is the shift hold on ``scan_in[3]``, which the shift round had read as +2.5 to +4.2 ps: the flow's single SPEF reads this input path up to 5.5 ps better than sign-off's parasitics do. ``make scan-check`` on the same database passed: eight chains of 3,201 or 3,202 flops, 3,330 bits through each without a mismatch in Icarus, so the net names of ``ab120f8`` fixed the shift simulation.

Commit ``2699220`` makes the shift round start when any corner lies below 10 ps (``ECO_SHIFT_HOLD_MARGIN``) and repair to it, and empties ``signoff/pending``. ``make`` then redid the ECO from its ``func`` round, whose inputs did not change, and the stages after it.

The second pass through the ECO (commit ``2699220``, by ``make signoff``): the ``func`` round read the same figures as the first (setup -3.0 ps at SS; hold +7.8, +6.8 and +1.2 ps at SS, TT and FF; 24 slew misses), made the same changes (86 nets) and routed every net again with no marker in 34.3 minutes. The ``shift`` round read hold of +3.4, +2.5 and +4.2 ps at SS, TT and FF on the ``func`` round's SPEF, found 315 endpoints below its 10 ps margin and added 105 hold buffers (630 nets changed), and routed every net again with no marker in 30.2 minutes. The final report on the flow's SPEF reads no setup or hold miss in either mode at SS or FF; the worst setup path at SS ends in the write data of window memory ``u_array.g_window[2]`` (+15.9 ps).

.. image:: images/009-final.png

.. image:: images/009-route.png

Sign-off run
------------

``SIGNOFF_FLAGS=--record SIGNOFF_RUN=009 make signoff`` at commit ``8f5599c`` ran uninterrupted: the flow stages from the ECO on (the ECO's digest had changed), then ``signoff run signoff/radar_detector.toml -j 8 --record`` with the own checks beside it, then the layout checks on its parasitics. ``make signoff`` ended with ``4 passed, 2 failed: signoff layout``. The sign-off run (``build/signoff/full.log``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    6 of 6 items passed, 69 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  bench        16 of 16 items passed, 145 s
   PASS  coverage     3 of 3 items passed, 203 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  lvs          7 of 7 items passed, 937 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    8 of 8 items passed, 1848 s
   PASS  placement    4 of 4 items passed, 2054 s
   FAIL  gatesim      23 of 24 items passed, 2316 s
           fail final/test=scanmode: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [5399000] ERROR: unexpected report ffffffffffffff7e (label 255 sub-band 7 not-judged 1 B 8 width 4095 PRI 65535 start 2097022); see /var/ca
   PASS  rtl          6 of 6 items passed, 2561 s
   PASS  drc          3 of 3 items passed, 2685 s
   PASS  electrical   13 of 13 items passed, 2758 s
   PASS  parasitics   3 of 3 items passed, 2761 s
   PASS  slack        42 of 42 items passed, 2765 s
   PASS  corners      11 of 11 items passed, 2765 s
   PASS  mutants      2 of 2 items passed, 2918 s
   PASS  power        4 of 4 items passed, 3053 s
   PASS  exceptions   3 of 3 items passed, 4037 s
   PASS  constrained  19 of 19 items passed, 4037 s
   PASS  clocks       13 of 13 items passed, 4038 s
   PASS  sdc          21 of 21 items passed, 4038 s
   PASS  grid         7 of 7 items passed, 4125 s
   PASS  ir           2 of 2 items passed, 4568 s
   PASS  macros       19 of 19 items passed, 4829 s
   PASS  routing      5 of 5 items passed, 5199 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL radar_detector (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every timing, electrical, clock, layout and deck check passed: setup +15.9 ps (func, SS), hold +6.3 ps, clock-pin slew 47.0 ps at TT, no DRC marker on the 152 windows drawn, IR drop 2.26%, power 155.1 mW at TT. The one failure is bench run ``scanmode`` on the final netlist. It shifts ones and then zeros through the scan chains with the core running; on the final netlist, which has the chains, every flop then takes scan data, and the stream monitors report garbage (``[5399000] ERROR: unexpected report ffffffffffffff7e``, ``capture_tlast is 1 on beat 0 of a packet``). The synthesized netlist has no chains, where ``scan_enable`` only opens the clock gates, and passes. The bench's monitors are not masked while ``scan_enable`` is high, which is the likely cause; it has not been confirmed, and nothing was changed. The row stands in ``signoff/pending``. This run was added in the session before run 009 and had not met a final netlist before.

The own checks (``make scan-check``, ``make check-slvt``, ``make xcheck``) passed: eight chains of 3,201 or 3,202 flops, 3,330 bits shifted through each without a mismatch, 10.1% SLVT (15,351 of 152,609 cells), and 3,032 core and 600 register-side reset checks. The layout checks on the sign-off run's SPEF:

.. code-block:: text

   clock_skew: stage root         1 inputs, arrival    9.7 to    9.7 ps, mean    9.7 ps
   clock_skew: stage centre       1 inputs, arrival   50.8 to   50.8 ps, mean   50.8 ps
   clock_skew: stage quadrant     4 inputs, arrival  115.3 to  122.9 ps, mean  119.4 ps
   clock_skew: stage region      16 inputs, arrival  175.7 to  186.4 ps, mean  179.6 ps
   clock_skew: stage tap         29 inputs, arrival  214.0 to  229.8 ps, mean  221.1 ps
   clock_skew: stage middle     107 inputs, arrival  241.7 to  283.6 ps, mean  262.2 ps
   clock_skew: stage gate        63 inputs, arrival  220.5 to  276.7 ps, mean  256.3 ps
   clock_skew: stage leaf      1120 inputs, arrival  268.4 to  325.1 ps, mean  300.2 ps
   clock_skew: stage flop     25524 inputs, arrival  297.0 to  360.5 ps, mean  331.6 ps
   clock_skew: skew 63.6 ps (at most 80 ps) ok
   clock_skew: insertion delay 360.5 ps (at most 350 ps) FAIL
   utilization: final 54.76% (at most 70.0%) ok
   hold_buffers: 792.4 um2 of 22604.6 um2 standard-cell area, 3.51% (under 10%) ok
   macro_clock_table: PASS

Insertion delay misses the specification's 350 ps by 10.5 ps, and skew passes at 63.6 ps. These figures are far above run 008's (44.7 and 242.4 ps): run 008's SPEF held nets named like their buffers, and its reading warned ``pin clkbuf_free_leaf_182:167 not found`` and the like, so part of the tree's parasitics was not read. Run 009's names are the tree's own, and its figures are the first true ones for this tree. The trunk takes 180 ps to the region stage (run 008 read 95). No attempt on this miss has been made; it stands in ``signoff/pending``.

The macro clock table (``doc/macro_clock_table.rst``, written by this run) closes every path in both modes at SS and FF. Setup into the window memories at SS: +17.9, +42.8, +15.9 and +65.2 ps, against the aim of +15 ps or better; the least hold into a macro at FF is +10.2 ps.

Not done in this run: the release run (``--release``) and ``make views`` from this database.

=====================================  ===========  ===================
figure                                 run 008      run 009
=====================================  ===========  ===================
insertion delay at SS (flops)          242.4 ps *   360.5 ps
core skew at SS                        44.7 ps *    63.6 ps
clock-pin slew at TT                   within 60    47.0 ps
setup at SS                            +31.5 ps     +15.9 ps (final)
hold, worst                            -13.6 ps     +6.3 ps (final)
hold buffers                           3.72%        3.51%
=====================================  ===========  ===================

Figures marked * were read from a SPEF that lost part of the tree's parasitics (see above).
