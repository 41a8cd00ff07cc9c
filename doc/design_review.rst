Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below came with a failing case, and the specification carries every fix. A second review of the plan added findings R9 to R11, and the second design review of the specification added R12 to R14. R15 to R19 are kinds of radar pulse that release 1.4's design, or a first version of release 1.5's, dropped as cellular, all mended in release 1.5. R20 to R22 are faults of the prefix decision that release 1.5 first shipped at ``5696ade``: two kinds of radar pulse that it dropped and one kind of burst that it reported, also mended in release 1.5. The last column names the test or run that covers the finding. Where that run is not yet passing, ``signoff/pending`` lists it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Every reference starts with a full window, which takes LANES / 8 reads from a memory that is busy in every cycle. With 72 switches per batch the array needs about 4,128 cycles against 3,906 at 30 lanes and falls behind.
     - high
     - Head registers reload the window in one cycle, the sub-bands run in the order 0, 2, 4, 6, 1, 3, 5, 7 across different window memories, and the next head is prefetched.
     - bench run ``workload`` (``FIGURE array_idle_cycles`` at least 1) and run ``burst+backpressure``
   * - R2
     - The envelope taken after the second halfband sees only the centre 6 MHz, so a pulse 6 MHz off centre gets no descriptor.
     - high
     - The envelope and the capture use the 30.72 Msps ingress samples.
     - workload pulses near the sub-band edges, reported and captured (runs ``workload`` and ``capture``)
   * - R3
     - A freeze at the label keeps t + 47 to t + 80 us, long after the pulse was overwritten.
     - high
     - A descriptor write freezes its sub-band provisionally, and the label keeps or releases it.
     - run ``capture`` (one freeze kept and read out, one released)
   * - R4
     - A 90 us workload ends before its pulses are judged, so the comparison passes with few reports.
     - high
     - The workload feeds 90 us after the fill time and runs until every pulse of the window is judged.
     - run ``workload`` and the goals on ``bench_ingress_beats``, ``bench_dropped_beats`` and ``bench_array_idle_cycles``
   * - R5
     - The shipped memory models OR each write into the old word, and the 64x28 ships none.
     - high
     - The project's own models replace the word and give unknown data without a read.
     - run ``registers`` (write after write on the reference and tree memories) and the workload past one wrap of every ring
   * - R6
     - A synchronous reset behind a clock gate enabled only by its load never sees an edge, so ``report_tvalid`` keeps its power-up value.
     - high
     - Every clock gate's enable includes its domain's reset.
     - the four-state reset simulation and gate-level simulation from an all-ones start
   * - R7
     - A core reset in mid-readout drops ``capture_tvalid`` without ``capture_tlast``, and a core reset during a read returned 0 with a normal acknowledge.
     - medium
     - ``capture_tuser`` carries the sub-band, the integration notes give the DMA's realignment, and the core's read-data register has no reset.
     - run ``resets`` (core reset in mid-readout and in each phase of a register read)
   * - R8
     - A tree rewrite in mid-traffic mixes old and new nodes and can loop, and a reference rewrite spans two batches of mixed taps.
     - medium
     - ``TREE_HOLD`` pauses the walk, and a walk that it stops starts again from node 0 when the bit clears. A 16-node limit ends every walk. ``ARRAY_DISABLE`` stops the array, and the classifier keeps every skipped batch of the last 16 and the latest one before them, so bit 52 covers every episode.
     - runs ``registers`` (rewrites under hold and disable), ``looptree+longpulse``, ``scanmode+maskflow+treehold`` (hold and rewrite swept over ten walks) and ``refreeze+wordend+episodes`` (two episodes)
   * - R9
     - The prefix metric normalised by the power of the current window only. A strong pulse stored at the lag against quantized noise gave a ratio of 5.4 where a perfect prefix gives 1, so the pulse was taken for a symbol and dropped.
     - high
     - The squared correlation is compared with the threshold times the square of the two windows' mean power, so the metric cannot exceed 1 and stays far below it when one window is quiet. Both windows of the main lag must hold a mean ``|x|^2`` of 4, so that sparse quantized noise cannot line up with a pulse.
     - runs ``tone+longtone`` (strong short pulse reported) and ``resets+sparse`` (60-sample tones against sparse noise at ``PREFIX_SHIFT`` 9)
   * - R10
     - An unmodulated pulse longer than N + W correlates coherently at lag N, passes the 60 kHz test from sample 137 on, and is dropped as cellular.
     - high
     - A control lag of 3N/8 is tested over the same window at a quarter of the threshold, because a tone clipped to 4 bits correlates unevenly from lag to lag, and a symbol passes only when the control lag does not.
     - run ``tone+longtone`` (30 us unmodulated pulse, clipped tones of 30 and 60 us reported, and a symbol of every LTE and NR numerology, centred and off centre, dropped)
   * - R11
     - An LTE burst at +5.5 to +9.5 MHz of a sub-band is removed by the second halfband, so neither correlator sees it and its envelope pulse is reported as a radar.
     - high
     - The prefix correlator takes every fourth ingress sample, quantized without filtering, and keeps its lags after folding. The sync array keeps the halfband output.
     - run ``offcentre`` (no report for the burst), and run ``burst+backpressure+offburst`` for bursts of three 60 kHz symbols 5.5 to 9.5 MHz off centre (R22)
   * - R12
     - An OFDM burst whose power sits near the pulse threshold ended a pulse at its first sample below K_off, so a pulse started about every four envelope samples, about 154 descriptors per sub-band in 80 us. Two such sub-bands overflowed the 256-entry descriptor memory, and radar descriptors of every sub-band were lost.
     - high
     - A pulse ends only after 12 samples in a row below K_off, or at the width limit. The closing run is left out of the width, and the peak and the coincidence mask take only the start and the samples above K_off.
     - bench run ``nearfloor``
   * - R13
     - A cellular pulse froze its sub-band's capture at t = 0 and released it at 80 us, and a radar pulse ending at 90 us froze it again. The record held 10 us of new samples and 23 us from before t = 0, read out as one packet with an unmarked gap. ``CAPTURE_TRIGGER`` at 90 us did the same.
     - medium
     - After a release the sub-band is held off until 128 new words have been written. A descriptor or trigger in the hold-off freezes nothing in that sub-band.
     - bench run ``refreeze``
   * - R14
     - The core reset's minimum of 8 cycles of clk was shorter than one register handshake. A core reset just after the register-port side sampled the acknowledge left the request high, and the core served it a second time after the reset, reading the register's reset value or repeating the write.
     - medium
     - ``rst_n`` lasts at least 20 cycles of clk and four cycles of ``reg_clk``, which outlasts an answered request when ``reg_req`` falls within one cycle of ``reg_ack``. ``reg_rst_n`` lasts at least 1,000 cycles of ``reg_clk``, which covers the longest core access and its handshake.
     - bench run ``resetlength``
   * - R15
     - A tone of amplitude 6,000 at +0.31 MHz in sub-band 0 from t = 2,000 to 2,921 (30 us), at the standard register values and 250 LSB rms of noise, with the sync array enabled. Clipped to 4 bits, it correlates with the LTE reference of NID2 2 over the whole reference, reaches a metric of about 1,150 at m = 245 against the threshold of 1,024, and [245, 756] is marked as cellular, so the pulse is dropped. Tones of 15, 30 and 60 us near the centre of any sub-band are dropped the same way by LTE and NR references, which breaks R10.
     - high
     - A detection also needs 16 metric >= 7 E and 8 E_j >= E for each quarter j, with E the sum of ``|xI| + |xQ|`` over the window of the batch's first output. A sync symbol's metric comes near E, a tone that fills the window stays at a small part of it, and a shorter tone leaves a quarter of the window with noise alone.
     - bench run ``synctone`` (24 tones of 15, 30 and 60 us at up to +-1.23 MHz, all reported), and run ``workload`` for the sync symbols that are still dropped
   * - R16
     - Pulses of 60 ingress samples, a tone of amplitude 6,000 at 0.12 cycles per sample, every 1,024 samples (33.3 us) in sub-band 1. The 30 kHz numerology's main lag holds one pulse in its window and the one before in its lagged window, passes, and its control lag holds noise and fails, so the train is marked as cellular and every pulse is dropped. Trains every 512 and 2,048 samples fail the same way.
     - high
     - A pass counts only where the span of windows from the lagged window to the window is even: no window holds less than W 2^j while another holds at least R W 2^j (R = 8, and 4 for 15 kHz from R21). Inside an OFDM symbol every window holds the symbol's power, and between two pulses some hold noise alone.
     - bench runs ``pulsetrain`` (trains every 512, 1,024, 2,048 and 1,044 samples, chirped trains, all reported, and NR bursts still dropped) and ``radartrain``, and runs ``tone+longtone``, ``offcentre`` and ``carriers`` for the bursts that are still dropped
   * - R17
     - Tones of 150 ingress samples, amplitude 6,000 at 0.1 cycles per sample, every 1,024 samples in sub-band 0, at 250 LSB rms of noise. The 15 kHz numerology's window and lagged window hold pulses 2 and 0, and the window at its control lag holds the end of pulse 1, so a test of that one window let the pair through, and the train was dropped. Trains every 683, 341 and 408 samples, wider pulses every 1,024 and 2,048, and 60-sample pulses every 512 at 300 LSB rms, where the main lag passes on the pulses' first samples, failed the same way.
     - high
     - The span test of R16 looks at every window between the two, not one, and it compares windows with each other, so a pair of pulse edges is judged against the full windows of the pulses beside them.
     - bench run ``radartrain`` (all trains reported, and the bursts of its last sub-band still dropped)
   * - R18
     - A tone of amplitude 6,000 at 0.05 cycles per sample from t = 2,000 to 2,921 (30 us) in sub-band 0, multiplied chip by chip by the Barker 13 code. The 60 kHz numerology's two windows each lie inside one chip and pass, and its control window spans a phase step, so the control lag fails and the pulse is dropped. Pulses of 30 and 60 us with Barker 13 or 31-chip codes were all dropped.
     - high
     - Even passes form groups, and a group with a clean pass in its first 2W samples decides D samples after its start (120, 239 or 144). A phase-coded pulse passes the control lag at the main lag's test in places, and an OFDM symbol only by chance, so the group detects only while its count of such passes stays under K (from R20). The judge waits for e + 692 instead of e + 548, because a 15 kHz decision lags its pass by up to 144 samples.
     - bench run ``codedpulse`` (Barker 13 and 31-chip pulses of 30 and 60 us, all reported, and a burst still dropped)
   * - R19
     - A chirp of amplitude 6,000 rising from -0.15 to +0.45 MHz over t = 2,000 to 4,999 (98 us) in sub-band 0. The LTE reference of NID2 2 reaches a metric of about 2,730 at m = 666 against E of about 5,940, above 7/16 of E, with every quarter above E / 8, and the pulse is dropped. Chirps of 60 to 120 us across up to 0.8 MHz near the centre were dropped in 3 or 4 of 24.
     - high
     - A detection also needs a metric at least 5 times the metric 8 outputs before or after it in the batch. A sync symbol's correlation falls to its first null about 8 outputs from its peak, while a slow chirp's stays within a factor of about 3 there.
     - bench run ``slowchirp`` (all chirps reported, and an LTE sync burst still dropped)
   * - R20
     - A tone of amplitude 6,000 at 0.05 cycles per sample from t = 2,000 to 2,920 (30 us) in sub-band 0, multiplied chip by chip (29.7 samples a chip) by the 31-chip maximal-length sequence of x^5 + x^2 + 1, at the standard values and 250 LSB rms of noise. The 60 kHz numerology's main lag passes from n = 710 to 723, a control window straddles a chip step at n = 714, and the pulse ends at n = 730, so fewer than four even passes follow in [728, 830]. The group detects at n = 830, marks [578, 723], and the pulse is dropped. In a study with the model over four noise seeds, that decision dropped 71 of 248 pulses of 30 and 100 us with the code in each of its 31 shifts, and 13 of 96 pulses of 30 to 120 us with random 31-chip codes.
     - high
     - The group's evidence of a pulse is the strong count, which counts strong control passes back from the group through the pulse, with halving once every N samples and a reset at a window below the floor. It no longer rests on even passes after the group, which need not follow where a stretch of passes at lag N starts less than 2W before the pulse ends.
     - bench run ``nearfloor+floor+codedtail`` (14 pulses of 30 and 100 us with the sequence in seven shifts, all reported, and NR bursts still dropped), and run ``scanmode+maskflow+treehold+codedpulse``
   * - R21
     - Tones of 60 ingress samples (2 us) at 0.1 cycles per sample, amplitude 1,300 (11.3 dB over 250 LSB rms of noise), every 2,048 samples in sub-band 0. At n = 1,021 the 15 kHz window holds the start of pulse 1 (P 303, 8.4 W) and the lagged window that of pulse 0, so the main lag passes. The span's windows hold 49 (1.4 W) to 519 (14.4 W), and no pair of bounds W 2^j and 8 W 2^j lies between them, so the span is even and pulses 0 and 1 are dropped. In a study with the model over six noise seeds, that decision dropped 57 of 72 such pulses every 66.7 us, 18 of 144 every 33.3 us and 32 of 216 every 22.2 us.
     - high
     - The 15 kHz span bounds are W 2^j and 4 W 2^j, so a span whose windows differ by a factor of 8 or more is always uneven. A 2 us pulse fills only part of a 36-sample window, while the 9- and 18-sample windows of an OFDM symbol fluctuate too much for a factor of 4.
     - bench run ``looptree+longpulse+weaktrain`` (34 pulses of 2 us at 11.3 and 12.6 dB every 66.7, 33.3, 22.2 and 42.3 us, all reported, and NR bursts still dropped)
   * - R22
     - Bursts of three NR 60 kHz symbols (548 ingress samples each) with random QPSK from +5.5 to +9.5 MHz, peak 3,500, at ``PREFIX_SHIFT`` 7 and 250 LSB rms of noise. Five chance even passes inside symbol 1 cancel the group of symbol 0's prefix, and chance passes less than N before the groups of symbols 1 and 2 keep them from having candidates, so nothing is detected and the burst is reported as a pulse. In a study with the model over 120 noise seeds, that decision reported 27 of 120 such bursts of two symbols at ``PREFIX_SHIFT`` 7, where release 1.4's decision reported 8.
     - high
     - Even passes no longer cancel a waiting group, and a group no longer needs to start more than N after the previous one. Only strong control passes, which a burst's 9-sample windows pass far less often than the main lag's chance passes, end a group's wait without a detection.
     - bench run ``burst+backpressure+offburst`` (16 such bursts at ``PREFIX_SHIFT`` 7 and 8, all dropped)
