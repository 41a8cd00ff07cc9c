Run 005: first routed layout and the first whole sign-off run
=============================================================

The flow ran from the floorplan to detailed routing by ``make route`` with the flow files of commit ``a9ee9a8`` (the stages up to global routing are unchanged since ``6575dbc``), with 8 threads. The core was sized after the scan swap (52.5% at the floorplan against 56.0% before), and the macro branch took only nets of the ungated ``clk`` trunk. The ECO stage failed (see below), so the final database was made by hand in ``build/flowA/`` from the routed database: ``flow/final.tcl`` for the fill cells, then the GDS merge of the Makefile's ``gds`` rule. ``signoff run signoff/radar_detector.toml -j 6 --record -D layout=build/flowA/final`` was run whole on it at commit ``a9ee9a8``.

.. image:: images/005-final.png

.. image:: images/005-route.png

The first picture colours the placed cells by unit, as in run 003. The second shows the wiring on M3 to M7 from the GDS.

=================================  ================  ================  ================  ===========
stage                              setup WNS (ps)    hold WNS (ps)     hold buffers      overflow
=================================  ================  ================  ================  ===========
detailed placement (ideal clocks)  -33.0             -                 -                 -
clock tree (placement RC)          -33.6             -43.9             13,097            -
global route (route RC)            -19.6             +9.1              15,626 in all     0 (21.6%)
=================================  ================  ================  ================  ===========

Detailed routing took 52 minutes and 30 GB. It left 1,098,942 um of wire, 1,632,027 vias and 7 markers, all M4 spacing between a macro's obstruction and the ``rd_out[0]`` pin of the macro stacked under it. The stacked macros abut, and that pin is the lower macro's topmost. The router repeated the seven up to iteration 64, which took 20 of the 52 minutes. A gap of 2.16 um between stacked macros is committed for the next run (``flow/floorplan.tcl``), not yet run.

The ECO stage read the routed database, extracted it and found hold misses of -42.2 ps at SS and -31.2 ps at FF with ``scan_enable`` free (setup +166.9 ps). Hold repair changed cells on 671 nets. The incremental global route then stopped on congestion (GRT-0116), because the wires of every other net count as usage there. With ``-allow_congestion`` the detailed route went on to track-assign every net of the design again, reached 3.2 million markers at 60% of its first iteration and ended in a segmentation fault. The stage stays open.

The project's own checks on ``build/flowA/final.odb``, with the sign-off run's extracted SPEF at SS and FF:

.. code-block:: text

   utilization: floorplan 52.51% (target 53.0% within 1.0 points) ok
   utilization: final 56.17% (at most 70.0%) ok
   hold_buffers: 1139.1 um2 of 23353.8 um2 standard-cell area, 4.88% (under 10%) ok
   clock_skew: 25415 flops on clk, latency 332.6 to 437.4 ps
   clock_skew: 19 macros on clk, latency 226.4 to 475.2 ps (not in the skew)
   clock_skew: skew 104.8 ps (at most 80 ps) FAIL
   clock_skew: insertion delay 437.4 ps (at most 350 ps) FAIL
   macro_clock_table: u_array.g_window[2].u_window_ram.u_ram  func ss clk 329.7  -9.7  158.6  346.0  287.5  FAIL negative setup in slack
   slvt_share: 15747 of 158884 cells are SLVT, 9.9% (limit 25%)
   scan_check: PASS (8 chains of 3,187 to 3,188 flops, 3,316 bits flushed through each)
   XCHECK PASS

The macro clock table is in ``doc/macro_clocks.rst``.

The whole sign-off run, in the order the checks finished:

