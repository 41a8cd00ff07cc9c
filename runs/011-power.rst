Run 011: power recovery for release 1.1
=======================================

Release 1.0 (run 010) draws 157.3 mW at TT over the workload window. Release 1.1 must draw at most 141.5 mW on the same window and corner, with every other figure of release 1.0 held. This record gives the measurement that the changes rest on, the list of changes with the power that each should save, and then the rebuild.

Measurement on release 1.0
--------------------------

The split below was made on run 010's release run (``build/signoff/full``, the final database, its TT SPEF and the workload activity that ``signoff`` took over the window of 92,893 to 182,883 ns) with::

   make power-split POWER_SIGNOFF=build/signoff/full

``scripts/power_split/dump_netlist.tcl`` writes the connectivity of the database, and ``scripts/power_split/power_split.py`` reads the power check's ``power/instances.tsv`` and ``activity/activity.tcl``. Cells that keep their RTL name go to their unit by that name. A cell with a generated name takes the unit of most of its loads, or else of its drivers. The clock group is every cell from the clock ports through buffers, the scan clock mux and clock gates; the gates stay with their unit, and every other clock cell forms the clock tree row. The sum over the instances is 130.5 mW. The rest of ``power_mw``, 26.8 mW, is the macro power that the specification adds for IR drop (``power.macro_mw``: 1.2 mW per 256x64 and 256x32, 2.4 mW per 256x128, 0.4 mW for the 64x28), which ``signoff`` adds to each macro and which no design change can move.

Power by unit and group in mW (Liberty part):

=====================  =======  ======  ==========  =============  =====  =====
unit                   cells    macro   sequential  combinational  clock  total
=====================  =======  ======  ==========  =============  =====  =====
front end              25,688   0       13.10       3.76           0      16.86
prefix correlator      22,389   22.59   2.94        1.44           0.05   27.02
sync array             54,707   14.18   8.73        15.55          0.45   38.91
classifier             30,646   5.64    6.75        1.10           0      13.49
capture                12,313   11.28   2.26        0.95           0      14.48
register port          5,415    0       0.86        0.06           0      0.92
resets and top         16       0       0.01        0               0      0.01
clock tree             1,315    0       0           0              18.82  18.82
all                    152,489  53.68   34.65       22.86          19.31  130.50
=====================  =======  ======  ==========  =============  =====  =====

The front end holds the ingress port, the report port is counted with the classifier, and the register port with its reset synchronizer and the scan clock mux.

