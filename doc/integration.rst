Radar detector integration notes
================================

``radar_detector`` is a flat ASAP7 hard block of 373.68 x 190.08 um with 19 SRAM macros (fakeram) inside. It runs on ``clk`` at 1.0 GHz and on the register-port clock ``reg_clk`` at 200 MHz, which is asynchronous to ``clk``. Its sign-off corner is the slow corner (SS, 0.63 V, 100 C), and for hold also the fast corner, and its sign-off status is in the release notes (``doc/release_notes.rst``). This document gives what you need to place, connect, time and test it in the SoC. Its function, ports and registers are in the interface document (``doc/interface.rst``).

Release 1.5 (not signed off yet) grows the outline to 388.80 x 196.56 um (76,423 um2), with its core rows 2.16 um inside every edge as before and the same pin order, so the pin positions, the supply straps and the figures below change with its layout. Until release 1.5 is signed off, this document describes release 1.3, the last release that passed the release bars.

Every figure below names the run that measured it. This is release 1.3 (commit ``38b7115``): a metal-only change on release 1.2's database that adds ``REPORT_MASK`` and the new ``ID`` (runs 015 and 016, ``runs/015-report-mask.rst`` and ``runs/016-release.rst``). Its base layers, outline, pins and pin order are release 1.2's, so the placement, pin, supply and clock-tree figures of release 1.2's release run (run 014) hold for it. Run 016, release 1.3's release run from a clean clone on ``signoff/radar_detector_eco.toml``, gives the figures that the change moves: setup +11.1 ps at SS and hold +7.3 ps at FF, 115.2 mW at TT, skew 54.4 ps (``signoff``) and 62.9 ps (own), insertion delay 325.6 ps, and the scan chains. Its database equals that of run 015, the first pass, byte for byte. Run 014 (``runs/014-release.rst``) is release 1.2's release database: a clean clone of the release commit built from synthesis to GDS by ``make signoff``, with a clock gate in each memory wrapper, the clock tree in SLVT from the clock-tree stage and, from release 1.2, 100 clusters of spare cells in the base layers; its release run (``signoff run ... --release``) gives the timing, power and drop figures. Release 1.2 keeps release 1.1's outline, pins and pin order (``signoff/outline.toml``, run 013). Figures that name runs 006, 007, 009 or 010 were measured on release 1.0's layout, and those that name run 012 on release 1.1's, and not again.

Placement
---------

=======================  =============================================  ===
item                     value                                          run
=======================  =============================================  ===
outline                  373.68 x 190.08 um (71,029 um2)                014
core rows                369.36 x 185.76 um, 2.16 um inside every edge  014
utilization of the core  55.3%                                          014
SRAM macros              19, in one band along the north edge           014
signal routing           M2 to M7, no wire above M7                     014
=======================  =============================================  ===

Place the block's origin on the 0.048 um grid of the M4 and M5 tracks, so that its pins lie on the top level's tracks. The abstract of run 007 was checked in R0 in a generated top level: with the origin at (20.016, 20.016) um, on that grid, the router found an access point on all 435 signal pins, and with the origin at (20, 20) um it found none (DRT-0073). Other orientations have not been checked.

The abstract obstructs M1 to M8 and the threshold-voltage layers over the whole block, so route no top-level wire across the block below M9. M9 carries no obstruction, because its only shapes are the block's supply straps, which are its power pins. Inside the outline each SRAM macro keeps a 2 um halo, and the rows end 2.16 um from the edge with end caps. Keep room south and west of the block to route its 435 signal pins.

Pins
----

=====  =====  ====  ================  ============  ====================
edge   layer  pins  centres (um)      pitch (um)    pin shape (um)
=====  =====  ====  ================  ============  ====================
south  M5     332   1.980 to 371.676  0.91 to 1.49  0.024 wide, 0.4 deep
west   M4     103   3.180 to 98.748   0.91 to 0.96  0.4 deep, 0.024 wide
=====  =====  ====  ================  ============  ====================