.. code-block:: text

   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 79 s
   PASS  design       14 of 14 items passed, 129 s
   PASS  bench        14 of 14 items passed, 147 s
   PASS  coverage     3 of 3 items passed, 191 s
   PASS  crossings    8 of 8 items passed, 258 s
   PASS  equiv        6 of 6 items passed, 324 s
   PASS  grid         7 of 7 items passed, 532 s
   PASS  placement    4 of 4 items passed, 722 s
   PASS  lvs          7 of 7 items passed, 860 s
   PASS  gatesim      20 of 20 items passed, 1811 s
   PASS  rtl          6 of 6 items passed, 2059 s
   PASS  drc          3 of 3 items passed, 2628 s
   PASS  mutants      2 of 2 items passed, 3025 s
   PASS  power        4 of 4 items passed, 3538 s
   FAIL  electrical   6 of 13 items passed, 3908 s
         fail slew/func/SS: 132 pins over; worst u_prefix.u_compare.imag_carry_q[24]$_DFF_P_/D 1.224 ns (at most 0.32)
         fail port_buffers: 56 ports meet logic with no buffer or pad between: ingress_tvalid, reg_addr[0], ...
   PASS  parasitics   3 of 3 items passed, 3912 s
   FAIL  slack        37 of 42 items passed, 3920 s
         fail setup/func/SS: -0.009684 ns, u_array.u_scheduler.run_step[2]$_SDFFE_PP0P_/QN to u_array.g_window[2].u_window_ram.u_ram/wd_in[48]; 9 of 52650 endpoints miss
         fail hold/func/FF: -0.004714 ns, ingress_tvalid to u_ingress.pin_valid_q$_SDFF_PP0_/D; 1 of 52617 endpoints miss
         fail hold/shift/SS: -0.4657 ns, scan_in[4] to u_reg_port.core_write_data[10]$_SDFFE_PP0P_/SI; 250 of 78214 endpoints miss
   PASS  corners      11 of 11 items passed, 3920 s
   FAIL  ir           0 of 2 items passed, 4430 s
         fail drop/VDD: 3.2656 % (at most 3), 22.9 mV at u_classifier.u_walker.u_tree_ram.u_ram (257.035, 185.04)
         fail drop/VSS: 3.4606 % (at most 3), 24.2 mV at u_classifier.u_walker.u_tree_ram.u_ram (257.035, 184.656)

The DRC deck ran on 152 of the die's 760 windows, drawn at random, and 81,614 markers in 16 rules that stock blocks break too were not judged. LVS traced the GDS's metal and vias to the cells' pins, since ASAP7 has no LVS deck. Power was taken from the workload between 87.9 and 177.9 us, without glitches.

Causes and fixes for the next run:

- Shift hold: the tree builder balanced the branch behind the scan clock mux with 23 delay buffers on the mux's ``clk`` input, so in mode ``shift`` the register-port flops are clocked about 0.3 ns after the rest, and every scan path into them misses hold. The mux's ``clk`` input must be taken out of the balancing (or the branch built from its own root) before the tree is built.
- Setup into ``u_array.g_window[2]``: the macro branch clocks that memory at 329.7 ps, before every flip-flop (332.6 to 437.4 ps), and the write data from the scheduler then misses by 9.7 ps. The correction rounds of the branch swing between distant taps. The macro clock table shows that the read paths have more than 340 ps to spare, so a smaller lead will do.
- Slew and hold at FF: the ECO stage would repair both, and failed.
- Ports without a buffer: the flow has no ``buffer_ports`` step yet.
- IR drop at the 6 um tree memory on the north edge: its M4 rails reach the grid only through the M5 macro straps. Denser straps over it, or a place away from the edge, are to be tried.

The hand-off views were written from the same database by ``scripts/write_views`` into ``build/views/flowA`` and all 14 steps passed.

The run then reported:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 5598 s
   PASS  constrained  19 of 19 items passed, 5599 s
   FAIL  clocks       11 of 13 items passed, 5599 s
         fail slew/func/TT: 67.651 ps (at most 60), u_array.g_lane[26].u_lane.reset_local_q$_DFF_P_/CLK; 17 of 25509 pins over
   PASS  sdc          21 of 21 items passed, 5599 s
   PASS  macros       19 of 19 items passed, 5602 s

At the landing it was still in ``routing``, with ``goals`` and ``record`` after it, so those results are not known here. The router left 7 markers, so ``routing`` is expected to fail, and it stands in ``signoff/pending``. Since the run did not complete, ``runs/signoff.csv`` was not written.
