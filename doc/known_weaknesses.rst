Known weaknesses
================

This list holds every weakness found in the design, its bench and its flow, each with the run that showed it where there is one. The README repeats the ones that bear on integration.

Function
--------

- The sync array's energy test (specification, Sync correlator array) weighs each metric against the energy of the window of its batch's first output, not of its own window, which differs by up to 31 samples at each end. The bar of 7/16 of E lies between the largest share that a tone reaches over a window that it spreads across (a little under half of E) and the least share of an LTE sync symbol whose carrier is wider than the second stage's passband (a little over half of E), so the margin is small on both sides. Slow chirps reach the same share, and the peak test rejects them instead.
- The sync array's peak test compares each metric with the metric 8 outputs before or after it in the same batch. In a study with the model, the best detection of each of about 460 sync bursts (LTE, NR 15 kHz and NR 30 kHz, 8 to 40 dB, ``QUANT_SHIFT`` 8 and 9) stood at least 7.05 times above one neighbour, and of about 1,700 chirps of 30 to 200 us near the centre, the 44 that passed the energy test stood at most 3.39 times above the lower neighbour, against the bar of 5. A channel with echoes 8 outputs (1.04 us) before and after the peak, or a radar waveform with a sharper correlation against a sign reference than a chirp's, can fall on the wrong side. The study used single-path bursts only.
- The prefix correlator's span test compares windows against powers of two, so two windows R to 2R times apart (R = 4 for 15 kHz, 8 for 30 and 60 kHz) make the span uneven or not depending on where the ratio falls. Short pulses that fill only part of an 18-sample window can therefore pass as symbols at 30 kHz. In a study with the model over six noise seeds, trains every 16.7 and 33.3 us of 1 us pulses at 11.3 dB, and of 1 and 2 us pulses at 9 dB, lost 92 to 135 of 120 or 144 pulses, where release 1.5's first decision lost 53 to 122, because its group tests also caught some of these trains. Trains of 2 and 3 us pulses at 11.3 dB every 16.7 to 66.7 us lost none, and trains of 1 us pulses at 11.3 dB every 22.2 and 66.7 us lost 8 of 216 and 4 of 72. An OFDM symbol whose windows fluctuate by more than a factor of R loses the detections at those positions: in the same study, low-SNR bursts lost a few detections that release 1.4's decision had (next item).
- The strong count takes a pulse for a phase-coded one only where the code leaves the control lag's windows in step often enough. A code whose chips are short against the window (a 63-chip code over 30 us, under 4 samples a chip at 60 kHz), or a weak coded pulse, passes less often. In a study with the model, pulses with the 31-chip maximal-length sequence in every shift (248) or with random 31-chip codes (96), of 30 to 120 us at 6,000, were all reported, and 16 of 240 pulses of 30 to 120 us with random 13-, 31- and 63-chip codes at amplitudes 1,300 to 6,000 were dropped.
- Strong control passes end a waiting group, so a symbol loses its detection where a pulse's strong passes reach it without a window below the floor between them, or where a pulse starts less than 2W + Nc after the symbol's prefix pass. The 60 kHz numerology's 9-sample windows also pass the control lag at the main lag's test by chance, so a 60 kHz group needs K = 10 of them. In a study with the model (40 noise seeds, bursts of one to three symbols of every numerology at 3 to 20 dB, centred and at +5.5 to +9.5 and -9.5 to -5.5 MHz, and 120 seeds of R22's bursts), the decision dropped as many bursts as release 1.4's decision, except at low SNR: 60 kHz off centre 71 of 240 against 76 at 3 dB, 153 against 155 at 6 dB and 210 against 213 at 10 dB, 60 kHz centred 115 of 120 against 117 at 10 dB, and 15 kHz NR one or two fewer at 3 and 6 dB. The 60 kHz losses that were looked at come from the span test, which release 1.5's first decision had as well, and that decision lost the same bursts.
- A 15 kHz prefix detection decided after e + 692 can drop a pulse or not depending on timing (specification, Judging).
- The 60 kHz numerology tests a window of only 9 samples, so noise alone passes its main lag now and then while its control lag fails, and each such detection marks 137 samples as cellular. The power floor of 4 W keeps noise of about 1 LSB rms or less from passing. Noise that fills the 4-bit quantizer clears the floor, and at the standard threshold (0xA0) a 9-sample window of Gaussian noise correlates above it about once in 2,600 samples (``(1 - 160/256)^8``), which can drop an isolated radar pulse near it. Choose ``PREFIX_SHIFT`` so that the noise stays near 1 LSB rms.
- The interface's bound on bursts (runs of up to 22 beats at one every fourth cycle) was derived from a cycle model of the prefix engines' input queues and checked in Verilator runs of the RTL under a stand-alone stimulus. The bench does not test it.
- The floor trains on the first 64 samples after a core reset, so a pulse that starts in the first 8.3 us after reset is not detected.
- From its 1,024th sample (133 us) a pulse is no longer held against the floor from before it, so a pulse longer than that is closed once the floor has risen to its level, usually a few hundred samples later, and is reported with that width.
- A report's mask bit is taken when the walker forms the report, not when the report enters the queue (specification, report mask).
- ``ID`` reads 0x52534402 in releases 1.3, 1.4 and 1.5, so software cannot tell them apart by ``ID``. The release notes list what changed.

Bench and verification
----------------------

- Judge, capture-freeze and queue timing in the model are estimates, so back-pressure cases are checked by counts, not by exact reports. The model also estimates where the words of a second capture packet in one sub-band start, and flags no ambiguity there, so no case holds such a packet (a third 700-sample pulse in ``radartrain`` came out 3 samples off on the RTL and was left out).
- Mutants that survive the sign-off draw are listed in ``tb/mutants.rst`` with a test that now catches each or the reason why no bench run can reach it. The draw at ``1941cf9`` leaves 11, 12 and 108 (answered in earlier draws) and 29, the reference memory's gate enable stuck at 1, which changes only power. From run 013 the macro clock monitor (``tb/macro_clock_monitor.sv``, an extra bench) catches mutant 29 (93.3% and 95.0%); a release run counts the locked bench only, on which it survives. Release 1.3's draw of the patched RTL leaves 11, 12 and 109 in its first pass (run 015, 93.3% and 95.0%), and 29 as well in its release run (run 016, 90.0% and 95.0%).
- The macro clock monitor binds into the four macro models and runs only in the coverage and mutant checks, not in the bench and gatesim checks, so it is never run on a netlist.
- Four lines and a few branches stay uncovered: two same-cycle coincidences in ``capture_buffer.sv`` and ``pulse_classifier.sv`` that the bench cannot time, the default arm of a state case, and counter saturation at 2^32.
- The bench's RTL runs took 41.4 s in release 1.3's release run (run 016) and 42.3 s in its first pass (run 015), and 47.7 s in run 014's release run, with a CI run beside it (39.0 s in run 013's second first pass, 38.0 s in run 012's release run, 58.8 s in run 010's), against an aim of 40 s (``signoff`` notes that over 40 s makes gatesim and mutants slow); the time varies with the machine's load. With release 1.4's tests they took 109 s in run 017's first pass, with the sign-off run's other checks beside them, on a machine that routes about half as fast as run 016's. With release 1.5's tests, which join two cases of about 300 us each to existing runs, they took 145 s in the function checks at ``2cce225`` beside the layout flow.
- The scan-shift simulation and bench run ``scanmode`` have no delays, so they show function only. Shift timing at 100 MHz is judged by ``signoff`` in mode ``shift``.

