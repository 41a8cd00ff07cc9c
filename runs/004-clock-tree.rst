Run 004: first clock trees and the macro branch
===============================================

The placed database of run 003's flow (rebuilt at commit ``9a7980f``, setup WNS -3.4 ps) was taken through ``flow/cts.tcl`` in three trials, each with 4 threads. The macro clock pins were parked before the tree and hung on it afterwards, and setup and hold were repaired with ``scan_enable`` free. Figures are from placement parasitics with the clock wires estimated on M5. Skew and insertion delay are from ``scripts/clock_skew.tcl`` over the 25,415 flip-flops on ``clk``.

=========================================  =========  ===========  ==============  =========
trial                                      A          C            flow (4d196c8)  target
=========================================  =========  ===========  ==============  =========
leaf clusters (sinks, diameter)            stock      30, 60 um    30, 60 um       -
insertion delay before repair (ps)         475        458          -               350
insertion delay after repair (ps)          517        545          503             350
skew after repair (ps)                     97         126          78              80
setup WNS after repair (ps)                +4.9       +5.3         +5.1            0
hold WNS after repair (ps)                 +5.1       +6.7         +2.2            0
hold buffers                               12,085     12,642       13,271          -
hold-buffer share of cell area             -          -            4.2%            under 10%
=========================================  =========  ===========  ==============  =========

Most of the insertion delay is structural. The tree builder keeps the 63 clock gates and the scan clock mux on a tree of their own and balances the register tree against the gated branches behind them with four delay buffers (95 ps). The ``clk`` port itself takes 75 ps, because the specified ``BUFx2`` driver sees the wire to the tree root at the core's centre. The register tree has eight levels of ``BUFx16f``. Larger leaf clusters took 17 ps off the tree but not off the gated branches, and the repair that followed moved it back.

.. code-block:: text

     75.5   75.5 ^ clk (in)
     44.9  120.3 ^ delaybuf_47_clk/Y (BUFx16f_ASAP7_75t_L)
     ...
     22.4  215.5 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_L)
     ...
     32.9  479.8 ^ clkbuf_leaf_69_clk_regs/Y (BUFx16f_ASAP7_75t_L)
            480.1 ^ u_capture.u_readout.capture_tlast$_SDFFE_PP0P_/CLK

Nearly all hold buffers sit on the scan paths. A shift path from one flop's QN to the next flop's SI has no logic, so each link needs about one buffer at FF. At 4.2% of the cell area they stay well within the 10% limit.

The macro branch went through three versions. Each macro's target is the mean arrival at the flops within four cells of its inputs or six of its outputs, less 80 ps.

- A BUFx4 beside the macro's clock pin, fed from the tree net with the best estimated arrival, arrived 35 to 98 ps late. The 25 fF clock pin of the fakeram makes the buffer take about 75 ps, and the wire from a far tap was not in the estimate.
- Taps within 40 um of the pin only. These are leaf nets late in the tree, so the macros came 0 to 76 ps after their flops.
- A BUFx16f beside the tap's driver, driving the wire to the macro, with three rounds that correct each macro by its measured miss. This is the flow's version. It put the macros 50 to 160 ps ahead of their flops.

``scripts/macro_clock_table.tcl`` found a fault in the flow's version. Two capture banks had been hung on a net of the register-port tree behind the scan clock mux, so ``reg_clk`` clocked them in mode ``func`` (hold into them -532 and -612 ps in mode ``shift``). A trial of the second version had also picked nets behind clock gates for two delay lines. Taps are now only nets that are reached from the ``clk`` port through buffers (commit ``6575dbc``).

The same script showed the floorplan at 56.0% utilization against the 53% start. The core had been sized before the scan swap (1,859 um2 more) and the taps. Both are allowed for now, and the core grew from 358.56 x 179.28 um to 369.36 x 185.76 um.

Not done in this run: detailed routing was started on the flow's database and stopped once the wrong macro clocks were found. Insertion delay and skew stay open (see the README).
