Run 010: the clock tree in SLVT, the scan-shift bench fix, a routing repair stage, and the release run
======================================================================================================

Run 010 takes run 009's routed database (``build/flow/5_2_detail_route.odb``, unchanged) through the ECO again and changes:

- ``4d134ea`` (bench): while the chains shift, the stream and register-port monitors stand aside until both resets after the shift have ended, and the shift part of run ``scanmode`` shifts zeros, ones, then zeros, and requires every chain to pass each step in one move and in the same number of shifts both ways. Run 009's ``gatesim`` failed ``final/test=scanmode`` because the monitors judged scan data on the outputs as traffic.
- ``67e608c`` (ECO): the ECO's ``func`` round puts the 1,370 buffers and gates of the clock tree in SLVT on the routed database (``ECO_CLOCK_VT``), before it times and repairs. The flavours share footprint and pins, so no wire moves.
- ``4453bca`` and ``e4f04cf``: a stage ``5_4_drc_repair`` between the ECO and the final stage routes again the nets that ``DRC_REPAIR_NETS`` names (see Routing repair).

Scan-shift bench fix
--------------------

Run 009's log showed the cause: the shift started at 5,397,529 ps, and from 5,399,000 ps the report and capture monitors flagged all-ones reports and capture beats, so the run stopped at 20 errors. The old shift part also waited for ``scan_out`` to read all ones, which it did after 0 shifts from some starts and which a chain of odd length never gives, since every scan flop inverts.

The new run was compiled in Verilator against run 009's final netlist, as ``signoff`` flattened it for ``gatesim``, and run from two starts (about 13 s each): every chain passed ones and zeros in 3,201 or 3,202 shifts, inverted for the odd lengths, with no error. On the RTL, which has no chains, it takes the old path (0.8 s). As a bad input, the same netlist with ``scan_in[5]`` tied low fails the run: ``ERROR: scan_out 10101000 after 5000 shifts of ones from 01110111: only some chains pass scan_in``.

Clock tree in SLVT
------------------

Before the change, ``scripts/clock_skew.tcl`` was run three times on run 009's final database with sign-off's SS parasitics, each with the tree's cells swapped in the session only: unchanged (insertion delay 360.5 ps, skew 63.6 ps, which repeats run 009's check), the clock-tree buffers only in SLVT (319.8 ps, 63.0 ps), and every buffer and gate on a clock net in SLVT (311.0 ps, 53.8 ps). The last is what the ECO now does. The cells' delay at 0.63 V is most of each stage, and the trunk's wires stay as they were.

The ECO
-------

The ``func`` round swapped 1,370 cells (51 BUFx24, 542 BUFx16f, 705 BUFx12f, 9 BUFx12, 63 ICGx8DC) and then read on the routed database's SPEF: setup -1.0 ps at SS, +170.8 ps at TT and +227.9 ps at FF; hold +18.3, +8.9 and -0.8 ps at SS, TT and FF; 24 slew misses. It put in 26 slew buffers on 15 nets, resized one cell for setup and added 21 hold buffers (86 nets changed), then routed every net again with no marker, in 1,987 s. The ``shift`` round read hold of -2.5, -3.3 and -0.9 ps at SS, TT and FF, added 142 hold buffers to its 10 ps margin (354 nets changed) and routed every net again with no marker, in 1,854 s.

The final report on the flow's SPEF reads no miss in either mode at SS or FF. The worst setup path at SS ends in ``u_array.g_lane[4].u_lane.sum_real_q[1]`` (+29.1 ps), the next in the write data of window memory 2 (+29.5 ps); the worst hold ends in ``u_front_end.u_envelope.head_q[13]/SI`` (+5.0 ps).

First sign-off pass
-------------------

``SIGNOFF_FLAGS=--record SIGNOFF_RUN=010 make signoff`` at commit ``67e608c`` ran uninterrupted: the ECO, fill, GDS and reports, then ``signoff run signoff/radar_detector.toml -j 8 --record`` with the own checks beside it, then the layout checks. The sign-off run took 5,334 s and ended ``SIGNOFF FAIL``: 27 checks passed, among them ``gatesim`` (24 of 24 items), ``slack`` (42 of 42), ``clocks``, ``mutants`` and ``drc``, and ``routing`` failed on one marker that the router had not reported:

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 5334 s
         fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: _023546_ and net2306 at 334.521 81.012 um

Its figures, written to ``runs/signoff.csv`` (commit ``9a0fd0b``): setup +29.1 ps at SS, hold +5.0 ps at FF, mean clock arrival 262.7 ps at SS, skew 46.3 ps, port-register offset 24.8 ps, clock-pin slew 44.6 ps at TT, power 157.3 mW at TT (clock tree 19.3 mW, against 17.1 mW in run 009), IR drop 2.26%, bench RTL runs 47 s. The own checks passed: eight chains of 3,201 or 3,202 flops with the shift simulation passing, 11.0% SLVT (16,721 of 152,470 cells), the four-state reset simulation, and the layout checks on the sign-off SPEF:

