Run 003: placement with local resets, a stacked macro band and timing repair
============================================================================

The RTL with a local reset register in every module was synthesized and placed by ``make place`` at commit ``7e70906``, with the fixes listed in run 002.

.. image:: images/003-place.png

The picture colours each cell by its unit: sync array blue, front end orange, ingress yellow, prefix correlator green, classifier magenta, report port violet, capture red, register port dark grey. Light grey cells are buffers and gates whose names carry no unit. The 19 macros stand in the north band, and the east end of the band holds logic of the classifier and the prefix correlator.

.. code-block:: text

   Netlist: 136793 cells, 18664.6 um2 of cells, 15185.9 um2 of macros
   Core: 358.56 x 179.28 um, aspect 2.00, utilization 52.8%
   Scan: 8 chains of lengths 3187 3188 3188 3188 3188 3188 3188 3188
   worst slack max -3.12
   tns max -14.97
   Design area 36835 um^2 57% utilization.
   slvt_share: 15341 of 141292 cells are SLVT, 10.9% (limit 25%)

   Timing: func ss setup WNS -3.1 ps TNS -15.0 ps
   Timing: func ss hold WNS -6.7 ps TNS -514.1 ps
   Timing: func ff hold WNS -12.7 ps TNS -4984.1 ps
   Timing: shift ss setup WNS 0.0 ps TNS 0.0 ps
   Timing: shift ff hold WNS -12.7 ps TNS -4992.6 ps

   Endpoint                                        Required  Actual   Slack
   u_reg_bank.core_read_data[11]$_DFFE_PP_/D         941.48  944.60   -3.12
   u_capture.u_writer.write_data[68]$_DFFE_PP_/D     941.04  943.62   -2.58
   u_array.g_lane[12].u_lane.sum_imag_q[12]$_SDFF_PP0_/D  947.35  949.79  -2.44

The first run of this netlist read -204 ns of setup in the shift mode. ``scan_enable`` reached 25,566 loads on one unbuffered net, because the func constraints hold it at 0 by case analysis and repair skips a constant net. Detailed placement now lifts that case while it repairs, and shift setup meets (figures above are from the second run).

Hold misses of up to 12.7 ps at FF are on the capture and window memories' write data, whose 50 ps hold is met by the clock schedule of the macro branch and by hold repair after the tree. Neither is built yet.

=================  ========  ========  ==========================
item               run 002   run 003   target
=================  ========  ========  ==========================
setup WNS (ps)     -404      -3.1      no worse than about -50
setup TNS (ns)     -89.7     -0.015    -
aspect             2.83:1    2.00:1    near 2:1
utilization        56%       52.8%     53% at the floorplan
SLVT share         13.1%     10.9%     at most 25%
=================  ========  ========  ==========================

The SLVT check was seen to fail on a copy of this database with every RVT cell swapped for its SLVT twin (80.1%, FAIL).

In this run the second stage of each two-flop synchronizer was swapped for a scan flop and put on a chain, because synthesis names it after the output net and the scan swap matched only ``sync_stage_q``. The flow now keeps every flop of a synchronizer instance off the chains, and the floorplan check counts them.

Global routing with at most five congestion rounds (``make congestion``, 25 minutes) found no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1275741        504307           39.53%             0 /  0 /  0
   M3             1776211        738869           41.60%             0 /  0 /  0
   M4             1364753        258422           18.94%             0 /  0 /  0
   M5             1459666         95506            6.54%             0 /  0 /  0
   M6             1080056         51716            4.79%             0 /  0 /  0
   M7             1092668          3018            0.28%             0 /  0 /  0
   Total          8049095       1651838           20.52%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1211293 um

Not run: the clock tree, hold repair, detailed routing.