Hand-off views, power and integration
-------------------------------------

- The power figures rest on the kit's fakeram Liberty, which has a typical view only and charges a fixed energy per clock edge, and on the specification's fixed macro power, so they are estimates.
- Scan chains can end on register-port flops, so their ``scan_out`` bits cross from ``reg_clk`` in mode ``func`` (releases 1.1 and 1.2: chain 4). The crossing is listed by pattern with its reason (the port is idle in that mode) and is not verified by ``signoff``.
- The hand-off Liberty models carry no derates and no minimum clock-to-output, because ``write_timing_model`` writes neither. One nominal SPEF serves every corner, because the kit's extraction rules hold one model.
- Static IR drop is fed at every M9 strap, the default of ``signoff``, and not at bump positions.

Clock tree and timing
---------------------

- The capture banks' clocks lead their flops by 21 to 51 ps where the scheduled branch aims at 100 ps, because no earlier tree net lies within the branch's reach; their hold is repaired with buffers instead.
- Every SPEF that the flow reads comes from ``flow/extract.tcl`` in a session of its own. The flow's SPEF read shift hold up to 5.5 ps better than sign-off's parasitics (run 009, mode ``shift`` at TT), so the ECO keeps margins of 5 ps (``func``) and 10 ps (``shift``).
- In run 013 the routed ``capture_tready`` wire from the port's buffer to the readout logic, about 166 um, took 90 ps with a repeater and 106 ps without, where release 1.1's route of the same net took 64 ps; why the router's layers differ was not found. The ECO's func round therefore delays the clock of the flops that capture a failing input-port path with one buffer on their leaf net (useful skew): in run 013 two buffers moved three capture hold-off counter flops about 15 ps later, toward the mean arrival that the port budget counts from.
- The flow's extraction and sign-off's parasitics can disagree on a slew by a few ps: run 013's shift round read no slew over 320 ps where ``signoff`` read 323.5 ps. The shift round now mends slew within a 10% margin in every run.
- ``scripts/read_corner.tcl``, the timing session of the layout checks, ``make output-hold`` and the views, read the SDC before the parasitics until ``7365367``, so the SDC chose its reference register (nearest the mean clock arrival) on arrivals without wires, and port paths read a few ps off ``signoff`` (a ``capture_tready`` path at 6.3 ps where ``signoff`` reads 10.5). Now it reads the SDC after them. Release 1.2's release run made its layout checks with the old order; on its database the new order gives the same skew, insertion delay and macro clock table rows, and moves the output hold figure from 36.4 to 33.3 ps. Release 1.0's and 1.1's output hold figures (45.4 and 55.0 ps) were read in the old order and not again.
- In run 017 the worst setup paths end at the mark map's partial sums (``u_classifier.u_map.partial``). Their start, a flop that synthesis left unnamed (``_245085_``), reaches its loads through a chain of 14 buffers that each drive 10 loads (about 560 ps at SS), and its clock arrives 62 ps after the capture clock. The setup swap stage took the path from -0.2 to +11.3 ps with 39 cells in SLVT; the chain itself stays, and why the repair built a chain instead of a tree was not looked for.
- ``flow/eco.tcl`` and ``flow/report.tcl`` also read the SDC before the parasitics, so the ECO repairs port paths on budgets a few ps off ``signoff``'s (the final report read +10.30 ps where ``signoff`` reads +10.48 in release 1.2). The func round's setup margin of 30 ps covers the difference.