Checked and found sound in the first review: the macro area (15,186 um2), the south and west pin counts, the 236 taps per cycle, the reference memory (240 of 256 words), the delay lines, the window capacity, the capture depth, the drain up to 32 lanes, the ingress budget, the reference broadcast, the macro hold with an early macro clock, the hold-buffer area and the macro power total (26.8 mW).

Release 1.3 review
------------------

A review of the plan for release 1.3 (``REPORT_MASK`` and a new ``ID`` on release 1.2's spare cells, with the RTL and bench changes kept as patches in ``eco/report_mask`` and a sign-off configuration of their own) found five more cases. Its findings are numbered within that review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R9
     - The ``registers`` test writes all ones to ``0x000B`` as an unlisted address and expects 0, and checks ``ID`` against ``0x52534401``. On the new RTL the read gives ``0xFF``, ``ID`` differs, and all eight sub-bands stay masked, so the same run sees no report and fails.
     - high
     - The bench patch changes only the ``ID`` value and moves ``0x000B`` from the unlisted addresses to the read-write table, restored to 0 before the test goes on.
     - the patched bench on the patched RTL (``bench``) and on the metal change's netlist (``gatesim``) in run 015's sign-off run
   * - R10
     - The bench has twelve runs, the most that the sign-off command accepts, and its RTL runs take about 48 s against an aim of 40 s. A new run fails the design check, and a long masked workload slows gate simulation and mutants.
     - medium
     - New tests join existing runs as ``+`` lists, with a budget of 3 s for all of them (about 1.6 s, measured run against run).
     - the ``design`` check and the bench's run times in run 015's sign-off run
   * - R11
     - The read data into ``core_read_data`` was the worst endpoint at placement and failed in an early final stage, and the flow gave it its margin by resizing, which a metal-only change cannot do. One spare gate and its detour can take that margin.
     - medium
     - Release 1.3's patch joined the bits of ``ID`` and ``REPORT_MASK`` to the read data on its way to the register port, behind decodes that loaded with the held address. Those decodes were reset by a core reset, so a read that met one returned ``0x52534401`` or 0. In the rebuilt layout both registers are read through the bank's read multiplexer into ``core_read_data``, which has no reset.
     - setup at SS in run 015, and run ``resetlength+maskfull+readreset`` (reads of ``ID`` and ``REPORT_MASK`` with a core reset swept over them)
   * - R12
     - A configuration that includes the main one inherits its ``design`` and ``files.synth``, because included files add up and cannot override each other, so the checks would judge the unpatched design. Under the main configuration's name, a recorded pass would also overwrite release 1.2's figures.
     - high
     - The main configuration's checks move to ``signoff/radar_detector.common.toml``, which takes the design, the synthesis netlist and the layout from ``[vars]``. ``signoff/radar_detector.toml`` sets them for release 1.2, and ``signoff/radar_detector_eco.toml`` sets them for the change under the name ``radar_detector-eco``, which keeps its own rows in ``runs/signoff.csv``.
     - the ``lock`` and ``design`` checks of the ECO's configuration, and its rows in ``runs/signoff.csv``
   * - R13
     - CI runs coverage and mutants on the base only, whose RTL no longer changes, and a clean clone holds no patched copy, so the ECO's design check fails for a missing file.
     - high
     - CI writes the patched copy first (``make eco-source``) and runs the function checks on the ECO's configuration. The base keeps its ``lock`` and ``design`` checks, the flow through global placement and the early check.
     - a clean-clone run of ``.ci/run``
