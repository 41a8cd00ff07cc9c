Run 007: the ECO with a setup margin, on run 006's routed database
==================================================================

Run 006's ECO repaired setup to +5 ps on estimated wires and left four paths up to 6.6 ps short once routed. Commit ``637ae23`` gives the ECO's ``func`` round a setup margin of 10 ps (``ECO_SETUP_MARGIN``) and slew and capacitance margins of 10%. Run 007 takes run 006's routed database (``build/flow/5_2_detail_route.odb``, unchanged) through that ECO, fill, GDS and the final report by ``make gds final-report route-picture`` at commit ``637ae23``, with 8 threads. Only the stages from the ECO on were redone.

.. image:: images/007-final.png

.. image:: images/007-route.png

A first attempt ran the same stages by hand in a copy of the build folder (``build/flow7``), because a copy under another name rebuilds from synthesis (the digests hold the paths). Its ECO's detailed route was stopped by the kernel for memory, with run 006's sign-off run beside it, and the attempt was dropped. The run below is the one that ``make`` made.

The ECO's ``func`` round read the same figures as run 006's (setup -59.8 ps at SS, hold -4.1 ps at FF, 79 slew misses). With the margins it put 100 buffers on 56 nets for slew and capacitance, resized 43 cells (19 up, 24 to a faster threshold voltage) and swapped pins on 6 for setup, and added 84 hold buffers. It unrouted 424 nets, restored the guides of 2, and the detailed route went from 2,349 markers to none in three iterations; the round took 23 minutes. The ``shift`` round read hold of +11.3 ps at SS and +4.8 ps at FF and passed the database through.

The final report on the SPEF (``build/flow/reports/6_final_timing.rpt``):

.. code-block:: text

   radar_detector timing at 6_final, mode func (propagated clocks, extracted parasitics)
   corner check      WNS (ps)       TNS (ps)
   ss     setup          -7.9           -7.9
   ss     hold            0.0            0.0
   ff     setup           0.0            0.0
   ff     hold            0.0            0.0

   u_array.g_window[1].u_window_ram.u_ram/addr_in[2] (fakeram_256x64) 1180.55 1188.44   -7.89 (VIOLATED)
   u_array.g_lane[23].u_lane.sum_real_q[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1259.33 1248.75   10.58 (MET)

   mode shift: no setup or hold miss at SS or FF

The margin closed three of run 006's four misses, and the worst path, from ``u_array.u_scheduler.next_position[1]`` into the address of ``u_array.g_window[1]``, came out 1.3 ps worse. That memory is clocked at 302 ps, 44 ps before the earliest flop (run 006's macro clock table), so its inputs have the least time of all; a later clock for it, or a copy of the scheduler's position register beside it, is the cause-level fix. Neither has been tried.

``signoff run signoff/radar_detector.toml -j 8 --only slack,electrical,clocks,routing,lvs,drc --out build/signoff/run007`` was run on the final database (a partial run, since a whole run did not fit before the landing; run 006's whole run judged the same routed database before its ECO):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 329 s
   PASS  drc          3 of 3 items passed, 1043 s
   PASS  electrical   13 of 13 items passed, 1970 s
   OPEN  slack        41 of 42 items passed, 1972 s
         fail setup/func/SS: -0.007893 ns (at least 0), u_array.u_scheduler.next_position[1]$_SDFFE_PP0P_/QN
              to u_array.g_window[1].u_window_ram.u_ram/addr_in[2]; 1 of 52650 endpoints miss, by 0.007893 ns in all

   OPEN  clocks       11 of 13 items passed, 3128 s
         fail slew/func/TT: 69.731 ps (at most 60), u_array.g_lane[9].u_lane.reset_local_q$_DFF_P_/CLK; 1 of 25509 pins over
         fail slew/shift/TT: the same pin

   PASS  routing      5 of 5 items passed, 3514 s
   SIGNOFF PARTIAL radar_detector (not signed off): 4 passed; open: slack, clocks

Hold in the run's reports: +4.8 ps at FF and +11.3 ps at SS, in both modes.

``make check-layout`` on the final database with the run's SPEF at SS and FF:

.. code-block:: text

   utilization: floorplan 52.51% (target 53.0% within 1.0 points) ok
   utilization: final 55.64% (at most 70.0%) ok
   hold_buffers: 1131.8 um2 of 22987.7 um2 standard-cell area, 4.92% (under 10%) ok
   clock_skew: 25415 flops on clk, latency 346.0 to 444.1 ps
   clock_skew: skew 98.1 ps (at most 80 ps) FAIL
   clock_skew: insertion delay 444.1 ps (at most 350 ps) FAIL
   macro_clock_table: u_array.g_window[1].u_window_ram.u_ram  func ss clk 302.0  -7.9  117.3  344.9  208.7  FAIL negative setup in slack

The macro clock table in ``doc/macro_clocks.rst`` is this run's. ``make check-slvt`` and ``make scan-check`` on the same database:

.. code-block:: text

   slvt_share: 15732 of 157446 cells are SLVT, 10.0% (limit 25%)
   scan_chains: PASS 8 chains, lengths 3187 to 3188, 25501 scan flops
   scan_shift: PASS 8 chains shifted 3316 bits each
   scan_check: PASS

The four-state and view checks were not run again on this database.
