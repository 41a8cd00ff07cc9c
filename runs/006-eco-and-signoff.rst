Run 006: the fixes of run 005, a working ECO stage and a complete sign-off run
==============================================================================

The flow ran from the floorplan to the final database by ``make route`` and then ``make signoff`` with the flow files of commit ``237f74c`` (synthesis was unchanged and not rerun), with 8 threads. ``make signoff`` ran the ECO, fill, GDS, the final report and the pictures, then ``signoff run signoff/radar_detector.toml -j 8 --record`` on the whole design with the crossing entry of commit ``9a97e5e``, and beside it the own checks. The final report was then redone with ``flow/report.tcl`` of commit ``637ae23``, which reads the SPEF of ``flow/extract.tcl`` (see below).

.. image:: images/006-final.png

.. image:: images/006-route.png

The first picture colours the placed cells by unit. The second shows the wiring on M3 to M7 from the GDS.

What changed against run 005, each from a cause in its record:

- The scan clock mux's ``clk`` input is parked before the tree is built and hung on the ungated trunk after it (``flow/clock_branch.tcl``). The tree builder had put 23 delay buffers ahead of it.
- A session of its own repairs hold in mode ``shift`` after the tree (``flow/shift_hold.tcl``).
- The detailed-placement stage gives each constant load its own tie cell (one tie cell drove a dozen flop inputs across the block, 1.224 ns of slew at sign-off), buffers the ports, and puts a buffer on ``scan_mode``.
- The 6 um tree memory has a power grid of its own: M5 straps at 1.2 um and M6 straps over it. Before, one M6 stripe of the core grid crossed it and its M5 straps reached only the upper half of its M4 rails.
- BUFx4 is no longer a tree buffer, and the macro lead is 60 ps instead of 80.
- The ECO stage reads a SPEF written by a session of its own, legalizes only new and resized cells, gives the unchanged nets their guides back, and runs in two rounds, ``func`` and then ``shift``.

=================================  ================  ================  ================  ===========
stage                              setup WNS (ps)    hold WNS (ps)     hold buffers      overflow
=================================  ================  ================  ================  ===========
detailed placement (ideal clocks)  -19.9             -                 -                 -
clock tree, func (placement RC)    -20.5             -16.1             13,871            -
clock tree, shift (placement RC)   -                 +10.0             248               -
global route (route RC)            -11.6             +9.6              1,325             0 (21.4%)
routed, before the ECO (SPEF)      -59.8             -4.1 (FF)         -                 -
final, after the ECO (SPEF)        -6.6              0 or better       84                -
=================================  ================  ================  ================  ===========

In mode ``shift``, before its repair, the register port's 94 flops behind the mux had a hold miss of -62.3 ps at most (run 005: -466 ps at sign-off).

Detailed routing took 41 minutes (peak 23.7 GB) and ended with no marker: 1,090,201 um of wire and 1,624,586 vias. The 2.16 um gap between stacked macros removed run 005's seven M4 markers.

The ECO's ``func`` round read the routed database's SPEF: setup -59.8 ps at SS, hold +6.2 ps at SS and -4.1 ps at FF, and 79 pins over their slew limit. It put 35 buffers on 20 nets for slew, resized 18 cells and swapped pins on 4 for setup, and added 84 hold buffers. It unrouted 258 nets, gave 2 other nets their guides back, and the detailed route took 6 iterations to no marker; the round took 21.5 minutes. The ``shift`` round read hold of +11.3 ps at SS and +5.0 ps at FF on the new SPEF and passed the database through.

The ECO's repair aimed at zero setup slack on estimated wires for the changed nets, and four paths into the window memories came out 6.6 ps short once routed. Run 007 takes the same routed database through the ECO with a setup margin.

The final report on the SPEF (``build/flow/reports/6_final_timing.rpt``):