Layout flow and ECO
-------------------

- The ECO's func round times the nets that its repairs change on placement estimates under the routed SPEF; before run 013 it timed them on wire-load models, which read a new 80 um wire at 15 ps where the route gave 57 ps. A placement estimate can still read a long routed wire several ps short (48.5 against 56.6 ps in run 013), so the round repairs setup to 30 ps.
- A metal-only change's detailed route can stop with DRT-1231 on a pin of a net that the change did not touch (run 013: a branch of ``scan_enable``); ``eco/rehearsal.sh`` then routes that net again too, so the router moves wires of nets outside the change, which ``eco/compare_nets.py`` lists.
- The ECO routes every net again (about 30 minutes a round on 14 threads in run 014, and 68 to 76 minutes on run 017's slower machine), because routing only the changed nets stopped the router (DRT-1231, run 008) on a pin of an unchanged net; the cause inside the router was not found. So neither round's repair sees the route that it makes: in run 017 the shift round's route left mode ``func`` at -0.2 ps at SS. The setup swap after the routing repair (``flow/setup_swap.tcl``) mends such a remainder by swapping cells to SLVT only; a remainder that the swap cannot reach is printed by the stage and left to the final report and ``signoff``.
- Global route's incremental route after the repairs ended with overflow in run 009 where a fresh route of the same placement had none; the stage now routes the repaired placement again from scratch, and where the incremental overflow lay was not found.
- Every one of the worst 20 setup paths passes within 0.3 to 5.8 um of a spare cell (``make spare-paths``, run 014's database), as every cell lies within 18.8 um of a cluster by plan. What the paths would give without the spares was not measured.
- A stage's digest holds the paths of its inputs, so a copy of ``build/flow`` under another name rebuilds from synthesis.
- The spare stage adds clusters until every cell of the global placement lies within 20 um of one, and the stages after it move cells and add buffers, so a cell can end just outside that reach: in run 020 a buffer (``_208874_``) lies 20.06 um from the nearest cluster centre, and ``make check-spares`` fails (``tb/pending``).
- The spare checks call a spare used when its output drives a load other than a flop's SI. They look at direct loads only, so a spare flop whose QN reaches an SI through a buffer counts as used and then fails on its tied D.
- Release 1.3 was a metal-only change on release 1.2's spares, and its weaknesses (the spread of its 161 spares, its load-estimated buffering, its crossing entry by the pattern ``spare_*_flop_*``) belong to that layout, which stays signed off at ``38b7115``.

Tools and machine
-----------------

- Yosys overflowed its 8 MB stack in ``OPT_CLEAN`` twice (run 008, and the mutant check of run 011's first pass) and passed on the same input on retry. The sign-off and CI scripts now raise the stack to 1 GB, and the mutant check has passed under it in every run since (runs 011 to 014); that does not show that a fault this rare is gone.
- Memory stopped three runs in release 1.2's release work, each beside a sign-off run: the kernel stopped run 014's first detailed route beside run 013's second first pass (it was started again alone), and a hand-run watchdog outside the repository stopped the rehearsal twice when free memory fell under 2.5 GB beside run 014's sign-off, to protect that run; the rehearsal then ran beside the layout checks only.
- The ECO's detailed route peaks near 33 GB, so it must not share the machine's 48 GB with another large run (a hand run of run 011's shift round was stopped by the kernel for memory).