Every macro draws 2.82 to 2.85 mW: 2.69 mW of clock-pin energy (1.345 pJ on each edge in the kit's fakeram Liberty, whatever ``ce_in`` holds), 0.13 mW of leakage and a few uW on its other pins. Its clock pin toggles on every cycle, while its enable is high in these shares of the cycles:

=================================  =====  ==============  ==============
memories                           count  access share    write share
=================================  =====  ==============  ==============
delay lines (prefix correlator)    8      11.6%           6.25%
window memories (sync array)       4      24.3 to 24.8%   1.54%
reference memory (sync array)      1      92.4%           0
capture banks                      4      0.16 to 0.69%   0.16 to 0.69%
descriptor memory (classifier)     1      0.04%           0.03%
tree memory (classifier)           1      0.06%           0
=================================  =====  ==============  ==============

Of the 34.65 mW in flip-flops, about 30 mW is clock-pin energy: a flop whose data never toggles draws 1.16 uW at TT, and 25,610 flops are clocked on every cycle but those behind the 63 clock gates of the prefix engines, the sync lanes and the sync window. The largest register banks, with the share of cycles in which their gate is open, or else the largest share of cycles in which one of their bits changes (a lower bound on how often the bank loads):

==================================================  =====  =====  =========  ==========
register bank                                       bits   mW     gate open  bit change
==================================================  =====  =====  =========  ==========
``u_front_end.u_halfband.second_history_q``         2,560  5.53   no gate    51.3%
``u_front_end.u_halfband.first_history_q``          1,536  3.26   no gate    50.9%
``u_classifier.u_map.slots``                        1,024  1.28   no gate    0.0%
``u_capture.u_writer.partial_word``                 896    1.06   no gate    0.2%
``u_array.g_lane[*].u_lane.taps_q``                 512    1.01   93.2%      52.4%
``u_array.g_lane[*].u_lane.accumulator_*_q``        960    1.63   93.2%      84.6%
``u_array.g_lane[*].u_lane.sum_*_q``                832    1.57   93.2%      47.7%
``u_prefix.g_engine[*].u_engine.queue_q``           560    0.67   no gate    0.4%
``u_array.g_lane[*].u_lane.drain_*``                960    1.30   93.2%      28.4%
``u_array.u_window.window_q``                       320    0.62   92.4%      43.4%
``u_array.u_writer.assembly_q`` and ``pending_q``   960    1.13   no gate    0.1%
``u_ingress.entry_data_q``                          512    0.59   no gate    1.2%
==================================================  =====  =====  =========  ==========

The half-band histories rotate by one slot on every cycle, so that the sub-band of the next sample is at the head, and that is why their bits change in half the cycles while a sub-band gets a new sample in about one cycle in 16.

Changes in order of the power they should save
----------------------------------------------

1. A clock gate in front of each memory, opened by its enable. A macro then draws its clock-pin energy only in the cycles that it is accessed, so each saves 2.69 mW times the share of cycles without an access: 19.0 mW in the delay lines, 10.7 mW in the capture banks, 8.1 mW in the window memories, 5.4 mW in the descriptor and tree memories and 0.2 mW in the reference memory, 43.4 mW in all. The 19 gates cost about 0.2 mW (the 63 gates of release 1.0 draw 0.49 mW). The macro clock branch then feeds each gate, and the gate's enable must meet its setup before the macro clock, which comes up to 100 ps ahead of the flops.
2. Half-band histories written in place, one slot per sample, with a clock gate per slot. The 4,096 flops would load in about one cycle in 16 instead of every cycle: about 8 mW, less a 4-to-1 read mux on each group's histories.
3. Clock gates on the banks that load in under 2% of the cycles and are clocked on every cycle (classifier map, capture partial words, window writer, prefix queues, ingress entries, pulse judge and detector banks): about 6 mW of their clock-pin energy.
4. Operand isolation in the sync lanes: their adders are busy in 93% of the cycles, so under 1 mW.
5. The clock tree itself: its 18.8 mW feeds flops that toggle on every cycle. It shrinks with changes 2 and 3 only; the SLVT tree costs 2.2 mW over run 009's LVT tree, and stays because it meets the insertion delay.

Change 1 alone should bring the power to about 114 mW, 27 mW under the goal, and it touches only the memory wrappers. Changes 2 and 3 are held back unless change 1 falls short, because each rewrites control logic that the locked bench has already passed.

Changes
-------

- ``1941cf9`` (RTL): each memory wrapper passes ``clk`` through a ``clock_gate`` opened by the memory's enable, with its test input on ``scan_enable``, and still drives ``ce_in`` with the enable (change 1 above). The bench passed on the RTL (``signoff run ... --only lock,design,bench``: 16 of 16 items, the runs 41 s in all), and the mutant check passed (coverage 3 of 3, mutants 2 of 2) with survivors 11, 12, 29 and 108, answered in ``tb/mutants.rst``.
- ``4f8bbcf`` (flow): the clock-tree stage builds every buffer and gate in SLVT (``CLOCK_VT``), and the macro branch parks the clock input of each memory's gate, sizes the gate to ICGx8DC and feeds it from the scheduled branch buffer. The ECO keeps only a swap back for a clock cell that a repair has put in another flavour; it found none in either round.
- ``65a55d3`` (checks): the macro clock table also gives the worst slack into each gate's enable.
- ``5bb984f`` (sign-off configuration): the goal ``power_mw`` at most 141.5 mW.

Rebuild
-------

``SIGNOFF_FLAGS=--record SIGNOFF_RUN=011 make signoff`` rebuilt every stage from synthesis, since the RTL changed. Synthesis gave 137,586 cells with 10.7% SLVT (run 010: 137,823).

At the clock-tree stage, on placement parasitics at SS, the SLVT tree reached its stages 4 to 50 ps earlier than run 010's LVT tree at the same stage (leaves at 300.6 ps mean, against 350.2 ps). Every memory's gate stands within 2 to 6 um of the memory's clock pin, where placement put it. The branch reaches the planned lead of 100 ps for the delay lines (flops at 302 to 307 ps, macro clocks at 179 to 208 ps), but not for the capture banks, whose gates hang on the quadrant net at 174.5 ps because no earlier tree net lies within the branch's 150 um reach: their clocks arrive 38 to 61 ps ahead of their flops. The descriptor and tree memories lead by about 60 ps. The stage inserted 8,527 hold buffers in mode ``func`` (run 010: 9,770) and 176 in mode ``shift`` (26), and ended at -24.2 ps of setup on six ports-to-register paths (from ``capture_tready``), which global route repaired.

Global route ended with no overflow (21.53% of the resources), at -16.4 ps of setup and +6.0 ps of hold on its estimate, after 1,014 hold buffers. Detailed route took 1,414 s and ended with no marker.

The ECO's ``func`` round read on the routed SPEF -8.9 ps of setup at SS and -5.0 ps of hold at FF, and 108 slew misses. It put in 170 slew buffers on 94 nets, resized 12 cells for setup and added 28 hold buffers (351 nets changed), and routed every net again with no marker (1,739 s). The ``shift`` round read +3.8 ps of hold at FF, added 271 hold buffers to its 10 ps margin (541 nets changed) and routed again with no marker (1,909 s). In run 010 the ``func`` round swapped 1,370 tree cells to SLVT before it timed, and added 21 hold buffers.

The routing repair stage checked the whole die and found no marker that shows at every tile size, so it passed the database through (253 s). The final report on the flow's SPEF reads no miss in either mode at SS or FF: the worst setup at SS is +10.3 ps into ``u_capture.u_readout.pointer[2]``, then +12.3 ps into a lane sum and +17.0 ps into the enable of window memory 3's gate; the worst hold at FF is +5.8 ps into a scan input of the half-band history.

First pass
----------

The sign-off run of the first pass (``signoff run signoff/radar_detector.toml -j 8 --record``, 5,626 s) ended ``SIGNOFF FAIL``: 25 checks passed, among them ``bench``, ``coverage``, ``gatesim`` (24 of 24), ``equiv``, ``lvs``, ``drc``, ``routing``, ``slack`` (42 of 42), ``clocks``, ``power``, ``ir`` and ``goals`` (5 of 5, the power goal among them), and three failed:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 46 s
         error run: Yosys cannot read the RTL: 7. Executing OPT_CLEAN pass (remove unused cells and wires).
   FAIL  crossings    6 of 8 items passed, 296 s
         fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reg_port.reg_ack (reg_clk) to scan_out[4] (clk).
         fail other/reg_reset_pipeline[0]: reg_reset_pipeline[0], u_reg_port.core_address[5], u_reg_port.reg_rdata[11], u_reg_port.reg_rdata[29], scan_out: matches no crossing that an earlier entry has not taken
   FAIL  electrical   11 of 13 items passed, 3750 s
         fail slew/func/SS: 1 pins over; worst u_prefix.g_engine[0].u_engine.output_tag_q[2]$_SDFF_PP0_/D 0.3488 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst u_prefix.g_engine[0].u_engine.output_tag_q[2]$_SDFF_PP0_/D 0.3488 ns (at most 0.32)

Causes and fixes:

- ``mutants``: the kernel logged ``yosys.bin: segfault ... error 6`` with the fault address 48 bytes above the stack pointer, so Yosys ran out of its 8 MB stack in ``OPT_CLEAN``. The same script (``mutants/read_slang.ys``) passed three times in a row afterwards, and the whole mutant check passed at ``1941cf9``. Commit ``2bf0d8d`` gives the tools of ``make signoff`` and CI a 1 GB stack.
- ``crossings``: the chains are stitched by location, and in this placement only chain 4 ends on a register-port flop (``u_reg_port.reg_ack``), so the entry that named run 010's four chain ends matched nothing. Commit ``7420f41`` names them by pattern (``u_reg_port.*``), and ``signoff run ... --only crossings`` on this final netlist passes 8 of 8 items.
- ``electrical``: the driver is a NOR2x1 104 um from its flop, on a net that the ECO did not change. The flow's final SPEF gives the same 348.8 ps. The ``func`` round had repaired 95 slew misses and its routing left this one, which the ``shift`` round read (``slew misses 1``) but did not mend, since only the ``func`` round mended slew and capacitance. Commit ``6f31cd7`` lets the ``shift`` round mend them too.

Figures of the first pass that ``--record`` wrote to ``runs/signoff.csv``: setup +10.3 ps at SS (``func``), hold +5.8 ps at FF, mean clock arrival 264.0 ps at SS, skew 53.4 ps, port-register offset 29.2 ps, clock-pin slew 37.6 ps at TT, power 114.8 mW, IR drop 1.31%, die 71,029 um2, 1,086,214 um of wire. The own checks passed: eight chains of 3,201 or 3,202 flops with the shift simulation passing, 11.1% SLVT (16,747 of 151,504 cells), the four-state reset simulation, and the layout checks on the sign-off SPEF:

.. code-block:: text

   clock_skew: stage root         1 inputs, arrival   10.1 to   10.1 ps, mean   10.1 ps
   clock_skew: stage centre       1 inputs, arrival   46.7 to   46.7 ps, mean   46.7 ps
   clock_skew: stage quadrant     4 inputs, arrival  108.2 to  110.6 ps, mean  109.2 ps
   clock_skew: stage region      16 inputs, arrival  155.6 to  164.5 ps, mean  160.4 ps
   clock_skew: stage tap         31 inputs, arrival  186.9 to  210.7 ps, mean  196.5 ps
   clock_skew: stage middle     119 inputs, arrival  215.3 to  253.3 ps, mean  230.4 ps
   clock_skew: stage gate        82 inputs, arrival  126.2 to  250.8 ps, mean  217.5 ps
   clock_skew: stage leaf      1128 inputs, arrival  238.2 to  288.7 ps, mean  260.8 ps
   clock_skew: stage flop     25524 inputs, arrival  259.3 to  318.8 ps, mean  285.9 ps
   clock_skew: skew 59.5 ps (at most 80 ps) ok
   clock_skew: insertion delay 318.8 ps (at most 350 ps) ok
   utilization: final 55.01% (at most 70.0%) ok
   hold_buffers: 730.2 um2 of 22555.9 um2 standard-cell area, 3.24% (under 10%) ok
   macro_clock_table: PASS

The gate stage now holds the 19 memory gates beside the 63 register gates. The macro clock table (``doc/macro_clock_table.rst``, run 011) closes every path in both modes at SS and FF: setup into the window memories at SS is +34.6, +34.7, +22.1 and +22.5 ps, the least gate enable setup +17.0 ps (window memory 3), and the least hold into a macro at FF +8.2 ps (capture bank 1).

Power after the change
----------------------

``make power-split POWER_SIGNOFF=<first pass>`` on the first pass, in mW (Liberty part; the fixed 26.8 mW of the specification comes on top in both):

=====================  =================  =================
unit                   release 1.0 (010)  first pass (011)
=====================  =================  =================
front end              16.86              17.03
prefix correlator      27.02              8.12
sync array             38.91              30.91
classifier             13.49              8.19
capture                14.48              4.00
register port          0.92               0.91
resets and top         0.01               0.01
clock tree             18.82              18.80
all                    130.50             87.98
=====================  =================  =================

=================  =================  =================
group              release 1.0 (010)  first pass (011)
=================  =================  =================
macros             80.48              37.06
sequential         34.65              34.69
combinational      22.86              23.64
clock              19.31              19.39
total              157.30             114.78
=================  =================  =================

The macros' Liberty part fell from 53.68 to 10.26 mW, 43.4 mW, as estimated: each memory's clock pin now toggles in exactly the share of cycles in which it is accessed (window memories 24.3 to 24.8%, reference memory 92.4%, delay lines 11.6%, capture banks 0.2 to 0.7%, descriptor and tree memories under 0.1%). The other groups moved by under 1 mW. The power goal is met with 26.7 mW in hand, so changes 2 to 5 of the list were not made.

As a bad input, ``scripts/power_split/power_split.py`` was given run 010's power table with one instance added that the database does not hold; it failed with ``power_split: FAIL 1 instances of the power table are not in the database, such as u_front_end.no_such_cell``.

Routing rule check
------------------

Run 010's repair stage named its nets by hand from a sign-off report. A check of copies of run 010's databases over the whole die, at the tile sizes that ``signoff`` uses and keeping only markers that show at every size, found none after the first detailed route (``5_2_detail_route``) and none after the ECO's ``func`` round, and the Corner_Spacing marker on M4 between ``_023546_`` and ``net2306`` after the ``shift`` round (``5_3_eco``): two VIA34 landing pads 32 by 24 nm apart, under the 40 nm corner spacing. The shift round's own detailed route made it and counted no marker, and nothing after that route moves a wire (extraction does not run in the ECO's session, and the DEF is the same before and after the antenna check). The router's last passes rework only small areas around the markers that it knows, so its final count is no check of the finished route, and the flow now checks it.

The repair stage (``flow/drc_repair.tcl``, commit ``a7068ce``) runs the router's checker over the whole die in eight strips, at the tile sizes that ``signoff`` uses, and keeps only the markers that show at every size, because the checker also reports false markers where a tile's edge parts a via from its wire (a whole-die check at 17 um tiles reports 92 to 127 of them on these databases, and none survives the 21.3 um check). It routes again the signal nets of each kept marker, with the net of any pin that the router then finds without an access point, checks again and stops with an error if a marker stays.

- On a copy of run 010's ECO database it found the marker at every size, routed ``_023546_``, ``net2306`` and the net of ``u_array.u_threshold.drain_batch_q[12]/SE`` again, and the check after that found no marker (3,807 s, with the router reloading the database after its stop).
- On run 011's ECO database it found no marker and passed the database through (253 s).
- As a bad input, a copy of the repaired database with a 0.15 by 0.25 um M2 wire of ``VSS`` drawn over the pin ``input159/Y`` stops the stage as it must (2,717 s): ``DRC repair: marker left: Short on M2 between net:VSS and net:net158 at (2.619, 9.135) um`` and ``DRC repair: 1 markers left after routing 1 nets again``, exit status 1.

ECO shift round again
---------------------

With ``6f31cd7`` the ``shift`` round was run again by hand from the ``func`` round's database, with the committed ``flow/eco.tcl`` and its settings at 14 threads, and ``make`` rebuilt the stages after it (a first attempt of that run was stopped by the kernel for memory while another large run shared the machine). The round read the one slew miss, put in 26 buffers on 14 nets (its 10% margin takes in the nets near the limit) and 275 hold buffers (585 nets changed), and routed every net again with no marker (2,407 s). The repair stage found no marker and passed the database through. On the flow's SPEF of the new final database, mode ``func``, there is no slew or capacitance miss at SS or FF, setup is +10.5 ps at SS and hold +5.75 ps at FF, and the final report reads no miss in either mode. The own checks on it: eight chains of 3,201 or 3,202 flops with the shift simulation passing (``scripts/scan_check``), and 11.1% SLVT (16,753 of 151,534 cells). ``signoff`` has not run on this database.

Second first pass
-----------------

``SIGNOFF_FLAGS=--record SIGNOFF_RUN=011 make signoff`` at commit ``84d25e2`` found every flow stage up to date and ran ``signoff run signoff/radar_detector.toml -j 8 --record`` on the database above, with the own checks beside it and the layout checks after it. The sign-off run took about 5,140 s and ended ``SIGNOFF PASS``: 28 checks passed, none failed, and ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` (which writes, and does not compare, under ``--record``) had nothing to judge. ``make signoff`` ended ``6 passed, 0 failed``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2783 s
   PASS  crossings    8 of 8 items passed, 768 s
   PASS  electrical   13 of 13 items passed, 3024 s
   PASS  slack        42 of 42 items passed, 3030 s
   PASS  power        4 of 4 items passed, 3393 s
   PASS  routing      5 of 5 items passed, 5137 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS radar_detector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, committed in ``runs/signoff.csv`` by ``626ee44``: setup +10.5 ps at SS (``func``, ``u_capture.u_readout.pointer[2]``), hold +5.7 ps at FF (``u_capture.holdoff_words[0][14]/SI``), mode ``shift`` setup +3,605.3 ps at SS and hold +22.1, +14.7 and +5.7 ps at SS, TT and FF, mean clock arrival 263.8 ps at SS, skew 52.8 ps, port-register offset 28.9 ps, clock-pin slew 38.8 ps at TT, power 114.8 mW at TT (macros 37.1, sequential 34.7, combinational 23.6, clock 19.4 mW), IR drop 1.31%, die 71,029 um2, cell area 22,310 um2, utilization 55.01%, 1,086,390 um of wire, coverage 99.5% of lines and 99.4% of branches, mutants 90.0% and 95.0% (survivors 11, 12, 29 and 108, as in ``tb/mutants.rst``). The bench's RTL runs took 37.9 s. The own checks passed: eight chains of 3,201 or 3,202 flops with the shift simulation passing, 11.1% SLVT (16,753 of 151,534 cells), the four-state reset simulation, and the layout checks on the sign-off SPEF: skew 58.9 ps and insertion delay 318.2 ps at SS, final utilization 55.01%, hold buffers 730.5 um2 of 22,558.2 um2 (3.24%), and the macro clock table closed in both modes at SS and FF, with setup into the window memories at SS of +40.5, +27.7, +21.2 and +25.0 ps, the least gate enable setup +14.3 ps (window memory 3, SS) and the least hold into a macro +6.6 ps (capture bank 1, FF). ``doc/macro_clock_table.rst`` is that table.

The release run of release 1.1, from a clean clone of ``626ee44``, is run 012 (``runs/012-release.rst``).