.. code-block:: text

   radar_detector timing at 6_final, mode func (propagated clocks, extracted parasitics)
   corner check      WNS (ps)       TNS (ps)
   ss     setup          -6.6          -13.2
   ss     hold            0.0            0.0
   ff     setup           0.0            0.0
   ff     hold            0.0            0.0

   u_array.g_window[1].u_window_ram.u_ram/addr_in[2] (fakeram_256x64) 1180.51 1187.07   -6.56 (VIOLATED)
   u_array.g_window[2].u_window_ram.u_ram/addr_in[4] (fakeram_256x64) 1266.47 1271.51   -5.05 (VIOLATED)
   u_reg_bank.core_read_data[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1333.57 1335.14   -1.57 (VIOLATED)
   u_reg_bank.core_read_data[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1333.34 1333.35   -0.01 (VIOLATED)

   radar_detector timing at 6_final, mode shift (propagated clocks, extracted parasitics)
   corner check      WNS (ps)       TNS (ps)
   ss     setup           0.0            0.0
   ss     hold            0.0            0.0
   ff     setup           0.0            0.0
   ff     hold            0.0            0.0

The first final report of this run extracted the parasitics in its own session, as run 005's did, and read hold misses of -21.8 ps at SS and -20.9 ps at FF that the SPEF does not show. On run 005's routed database such an extraction had read 176 ps more setup slack and 30 to 50 ps less hold slack than a SPEF written by a separate session, and the SPEF read setup -9.7 ps and 132 slew misses, as that run's sign-off did, and hold -3.3 ps at FF against its -4.7 ps. Run 005's ECO, which extracted in its own session, left the detailed router with millions of markers on wires that had not changed; the same database, with the SPEF read instead, routed to its old seven markers in 14 minutes. The two ECOs differed also in their legalization, and no unchanged net of that database needed its guides back, so the in-session extraction is the likely cause, not a proven one. ``flow/extract.tcl`` now writes every SPEF that the flow reads.

The whole sign-off run (``build/signoff/full``, 83 minutes with ``-j 8``) completed, in the order the checks finished:

.. code-block:: text

   PASS  lock, size, structure, design, bench, placement, coverage, equiv, crossings, gatesim, rtl, mutants
   FAIL  electrical   13 of 14 items passed, 2363 s
         fail pending/*: nothing fails under the pending row radar_detector:electrical: remove the row
   PASS  parasitics   3 of 3 items passed, 2366 s
   OPEN  slack        41 of 42 items passed, 2372 s
         fail setup/func/SS: -0.006561 ns (at least 0), u_array.u_scheduler.next_position[1]$_SDFFE_PP0P_/QN
              to u_array.g_window[1].u_window_ram.u_ram/addr_in[2]; 4 of 52650 endpoints miss, by 0.01319 ns in all
   PASS  corners, lvs, drc, grid, power, exceptions
   OPEN  clocks       11 of 13 items passed, 4157 s
         fail slew/func/TT: 69.725 ps (at most 60), u_array.g_lane[9].u_lane.reset_local_q$_DFF_P_/CLK; 1 of 25509 pins over
         fail slew/shift/TT: the same pin
   PASS  constrained, sdc
   FAIL  ir           2 of 3 items passed, 4556 s
         fail pending/*: nothing fails under the pending row radar_detector:ir: remove the row
   PASS  macros       19 of 19 items passed, 4696 s
   FAIL  routing      5 of 6 items passed, 4977 s
         fail pending/*: nothing fails under the pending row radar_detector:routing: remove the row
   PASS  goals        3 of 3 items passed
   N/A   frozen, rebuilt, antenna, levels, faults; record wrote 18 figures to runs/signoff.csv
   SIGNOFF FAIL radar_detector (not signed off): 23 passed; failed: routing, ir, electrical; open: slack, clocks

``electrical``, ``ir`` and ``routing`` failed only because their pending rows of run 005 had nothing left under them: every slew, capacitance and port-buffer item passed, the static drop was 1.67% on VDD and 2.26% on VSS (worst at the tree memory, against 3%), and the router left no marker. Those rows and the ECO stage's row are removed. Hold passed in both modes at every corner, shift included (run 005: -466 ps). The items still open are setup (-6.6 ps on 4 endpoints) and clock-pin slew on one pin. The mutants were 26 of 30 and 17 of 20, the workload goals 5,530 ingress beats, no dropped beat and 324 idle array cycles at least, as in run 005 (RTL and bench unchanged).

The own checks. ``make signoff`` ran the scan, SLVT, four-state and view checks beside the sign-off command, all of which passed:

.. code-block:: text

   scan_chains: PASS 8 chains, lengths 3187 to 3188, 25501 scan flops
   scan_shift: PASS 8 chains shifted 3316 bits each
   slvt_share: 15696 of 157381 cells are SLVT, 10.0% (limit 25%)
   XCHECK PASS
   views: PASS, 14 steps

Its last step, ``make check-layout``, found the ECO stage's inputs changed by the commit that followed the run (``637ae23``) and began the ECO again, so it was stopped. The final database had been saved to ``build/flow6/``, and ``scripts/layout_checks`` was run on it by hand with the sign-off run's SPEF at SS and FF:

.. code-block:: text

   utilization: floorplan 52.51% (target 53.0% within 1.0 points) ok
   utilization: final 55.63% (at most 70.0%) ok
   hold_buffers: 1131.8 um2 of 22982.8 um2 standard-cell area, 4.92% (under 10%) ok
   clock_skew: 25415 flops on clk, latency 346.0 to 444.1 ps
   clock_skew: 19 macros on clk, latency 273.5 to 475.3 ps (not in the skew)
   clock_skew: skew 98.1 ps (at most 80 ps) FAIL
   clock_skew: insertion delay 444.1 ps (at most 350 ps) FAIL
   macro_clock_table: u_array.g_window[1].u_window_ram.u_ram  func ss clk 302.0  -6.6  117.2  350.3  216.4  FAIL negative setup in slack
   macro_clock_table: u_array.g_window[2].u_window_ram.u_ram  func ss clk 370.1  -5.0  165.0  259.2  253.4  FAIL negative setup in slack

The macro clock table is in ``doc/macro_clocks.rst``.

Causes and next steps:

- Setup: the ECO's repair aims at zero on estimated wires. The ECO setup margin of 10 ps (commit ``637ae23``) is the fix; run 007 applies it.
- Clock-pin slew: the leaf buffer ``clkbuf_leaf_611_clk_regs`` (BUFx16f) drives 8 flops and 2 clock inverters over a long wire. A shorter leaf diameter or ``repair_clock_nets`` with a wire-length bound is to be tried.
- Skew and insertion delay: as in run 005, the gated branches are balanced with delay buffers, and the latest flops are the lanes' local reset flops. The tree needs its own trunk or a leaf diameter that keeps these flops near the trunk; not tried yet.
