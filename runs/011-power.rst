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

=================================  =====  ============  ===========
memories                           count  access share  write share
=================================  =====  ============  ===========
delay lines (prefix correlator)    8      11.6%         6.25%
window memories (sync array)       4      24.3 to 24.8% 1.54%
reference memory (sync array)      1      92.4%         0
capture banks                      4      0.16 to 0.69% 0.16 to 0.69%
descriptor memory (classifier)     1      0.04%         0.03%
tree memory (classifier)           1      0.06%         0
=================================  =====  ============  ===========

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