The pin order is frozen in ``constraints/pin_order.txt``, and the views carry a copy (``radar_detector.pin_order.txt``). Positions count from west to east on the south edge and from south to north on the west edge. Every bus runs with bit 0 first, so each stream keeps the bit order of the neighbour it faces and connects without crossing wires.

=====  ==========  ========================================
edge   positions   pins, in order
=====  ==========  ========================================
south  0 to 133    ``capture_tdata[0..127]``, ``capture_tuser[0..2]``, ``capture_tvalid``, ``capture_tready``, ``capture_tlast``
south  134, 135    ``clk``, ``rst_n``
south  136 to 265  ``ingress_tdata[0..127]``, ``ingress_tuser``, ``ingress_tvalid``
south  266 to 331  ``report_tdata[0..63]``, ``report_tvalid``, ``report_tready``
west   0 to 84     ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[0..15]``, ``reg_wdata[0..31]``, ``reg_ack``, ``reg_rdata[0..31]``
west   85 to 102   ``scan_mode``, ``scan_enable``, ``scan_in[0..7]``, ``scan_out[0..7]``
=====  ==========  ========================================

The clock enters at the middle of the south edge. ``clk`` lies at 186.348 um and ``rst_n`` at 187.356 um, with the middle of the edge at 186.840 um (the floorplan of releases 1.1 and 1.2, runs 011 to 014; release 1.0's die was 2.16 um wider). The capture stream to the DMA takes the west half of the edge, and the ingress and report streams the east half. The west-edge pins stay below the macro band.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on M9. The pins are the block's vertical M9 straps, 1.6 um wide and 21.6 um apart on each net, from y = 2.151 to 187.929 um. ``VSS`` has 18 straps from x = 3.36 um and ``VDD`` 17 straps from x = 6.96 um. Connect your grid to every strap, on M9 or from the layer above. Below M9 the block's grid uses the M1 and M2 rails and straps on M5 to M8, and M8 and M9 carry no signal.

====================================  ===============  =====  ===
figure                                value            limit  run
====================================  ===============  =====  ===
static drop, worse rail               1.37% (9.6 mV)   3%     014
power at TT over the workload window  115.2 mW         -      014
====================================  ===============  =====  ===

In run 006 both drops were worst at the tree memory (``u_classifier.u_walker.u_tree_ram``) at the north edge. Run 014's power splits into 60.8 mW internal, 24.9 mW switching and 2.8 mW leakage from the cells' and macros' Liberty, and the specification's fixed 26.8 mW for the macros, or by group into 37.1 mW for the macros, 34.9 mW sequential, 23.7 mW combinational and 19.6 mW for the clock tree. The spare cells draw 0.18 mW of it, nearly all at the spare flip-flops' clock pins (``make power-split``, run 013). Release 1.1 drew 114.8 mW (run 012) and release 1.0 157.3 mW (run 010); the clock gate in each memory wrapper took the macros' Liberty part from 53.7 to 10.3 mW, since the memory Liberty charges its clock-pin energy on every edge.

Clocks and port timing
----------------------

=======  ===========================  ===============  ======================
clock    mode func                    mode shift       uncertainty
=======  ===========================  ===============  ======================
clk      1.0 ns                       10 ns (100 MHz)  30 ps setup, 8 ps hold
reg_clk  5.0 ns, asynchronous to clk  a data input     30 ps setup, 8 ps hold
=======  ===========================  ===============  ======================

The block is timed with 5% on-chip variation on cells and nets, early and late, and with 10% on the SRAM macros, whose Liberty is typical only. Every input is assumed driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with 2 fF. Each port has a buffer next to its pin.

Port budgets count from the mean clock arrival at the block's registers, not from the ``clk`` pin. The SDC takes as reference pin the clock pin of the register that lies nearest that mean at every corner. An input budget of 400 ps therefore means that the data may reach the pin up to 400 ps after the clock edge reaches the block's registers, and an output budget of 450 ps leaves 450 ps outside the block before the next such edge. A minimum of 0 means that the data must not change before that edge.

===========================================================================  ===  =======  =================  ==================
ports                                                                        dir  clock    func max/min (ps)  shift max/min (ps)
===========================================================================  ===  =======  =================  ==================
``ingress_tdata``, ``ingress_tuser``, ``ingress_tvalid``                     in   clk      400 / 0            2,000 / 0
``report_tdata``, ``report_tvalid``                                          out  clk      450 / 0            2,000 / 0
``report_tready``                                                            in   clk      400 / 0            2,000 / 0
``capture_tdata``, ``capture_tuser``, ``capture_tvalid``, ``capture_tlast``  out  clk      500 / 0            2,000 / 0
``capture_tready``                                                           in   clk      400 / 0            2,000 / 0
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``                      in   reg_clk  2,500 / 0          2,000 / 0 on clk
``reg_ack``, ``reg_rdata``                                                   out  reg_clk  2,500 / 0          2,000 / 0 on clk
``scan_in``                                                                  in   clk      400 / 0            2,000 / 0
``scan_out``                                                                 out  clk      400 / 0            2,000 / 0
``scan_enable``                                                              in   clk      held at 0          2,000 / 0
``scan_mode``                                                                in   -        held at 0          held at 1
``reg_clk``                                                                  in   -        clock              2,000 / 0 on clk
``rst_n``, ``reg_rst_n``                                                     in   -        1,000 at most      10,000 at most
===========================================================================  ===  =======  =================  ==================

The resets carry no budget. They assert asynchronously and release through a reset synchronizer, so each is bounded by a maximum delay from its pin, with clock latency ignored, and has no hold check. In mode ``shift`` the register-port pins are timed against ``clk``, and ``reg_clk`` is a data input. Paths between ``clk`` and ``reg_clk`` are bounded inside the block.

To meet the budgets, the top level must clock the registers that exchange data with the block as late as the block clocks its own. The mean arrival below is therefore the delay that your tree must leave between the ``clk`` pin's edge and the edge at those registers. It differs by corner, so balance the tree at SS and check hold at FF. The Liberty models give ``clk`` and ``reg_clk`` a minimum and a maximum clock tree path for a tree builder.

========================================================  =======================  =====================  =======================  ===
figure                                                    SS                       TT                     FF                       run
========================================================  =======================  =====================  =======================  ===
mean arrival at the registers, clk, mode func             266.6 ps                 217.0 ps               192.0 ps                 014
mean arrival at the registers, clk, mode shift            266.7 ps                 217.0 ps               192.0 ps                 014
mean arrival at the registers, reg_clk, mode func         127.4 ps                 90.2 ps                69.2 ps                  014
largest offset of a port register from the mean           30.3 ps (worst corner)   -                      -                        014
skew over the flops, clk (at most 80 ps)                  62.9 ps                  -                      -                        014
insertion delay, clk (at most 350 ps)                     325.4 ps                 -                      -                        014
clock-pin slew (at most 60 ps at TT)                      -                        41.9 ps                -                        014
========================================================  =======================  =====================  =======================  ===

The mean arrivals, the port-register offset and the clock-pin slew are from run 014's release run (check ``clocks``), the skew and insertion delay from ``make check-layout`` on its database with the sign-off parasitics, and the macros' arrivals are in the macro clock table (``doc/macro_clock_table.rst``). The port registers stay within 50 ps of the mean, so the budgets hold at every port. The macros are clocked ahead of the flops they exchange data with, on a branch of their own: by 100 ps, by 90 ps for the tree memory and by 20 ps for the window memories (``doc/macro_clocks.rst``). Each memory's clock passes through a clock gate (``ICGx8DC``) in its wrapper, enabled by the memory's enable and with ``scan_enable`` on its test input, so the table also gives each gate's enable setup and hold. The capture banks' leads come out at 21 to 51 ps, short of the branch's 100 ps, and their hold is met with buffers.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The request and the acknowledge each cross through a two-flop synchronizer, so ``reg_clk`` needs no relation to ``clk``. The port loads the address, the write bit and the write data only when it takes a new request, and no reset clears them, so a register-port reset cannot change them while the core may still take the access. The core's read data register has no reset either, and it holds until the port has sampled it.

=====  =========================================================================  ========================================
phase  you                                                                        the block
=====  =========================================================================  ========================================
1      set ``reg_write``, ``reg_addr`` and ``reg_wdata``, then raise ``reg_req``  performs the access in the core domain
2      hold them until ``reg_ack`` is high                                        raises ``reg_ack``, with ``reg_rdata`` valid for a read while it is high
3      lower ``reg_req``                                                          sees the request fall in the core domain
4      start the next request only once ``reg_ack`` is low                        lowers ``reg_ack``
=====  =========================================================================  ========================================

An access takes about 8 cycles of ``reg_clk`` when the core answers at once. An access to the reference memory can wait up to one batch of the sync array (4.2 us), and one to the tree or descriptor memory a few cycles. Lower ``reg_req`` within one cycle of ``reg_clk`` after ``reg_ack`` rises whenever a core reset can meet the access (see Resets).

Release 1.3 adds ``REPORT_MASK`` at 0x000B (bits [7:0], one per sub-band, reset 0), which drops the reports of the sub-bands whose bits are set, and reads ``ID`` as 0x52534402. Read ``ID`` after reset and write ``REPORT_MASK`` only when it reads 0x52534402 or later: release 1.2 reads 0x52534401, acknowledges a write to 0x000B and ignores it, and reads 0 there. A write acts on reports that the block forms from the fourth cycle of ``clk`` after the access, and a report formed earlier keeps its bit, so allow about 10 ns before you count on the new mask. ``REPORT_COUNT`` counts only the reports sent, while the other counters and the capture are unchanged by the mask.

Resets
------

The two resets are independent and active low. Each asserts asynchronously into a two-stage reset synchronizer in its own clock domain and releases through it, followed by a reset pipeline. The registers reset synchronously from that pipeline, so keep the clock running during reset. Each reset acts at the ports from the fourth rising edge of its own clock after its pin falls, once it has passed the synchronizer, the pipeline and the local stage, and ingress beats and register requests in the cycles before that edge may still be taken.

=========  ===========================================  ======================  ==================================================================
reset      minimum length                               release after it rises  what it clears
=========  ===========================================  ======================  ==================================================================
rst_n      20 cycles of clk and four cycles of reg_clk  5 cycles of clk         the core: ingress, datapath, classifier, capture, register bank
reg_rst_n  1,000 cycles of reg_clk                      5 cycles of reg_clk     the register-port side: its request, acknowledge and synchronizers
=========  ===========================================  ======================  ==================================================================

The specification (``doc/plan.rst``) derives both lengths. A shorter core reset can end before the request of an access that ``reg_ack`` has already answered has fallen, and the core then serves that access again, so a write takes effect twice. The same can happen when ``reg_req`` stays high for more than one cycle of ``reg_clk`` after ``reg_ack`` rises. A register-port reset shorter than 1,000 cycles of ``reg_clk`` (5 us) can end while the core still works on an abandoned reference access, whose late acknowledge would then answer the next request. The first access after a reset can start in the first cycle after it ends, and it is acknowledged once the reset pipelines have released. Memory contents survive both resets.

=========  =============================================
reset      what you see at the ports while it acts alone
=========  =============================================
rst_n      Ingress beats are ignored and not counted, and ``report_tvalid`` and ``capture_tvalid`` are low. A capture packet in progress stops without ``capture_tlast``. No register request is acknowledged until 5 cycles of ``clk`` after ``rst_n`` rises, and a request that was waiting is then served as if it had just arrived. The core's read-data register has no reset, so a read served before the reset returns the data of its access, and one served after it returns the register's value at that time, which can be its reset value.
reg_rst_n  ``reg_ack`` goes low and a request in progress is abandoned, and its write may or may not have taken effect. The core and both streams carry on.
=========  =============================================

DMA realignment after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset in mid-readout drops ``capture_tvalid`` without ``capture_tlast`` (review finding R7), so the DMA must not count beats across a reset. End the current buffer at ``capture_tlast`` or at a change of ``capture_tuser``, and treat a buffer of fewer than 128 beats as broken. The next packet starts with the next kept sub-band, which ``capture_tuser`` names on its first beat. Bench run ``resets`` covers a core reset in mid-readout and in each phase of a register read.

Scan test
---------

The block has eight scan chains, stitched in the layout flow. Hold ``scan_mode`` at 1 for the whole test and at 0 in mission mode, and raise ``scan_enable`` to shift. In scan mode the scan clock mux clocks the register-port flops from ``clk``, so ``clk`` alone shifts every chain and no lockup latch is needed. Shift at 100 MHz, the clock of mode ``shift``, in which every port has 2 ns each way. The clock gates take ``scan_enable`` on their test input. The eight flops of the four synchronizers are not on the chains.

=====  ==============  ===============  =====  ====================
chain  input           output           flops  output against input
=====  ==============  ===============  =====  ====================
0      ``scan_in[0]``  ``scan_out[0]``  3,201  inverted
1      ``scan_in[1]``  ``scan_out[1]``  3,201  inverted
2      ``scan_in[2]``  ``scan_out[2]``  3,201  inverted
3      ``scan_in[3]``  ``scan_out[3]``  3,203  inverted
4      ``scan_in[4]``  ``scan_out[4]``  3,206  true
5      ``scan_in[5]``  ``scan_out[5]``  3,209  inverted
6      ``scan_in[6]``  ``scan_out[6]``  3,201  inverted
7      ``scan_in[7]``  ``scan_out[7]``  3,202  true
=====  ==============  ===============  =====  ====================

Every scan flop inverts its scan data, so a chain of odd length delivers its input inverted. The lengths and inversions are from ``make scan-check`` on release 1.3's database (run 016), whose shift simulation flushed 3,337 bits through each chain without a mismatch. That simulation has no delays. Release 1.3's 14 new flip-flops lengthen chain 3 by one, chain 4 by five and chain 5 by eight (release 1.2: 3,201 or 3,202 flops on every chain), and the other 126 spare flip-flops are on no chain. Bench run ``scanmode`` shifts zeros, ones and zeros through the final netlist and finds the lengths and inversions by itself. Run 016's release run timed mode ``shift`` with a setup slack of +3,580.3 ps at SS and hold slacks of +21.9, +14.0 and +7.3 ps at SS, TT and FF.

The chains are stitched by location, so which flops end them follows the placement. In the release 1.2 and 1.3 databases, as in release 1.1's, chain 4 ends on a register-port flop (``u_reg_port.reg_ack``), which ``reg_clk`` clocks in mode ``func`` (in release 1.0 it was chains 1 to 4). ``scan_out[4]`` therefore crosses from ``reg_clk`` in mode ``func``. The crossing is listed in ``signoff/radar_detector.common.toml`` (the first ``[[crossing]]``, ahead of the register-port entries, which would otherwise take these flops, with the register-port flops named by pattern) with its reason, that ``scan_out`` is read only in mode ``shift``, and ``signoff`` does not verify it. Do not sample ``scan_out`` in mission mode, and time it at the top level as an asynchronous output in mode ``func``.

Spare cells and metal-only changes
----------------------------------

From release 1.2 the base layers hold 100 clusters of spare cells, so that a change after tape-out can be made in the metal layers alone. Each grid cluster holds two INVx1, an INVx2, a BUFx2 in RVT and one in SLVT, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, an AO22x1 (with an inverter it makes a 2:1 mux), an XOR2x2, an XNOR2x2, a TIEHIx1 and one SDFHx1 scan flip-flop. The ten port clusters, two along each of the register, ingress, report and capture pin groups and one at the centre of each register unit, hold more NAND, NOR, inverters and AO22 and five flip-flops each. The specification (spare cells) gives the plan and its cost, and ``make check-spares`` lists every cluster with its centre.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cluster
     - kind
     - centre (um)
   * - ``spare_g00`` to ``spare_g86``, ``spare_g97`` to ``spare_g99``
     - grid
     - on a 26.4 x 26.5 um grid over the core, and three where the macros leave a gap
   * - ``spare_p87``, ``spare_p88``
     - port
     - register port pins, (8.2, 22.9) and (8.2, 62.1)
   * - ``spare_p89``, ``spare_p90``
     - port
     - ingress pins, (219.1, 8.1) and (279.6, 8.1)
   * - ``spare_p91``, ``spare_p92``
     - port
     - report pins, (325.9, 8.1) and (356.4, 8.1)
   * - ``spare_p93``, ``spare_p94``
     - port
     - capture pins, (47.7, 8.1) and (139.1, 8.1)
   * - ``spare_p95``
     - port
     - centre of ``u_reg_bank``, (201.1, 93.4)
   * - ``spare_p96``
     - port
     - centre of ``u_reg_port``, (17.3, 75.1)

Every input of a cluster is on its net ``spare_<cluster>_low``, driven by the cluster's TIELO (``spare_<cluster>_tie``), and every output is unconnected. The spare flip-flops are clocked from the tree of ``clk`` and are not on the scan chains. Gates, ties and tie nets are dont_touch.

A metal-only change is a script on the released database, and the rehearsal (``eco/rehearsal.tcl``, ``make rehearsal``) shows the steps:

1. Copy the released ``final.odb`` into a build folder of its own.
2. Start an incremental global route, lift dont_touch from the spares that you use and from their tie net, disconnect their inputs from the tie net, and connect them to the changed logic. Add no cell and move none.
3. Destroy the wires of every net whose pins changed, the tie net included, end the incremental global route, and run ``detailed_route``, which routes those nets around the finished wiring. The router can stop with DRT-1231 on a pin of a net that you did not change, when the finished wires leave that pin no access point, and the error ends the session: start again from the released database with that net's wires destroyed too (``eco/rehearsal.sh`` does this, at most eight times). In run 013 one such net, a branch of ``scan_enable``, was routed again; in the rehearsal on release 1.2's database (run 014) none came up, and only the four changed nets were routed.
4. Write the database, DEF and netlist, stream out the GDS, and compare the nets with the release's DEF (``eco/compare_nets.py``), since the router can also move wires of nets that you did not change.
5. Sign off with a configuration of its own that includes the block's (``signoff/rehearsal.toml``), whose ``[frozen]`` table names the released database and keeps ``base_layers``, ``pins``, ``pin_order`` and ``outline``.

A spare flip-flop that you use must join a chain in the same change (its SI from the net that fed a chain flip-flop's SI, its QN to that flip-flop's SI, its SE from ``scan_enable``), which lengthens that chain by one. The scan check fails a used spare flip-flop off the chains and an unused one on them.

Release 1.3 is such a change (``eco/report_mask.tcl``, run 015). It uses 161 spares in 31 clusters: 14 flip-flops on chains 3, 4 and 5, 28 AO22, 23 NOR2, 15 NAND2, 22 inverters and 59 buffers, most of them around the register bank and between it and the walker. The masks made again are M1 to M7 and V1 to V6; every base layer, M8, M9, V7, V8 and every pin are release 1.2's. For a later change, these spares are left:

=======================================  ====================================================================
where                                    free spares within 45 um
=======================================  ====================================================================
register bank, centre (201.8, 93.5) um   no AO22 and no buffer, 4 flip-flops, 18 INV, 20 NAND2, 9 NOR2, 9 AOI21, 9 OAI21
report queue, centre (328.9, 41.4) um    12 AO22, 20 buffers, 19 flip-flops, 25 INV, 25 NAND2, 26 NOR2, 11 AOI21, 11 OAI21
whole die                                82 AO22, 141 buffers, 126 flip-flops, 298 inverters, 205 NAND2, 197 NOR2
=======================================  ====================================================================

Hand-off views
--------------

``scripts/write_views`` writes the views from the final database, reads each one back and checks it, and lists them in a manifest with their sizes, SHA-256 and the run and commit each came from. The manifest of the current views is ``doc/views_manifest.rst``: release 1.3's, written by ``make eco-views`` from the metal change's database of run 016.

===================================================  ===================================================  ========================================
file                                                 content                                              check on reading it back
===================================================  ===================================================  ========================================
``radar_detector.gds``                               layout, as the flow streamed it out                  top cell, extent, instances of every master against the database, a label on every port
``radar_detector.lef``                               abstract                                             size, pins against the netlist, supply pins on M9, obstructions, access to every pin from a top level
``radar_detector.v``                                 netlist without supply pins and physical-only cells  links to Liberty, 19 macros, cells of every master against the database
``radar_detector.pg.v``                              netlist with supply pins and every cell, for LVS     links to the LEFs, cells against the database, every supply pin on VDD or VSS
``radar_detector_ss.lib``, ``_tt.lib``, ``_ff.lib``  timing models by corner                              corner, ports, supplies as pg_pin, outline area, an arc on every timed port
``radar_detector.spef``                              parasitics, one nominal extraction                   no driver with loads lacks parasitics
``radar_detector.func.sdc``, ``.shift.sdc``          constraints by mode                                  clocks and periods, no warning, every port and endpoint constrained
``radar_detector.pin_order.txt``                     the frozen pin order                                 every pin on its edge and in order, ``clk`` and ``rst_n`` at the middle
``radar_detector.macro_clocks.rst``                  the macro clock table                                every macro of the netlist, in both modes at SS and FF
``radar_detector.manifest.rst``                      the manifest                                         sizes and SHA-256, copies against their commit, database against the sign-off run's inputs
===================================================  ===================================================  ========================================

Limits of the views
~~~~~~~~~~~~~~~~~~~

The Liberty models are written by OpenROAD's ``write_timing_model`` on the extracted parasitics, one corner in a session of its own, because with several corners loaded the fast model takes the slow corner's clock-to-output. They carry no derates, so apply your own on-chip variation. They give each output a single clock-to-output value, the late one, and no minimum, so a top-level hold check on a block output is optimistic. On run 014's database, ``make output-hold`` (``scripts/output_hold.tcl``: mode ``func`` at FF on the sign-off run's FF parasitics, with the SDC's derates) gives a least hold slack at an output of +33.3 ps (``capture_tdata[41]`` on ``clk``; +47.1 ps at ``reg_rdata[27]`` on ``reg_clk``) against a minimum output delay of 0 and the 8 ps hold uncertainty, so the earliest output change comes 41.3 ps after the clock edge at the reference register. You can take that as the block's output hold figure. Release 1.1's figure, 55.0 ps (run 012), and release 1.0's, 45.4 ps (run 007), came from a session that read the SDC before the parasitics and so chose the reference register on arrivals without wires; read that way, run 014's database gives 44.4 ps, so part of the fall is the correction and part the layout. The models describe mode ``func`` only, in which ``scan_mode`` and ``scan_enable`` are held at 0 and have no arc, and they carry no power.

The SPEF is one nominal extraction, because the kit's extraction rules hold one model, and sign-off used it at every corner.

The static drop was computed with ideal supplies at every M9 strap of the block, not at bump positions, and dynamic drop has not been analysed. The power figure is at TT over the measured window of the bench's workload run, with activity from a simulation without cell delays, so glitch power is left out. The macros' power is the specification's figure for each memory.

The SRAM macros are empty cells in the GDS (``fakeram_256x64``, ``fakeram7_256x32``, ``fakeram_256x128`` and ``fakeram7_64x28``), and their Liberty is typical only. Merge the memories' own layouts when you stream out the chip. Run 007's DRC deck ran on 152 of the die's 760 windows.

The SDC files source the sign-off command's procedures (``/opt/signoff/sdc.tcl``) to find the register nearest the mean clock arrival, so they read only where that command is installed. They are the block's own constraints. At the top level, time the block with the Liberty models and the budgets above.

The views hold no description of the scan chains. ``make scan-check`` writes the chain order of a database to ``build/scan/final/``.