.. code-block:: text

   clock_skew: stage root         1 inputs, arrival   10.1 to   10.1 ps, mean   10.1 ps
   clock_skew: stage centre       1 inputs, arrival   46.8 to   46.8 ps, mean   46.8 ps
   clock_skew: stage quadrant     4 inputs, arrival  104.2 to  111.5 ps, mean  108.0 ps
   clock_skew: stage region      16 inputs, arrival  154.8 to  164.7 ps, mean  158.4 ps
   clock_skew: stage tap         29 inputs, arrival  186.6 to  203.1 ps, mean  193.8 ps
   clock_skew: stage middle     107 inputs, arrival  209.5 to  242.9 ps, mean  226.8 ps
   clock_skew: stage gate        63 inputs, arrival  193.6 to  243.0 ps, mean  225.1 ps
   clock_skew: stage leaf      1120 inputs, arrival  233.9 to  278.4 ps, mean  258.1 ps
   clock_skew: stage flop     25524 inputs, arrival  257.1 to  309.4 ps, mean  284.4 ps
   clock_skew: skew 52.3 ps (at most 80 ps) ok
   clock_skew: insertion delay 309.4 ps (at most 350 ps) ok
   utilization: final 54.74% (at most 70.0%) ok
   hold_buffers: 782.3 um2 of 22594.4 um2 standard-cell area, 3.46% (under 10%) ok
   macro_clock_table: PASS

Against the specification's stage budget (``doc/plan.rst``, Clock tree), measured from the pin to each stage's mean: root 10.1 ps (budget 15), root to centre 36.7 (40), centre to quadrants 61.2 (60), quadrants to regions 50.4 (55), regions to taps 35.4 (45), taps to middle buffers 33.0 (45), middle buffers to leaves 31.3 (50), leaves to flops 26.3 (40); the latest flop is 40.6 ps under the total of 350 ps. The macro clock table closed every path in both modes at SS and FF; setup into the window memories at SS was +33.4, +48.3, +29.5 and +72.6 ps, and the least hold into a macro at FF +10.4 ps (window memory 3).

Routing repair
--------------

Commit ``4453bca`` adds the stage ``5_4_drc_repair``: it unroutes the nets that ``DRC_REPAIR_NETS`` names, keeps their guides, routes them again around the finished wiring, and checks the rules over their area with the router's own checker, failing on any marker on a repaired net. Its first try, with ``_023546_`` and ``net2306``, stopped after pin access with ``DRT-1231`` on ``u_array.u_threshold.drain_batch_q[12]/SE``, a pin of an unchanged net and the same pin that stopped run 008's ECO. Commit ``e4f04cf`` lets an entry name a pin and stand for its net (``net2466``); the stage then routed the three nets in 758 s with no marker from the router after four iterations (48, 13, 7, 0). The rule check over their area (191.2 to 346.3 um by 75.5 to 97.2 um) found 24 markers, none on the repaired nets: five of them, Corner_Spacing on M2, lie on one line (y = 89.766 um), which looks like a cut of the checker's grid, and the others were not examined one by one. The sign-off routing check judges them.

Release run
-----------

``SIGNOFF_FLAGS=--release SIGNOFF_RUN=010 make signoff`` at commit ``e4f04cf`` ran uninterrupted in the checkout of that commit, with the build folder of the first pass (documents were edited and committed beside it; no input of the flow or of ``signoff`` changed): the routing repair, fill, GDS and reports, then ``signoff run signoff/radar_detector.toml -j 8 --release`` with the own checks beside it, then the layout checks. ``signoff`` does not take ``--record`` with ``--release``, so the release run compared its figures with ``runs/signoff.csv`` as the first pass recorded it. The final report on the flow's SPEF read the same worst paths as the first pass (setup +29.08 ps, hold +4.97 ps). The sign-off run took about 5,300 s:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 5137 s
   PASS  ir           2 of 2 items passed, 5307 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS radar_detector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, among them ``gatesim`` (24 of 24), ``slack`` (42 of 42), ``routing`` (5 of 5), ``drc``, ``lvs``, ``clocks`` and ``mutants``. Its figures: setup +29.1 ps at SS (``u_array.g_lane[4].u_lane.sum_real_q[1]``), hold +5.0 ps at FF, shift hold +21.4, +12.0 and +5.0 ps at SS, TT and FF, mean clock arrival 262.7 ps at SS, skew 46.3 ps, port-register offset 24.8 ps, clock-pin slew 44.6 ps at TT, cell area 22,347 um2, utilization 54.74%, wire length 987,351 um, power 157.3 mW at TT, IR drop 2.26%, coverage 99.5% of lines and 99.4% of branches, mutants 93.3% and 95.0%. The bench's RTL runs took 58.8 s in this run (47 s in the first pass), against an aim of 40 s.

``make signoff`` ended ``6 passed, 0 failed``. The own checks on the release database gave the first pass's figures: eight chains of 3,201 or 3,202 flops with the shift simulation passing, 11.0% SLVT, the four-state reset simulation passing, utilization 54.74%, hold buffers 3.46%, skew 52.3 ps and insertion delay 309.4 ps at SS (stage arrivals as in the first pass, above), and the macro clock table closed, with setup into the window memories at SS of +33.4, +48.3, +29.5 and +72.5 ps and the least hold into a macro at FF of +10.4 ps. ``doc/macro_clock_table.rst`` is that table; its header names commit ``51660e7``, the checkout's commit when the layout checks ran, which differs from ``e4f04cf`` only in documents.

.. image:: images/010-final.png

.. image:: images/010-route.png

Hand-off views
--------------

The views of run 010's release database were written by ``make views VIEWS_RUN=010 VIEWS_REPORT=build/signoff/full/report.json`` (``scripts/write_views``), and all 26 steps passed in 733 s. Their manifest is ``doc/views_manifest.rst``, a copy of the one the script left in the views folder, which ties the database, the GDS and both SDC files to the inputs of the release run. The large views are built, not committed.
