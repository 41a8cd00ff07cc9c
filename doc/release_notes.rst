Radar detector release notes
============================

Release 1.5
-----------

Release 1.5 of ``radar_detector`` mends five kinds of radar pulse that release 1.4 dropped as cellular, in the sync array's and the prefix correlator's decisions, and three faults of its own first prefix decision. The mends change the RTL, so the layout is built again from synthesis. The mended netlist needs 56.65% of release 1.1's core (run 019, ``runs/019-rebuild.rst``), so release 1.5 takes a new outline of 388.80 x 196.56 um (76,423 um2), sized at 53% for it, with the same pin order. Its layout (run 020, ``runs/020-rebuild.rst``) reached GDS with every timing check of the flow met, but its first pass did not finish and its spare check misses the reach of 20 um by 0.06 um, so release 1.5 is not signed off yet. Release 1.4's release run will not be made, because release 1.5 replaces its layout.

What changed and why
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - mend
   * - Clipped tones of 15 us and longer near a sub-band's centre were dropped as primary-sync symbols, because the sync array compared ``|c_re| + |c_im|`` with an absolute threshold, and a tone that the 4-bit quantizer clips correlates with a sign reference over the whole reference.
     - A detection also needs 16 metric >= 7 E and 8 E_j >= E for each quarter j of the window, with E the sum of ``|xI| + |xQ|`` over the window of the batch's first output (specification, Sync correlator array). The new unit ``sync_energy`` sums the first lane's samples by quarter.
   * - Slowly chirped pulses of 60 us and longer near a sub-band's centre were dropped as primary-sync symbols, because they reach a metric near half of E against the LTE sign references, as an LTE sync symbol in a wide carrier does.
     - A detection also needs a metric at least 5 times the metric 8 outputs before or after it in the same batch. The threshold compare holds the last eight metrics and decides each output when the output eight lanes later drains, so its marks and judged reports leave eight cycles later.
   * - Radar trains whose interval is N of a numerology (16.7, 33.3 and 66.7 us), N/2, N/3 or N/5, including chirped trains and the pulses' edges near 1 LSB rms of noise, were dropped as cellular, because two pulses pass the main lag as a prefix and its copy do.
     - A pass counts only where the span of W-sample windows from the lagged window to the window is even: no window holds less than W 2^j while another holds 8 W 2^j or more (specification, Cyclic-prefix correlator). Inside an OFDM symbol every window holds the symbol's power.
   * - Phase-coded pulses of 30 us and longer were dropped as 60 kHz and 30 kHz symbols, because their phase steps made the control lag fail.
     - The even passes form groups, and a group with a clean pass in its first 2W samples decides 120, 239 or 144 samples after its start. It detects only while its count of strong control passes (the control lag passing the main lag's test) stays under 6, or 10 for 60 kHz, up to 2W + Nc after its start. The count runs back through the pulse, halved every N samples and cleared by a window below the floor. A phase-coded pulse passes the control lag at that test wherever its code leaves both windows in step, an OFDM symbol only by chance.
   * - Release 1.5's first prefix decision (``5696ade``) judged a group by the even passes after it. A phase-coded pulse whose last stretch of passes at lag N starts less than 2W before its end has none there, so such pulses were still dropped.
     - The strong count above replaces the even passes after the group, and it counts back from the group.
   * - Release 1.5's first prefix decision cancelled a waiting group at four even passes, and gave no candidates to a group less than N after the previous one. Chance passes of the 60 kHz numerology's 9-sample windows inside a burst did both, so bursts of 60 kHz symbols 5.5 to 9.5 MHz off centre were reported as pulses.
     - Even passes no longer cancel or block a group. Only the strong count ends a wait without a detection.
   * - Trains of 2 us pulses 11 to 13 dB over the noise, every 22.2 to 66.7 us, were dropped, because such a pulse fills a 15 kHz window only to about 8 W to 16 W against about 1.2 W to 1.5 W of noise, and the span test needed a factor of 16 to be sure of an uneven span.
     - The 15 kHz span bounds are W 2^j and 4 W 2^j, so a factor of 8 is enough there. The 30 and 60 kHz numerologies keep W 2^j and 8 W 2^j.

The prefix decision now lags its pass by up to 144 samples, so the judge waits until the prefix correlator has reported e + 692 instead of e + 548, and a pulse is reported about 90 us after it ends instead of 80 us. The quiet test of the control window, which release 1.5 first had for trains at N, is replaced by the span test. Each prefix detection now marks one span per group of passes, so ``PREFIX_DETECTS`` counts groups, and ``SYNC_DETECTS`` and ``PREFIX_DETECTS`` count fewer detections on tones, pulse trains, coded pulses, chirps and noise.

Each mend has a test that fails on release 1.4's design and passes on release 1.5's. The failures below are from Verilator runs of release 1.5's bench on release 1.4's RTL (``16af91a``):

==============  =====================================================  ==================================================================================
test            run                                                    what fails on release 1.4
==============  =====================================================  ==================================================================================
``synctone``    ``resetlength+maskfull+readreset+minlevel+synctone``   all 24 tone reports missing, and 2,987 sync detections where none is expected
``slowchirp``   ``capture+mask+slowchirp``                             all 8 chirp reports missing, and 6,485 sync detections where 2 are expected
``pulsetrain``  ``registers+pulsetrain``                               train reports missing from the first one on
``radartrain``  ``resets+sparse+radartrain``                           all 46 train reports missing, and 2,366 prefix passes counted where the model has 7 groups
``codedpulse``  ``scanmode+maskflow+treehold+codedpulse``              all 14 coded-pulse reports missing, with 418 sync and 399 prefix detections where the model has 0 and 7
==============  =====================================================  ==================================================================================

The three mends of the first prefix decision have tests of their own, which fail on that decision's RTL (``5696ade``) in a bench run of the new bench and cases (``signoff run ... --only lock,design,bench``):

==============  ======================================  =============================================================================
test            run                                     what fails on ``5696ade``
==============  ======================================  =============================================================================
``codedtail``   ``nearfloor+floor+codedtail``           4 of 14 coded-pulse reports missing, 13 prefix detections where the model has 9
``weaktrain``   ``looptree+longpulse+weaktrain``        12 of 34 train reports missing, 12 prefix detections where the model has 8
``offburst``    ``burst+backpressure+offburst``         a burst of sub-band 5 reported, 32 prefix detections where the model has 38
==============  ======================================  =============================================================================

With its own mend taken out of the model, each of the cases ``radartrain``, ``codedpulse`` and ``slowchirp`` loses pulses, and with one of the other mends taken out it loses none. ``pulsetrain``, ``radartrain``, ``codedpulse`` and ``slowchirp`` also show that NR bursts of 30 kHz, centred, and of 60 kHz at +5.5 to +9.5 MHz, and LTE symbols with their sync symbol, are still dropped, and ``workload``, ``tone+longtone``, ``offcentre`` and ``carriers`` that every burst of the earlier cases still is. Case ``weakbursts`` (run ``offcentre+weakbursts``) holds single sync symbols 1 to 7 dB below the noise at thresholds near their metrics, so that both detection counters depend on every bit of the window energy and on the rounding of the prefix samples.

The bench's prefix markers, a block of samples and its copy N later, were such a pulse pair, so the windows at their control lag now hold samples of alternating sign.

Release 1.4
-----------

Release 1.4 of ``radar_detector`` is the block at commit ``16af91a``, laid out from synthesis in release 1.1's outline in a clean clone with an empty build folder and signed off by its first pass, ``SIGNOFF_FLAGS=--record SIGNOFF_RUN=017 make signoff`` (run 017, ``runs/017-rebuild.rst``), which ran ``signoff run signoff/radar_detector.toml -j 12 --record``. The sign-off run ended ``SIGNOFF PASS`` with 28 checks passed, none failed, and ``record`` wrote its 18 main figures to ``runs/signoff.csv``. Its hand-off views passed 26 of 26 steps (``doc/views_manifest.rst``). Its release run (``--release``) has not been run yet, so release 1.3 stays the last release that passed the release bars.

==================  ==============================================================
item                release 1.4, run 017
==================  ==============================================================
setup               +11.3 ps in mode ``func`` at SS, after the setup swap of 39 cells to SLVT
hold                +3.3 ps at FF (capture bank 0, ``wd_in[84]``)
power at TT         116.2 mW over the workload window, against the goal of 141.5 mW
cells               139,700 synthesized, 155,040 in the final database, 16.2% SLVT
die                 71,029 um2, release 1.1's outline and pin order
spares              1,793 cells in 99 clusters, none used (releases 1.2 and 1.3: 1,810 in 100; the spare stage adds a cluster for each cell that lies over 20 um from the grid's clusters, so the count follows the placement)
bench               16 of 16 runs; coverage 99.6% of lines and 99.4% of branches; mutants 90.0% and 90.0%
==================  ==============================================================

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 1.3 broke seven rules of the requirements and of its own specification. Each was mended in the RTL, the specification, the model, the cases and the bench, and the layout was built again from synthesis, because the mends add 646 cells and change the prefix correlator's arithmetic, which no metal-only change on the spares could cover. ``REPORT_MASK`` and ``ID`` (still 0x52534402) behave as in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - mend
   * - The noise floor never trained from reset and never followed a rise of the noise.
     - The first 64 samples after a core reset train the floor as their mean and start no pulse, and from sample s + 1,024 of a pulse on the floor follows the envelope.
   * - Radar pulses were dropped by chance prefix detections against quiet samples.
     - The main lag passes when 1024 ``|C|^2`` > T (P + Q)^2 with P and Q at least 4 W, so a strong pulse against quiet or sparse quantized samples cannot pass.
   * - Clipped tones of 30 to 60 us were dropped as cellular symbols.
     - The control lag passes at a quarter of the threshold, so a clipped tone that passes at N passes there too.
   * - ``TREE_HOLD`` during a walk let the walk finish on the new tree.
     - A walk that the hold stops starts again from node 0 when the bit clears.
   * - Bit 52 was clear on pulses that an earlier ``ARRAY_DISABLE`` episode skipped.
     - The classifier keeps every skipped batch of the last 16 and the latest skipped batch before them.
   * - Reads of ``ID`` and ``REPORT_MASK`` met by a core reset returned 0x52534401 and 0.
     - Both registers are read through the bank's read multiplexer into ``core_read_data``, which has no reset.
   * - A register-port reset changed the held access while the bank took it.
     - ``core_write``, ``core_address`` and ``core_write_data`` have no reset and load only with a new request.

Software that depends on the old behaviour should note three visible changes. A pulse that starts in the first 8.3 us after a core reset is not detected. A pulse longer than 1,024 samples (133 us) is closed once the floor has risen to its level. The prefix correlator detects fewer symbols on windows of sparse or weak samples, so ``PREFIX_DETECTS`` counts less on noise.

Each mend has a test that fails on release 1.3's design (release 1.3's RTL with its patches) and passes on release 1.4's:

=======================  ==============================================  ==================================================================
test                     run                                             what fails on release 1.3
=======================  ==============================================  ==================================================================
``floor``                ``nearfloor+floor``                             all 16 tone reports after reset and after the noise rise missing
``sparse``               ``resets+sparse``                               a 60-sample tone against sparse noise dropped as cellular
``longtone``             ``tone+longtone``                               seven clipped tones of 30 and 60 us dropped as cellular
``treehold``             ``scanmode+maskflow+treehold``                  labels 0x81, 0x83, 0x88 and 0x8B from a mix of two trees
``episodes``             ``refreeze+wordend+episodes+older``             nine reports without bit 52 after the second episode began
``readreset``            ``resetlength+maskfull+readreset+minlevel``     reads of 0x52534401 and 0 for ``ID`` and ``REPORT_MASK``
held access monitor      extra bench, ``resetlength``                    the held access changed while the bank saw the request
=======================  ==============================================  ==================================================================

``longtone`` also shows that one symbol of every LTE and NR numerology, centred and at +5.5 to +9.5 MHz, is still dropped. ``older`` tests the skip map's older skip, and ``minlevel`` the envelope at the start threshold (``tb/mutants.rst``).

The layout flow gains one stage. Each ECO round routes every net again, so neither round's repair sees the route that it makes, and run 017's shift round left mode ``func`` at -0.2 ps at SS. ``flow/setup_swap.tcl``, after the routing repair, swaps the combinational cells of every path of mode ``func`` below 10 ps to SLVT, which shares their footprint and pins; in run 017 it swapped 39 cells and took setup to +11.3 ps with hold unchanged.

Release 1.3
-----------

Release 1.3 of ``radar_detector`` is the block at commit ``38b7115``. It adds ``REPORT_MASK`` and a new ``ID`` as a metal-only change on release 1.2's database. It is signed off by ``signoff run signoff/radar_detector_eco.toml -j 8 --release`` on the change that a clean clone made on the base that it built from synthesis in an empty build folder (run 016, ``runs/016-release.rst``).

**Release 1.3 meets the release bars.** The release run ended ``SIGNOFF PASS``: 30 checks passed, none failed, and ``antenna``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge. ``frozen`` found no change to release 1.2's base layers, pins, pin order or outline, and the goals on its figures found no cell added, removed, resized or moved. ``lock`` compared the locked bench and cases, and ``record`` compared 20 figures with the first pass's rows in ``runs/signoff.csv``, each equal. ``make signoff`` ended ``10 passed, 0 failed``. The rebuilt base's ``final.odb`` equals release 1.2's, and the change's ``final.odb`` equals the first pass's, byte for byte.

==================  ==============================================================
item                release 1.3
==================  ==============================================================
base                release 1.2's database, rebuilt by ``make`` from the unchanged flow; its ``final.odb`` equals run 014's byte for byte
change              ``eco/report_mask/`` (RTL, model, case and bench patches, and the gate patch on the spares), made by ``eco/report_mask.tcl``
first pass          run 015, ``SIGNOFF_FLAGS=--record SIGNOFF_RUN=015 make signoff`` at ``98b51f5``, with the bench patch that ``22f0540`` commits
sign-off command    ``signoff run signoff/radar_detector_eco.toml -j 8``, name ``radar_detector-eco``
verdict             first pass ``SIGNOFF PASS``: 29 checks passed, ``frozen`` with no cell added, removed, resized or moved; ``record`` wrote 18 figures of ``radar_detector-eco`` to ``runs/signoff.csv``
release run         run 016, ``SIGNOFF_FLAGS=--release SIGNOFF_RUN=016 make signoff`` in a clean clone with an empty build folder, at ``38b7115`` (the base built at ``30abdf0``, with the same inputs); ``SIGNOFF PASS``, 30 checks passed
==================  ==============================================================

What changed and why
~~~~~~~~~~~~~~~~~~~~

The radio controller needs to silence the reports of sub-bands that it does not use. ``REPORT_MASK`` (0x000B, bits [7:0], reset 0) drops a report of a masked sub-band where it enters the report queue, and ``ID`` reads 0x52534402 so that software can tell the two releases apart. The pulse is still judged, its label still acts on the capture, and every counter but ``REPORT_COUNT`` counts as before. The specification (report mask) gives the cases at the edges.

Release 1.2's base layers are final, so the change is made in the metal layers alone, on 161 of release 1.2's 1,810 spare cells, with no cell added, removed, resized or moved. The masks made again are M1 to M7 and V1 to V6. Every base layer, M8, M9, V7, V8 and every pin are release 1.2's, and so are the outline and the pin order.

The patched RTL registers the new decodes and lookups, so that spare RVT x1 gates can meet 1 ns at SS. A report's mask bit is looked up while the walker walks the tree and is taken when it forms the report, and the bits of ``ID`` and ``REPORT_MASK`` join the read data on its way to the register port. The read data's register gets no new gate. The 14 new flip-flops join scan chains 3, 4 and 5.

===========  ========================================
commit       change
===========  ========================================
``21a1732``  The sign-off configuration splits into ``signoff/radar_detector.common.toml`` and one file for each release, so that the metal change is signed off on the patched design under its own name and with ``[frozen]``.
``7432b07``  The scan and spare checks accept the spares that a change uses: a used spare flip-flop must be on a chain, an unused one off them; ``scripts/mask_layers.py`` reports the masks that differ between two GDS files.
``70deb7f``  ``make eco-source``, ``eco-synth``, ``eco-patch`` and ``eco-report`` build the patched copy, its synthesis, the metal change and its timing. ``make signoff`` signs off the change, and ``make signoff-base`` release 1.2 alone. CI checks the patched copy's function.
``fcc51ee``  The patch that meets timing at SS: decodes at the register port, registered lookups and write strobe, and spread nets split behind spare buffers.
``22f0540``  The bench patch's final tests: ``mask``, ``maskfull`` and ``maskflow`` join existing runs.
===========  ========================================

Main figures
~~~~~~~~~~~~

=================================  ====================  ====================
figure                             release 1.2, run 014  release 1.3, run 016
=================================  ====================  ====================
setup, func, SS                    +10.5 ps              +11.1 ps
hold, FF                           +7.3 ps               +7.3 ps
shift setup, SS                    +3,597.1 ps           +3,580.3 ps
power at TT                        115.2 mW              115.2 mW
clock skew (``signoff``, own)      54.4, 62.9 ps         54.4, 62.9 ps
insertion delay, SS                325.4 ps              325.6 ps
IR drop                            1.37%                 1.37%
scan chains                        3,201 to 3,202 flops  3,201 to 3,209 flops
mutants                            90.0%, 95.0%          90.0%, 95.0%
=================================  ====================  ====================

Release 1.3 holds every target of release 1.2 (``README.md``). Figures that moved the wrong way, each within its limit: insertion delay 325.6 ps (release 1.2: 325.4 ps) and the shift setup slack, +3,580.3 ps (+3,597.1 ps). The mutant draw of the patched RTL leaves 11, 12, 29 and 109 alive in the release run, which leaves the extra bench out; ``tb/mutants.rst`` answers each.

Misses
~~~~~~

``tb/pending`` is empty at the release commit. The release run failed no check and no own check missed. The bench's RTL runs took 41.4 s, over the aim of 40 s. The specification states that a report's mask bit is taken when the walker forms the report, and not where the report enters the queue: a report formed before a mask write keeps its old bit while it waits for room (the specification, report mask, gives the reason).

Masks
~~~~~

The masks made again are M1 to M7 and V1 to V6, 13 of the 42 layers of the GDS (``make mask-layers``, run 016). Every base layer (well, fin, gate, active, select, LI, V0, the threshold-voltage layers and the boundary), M8, M9, V7, V8 and every pin and label are release 1.2's.

Hand-off views
~~~~~~~~~~~~~~

The views of run 016's release database were written in the clean clone by ``make eco-views VIEWS_RUN=016 VIEWS_REPORT=build/signoff/eco/report.json`` after the release run, with the clone brought forward to ``75eb74c``, which adds this run's row to ``runs/index.rst`` and its macro clock table to ``doc/`` and changes no input of the flow or of ``signoff``. All 26 steps passed in 683 s: the GDS, the netlists with and without supply pins, the LEF abstract, the SPEF, Liberty at SS, TT and FF each in a session of its own, the SDC by mode, the pin order and the macro clock table. The outline, the pins and the pin order are release 1.2's, and so are the SDC files. Their manifest is ``doc/views_manifest.rst``; it ties the change's database (SHA-256 ``0b34139b...``), the GDS and both SDC files to the release run's report. The large views are built, not committed.

Release 1.2
-----------

Release 1.2 of ``radar_detector`` is the block at commit ``f7a7de9``, signed off by ``signoff run signoff/radar_detector.toml -j 8 --release`` on the layout that a clean clone built from synthesis to GDS in an empty build folder (run 014, ``runs/014-release.rst``). It adds 100 clusters of spare cells to the base layers, so that a change after tape-out can be made in the metal layers alone, and meets every target that release 1.1 met. The function does not change: the bench and its cases are those of release 1.1.

**Release 1.2 meets the release bars.** The release run ended ``SIGNOFF PASS``: 29 checks passed, none failed, and ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge. ``lock`` compared the locked bench and cases, and ``record`` compared 20 figures with ``runs/signoff.csv`` within 2%. ``make signoff`` ended ``7 passed, 0 failed``, and each stage's database that was compared equals the second first pass's byte for byte.

================  ==============================================================
item              release 1.2
================  ==============================================================
commit            ``f7a7de9`` (flow, RTL, bench, constraints, sign-off configuration and ``runs/signoff.csv``); later commits change records and documents, the own timing session's order of reading (``7365367``: the SDC after the parasitics) and add the report ``make spare-paths``
first pass        run 013, ``SIGNOFF_FLAGS=--record SIGNOFF_RUN=013 make signoff`` at ``506d63b`` (its second first pass), ``SIGNOFF PASS``, figures committed in ``runs/signoff.csv`` by ``f7a7de9``
release run       run 014, ``SIGNOFF_FLAGS=--release SIGNOFF_RUN=014 make signoff`` in a clean clone with an empty build folder (``runs/014-release.rst`` gives how the clone was built)
sign-off command  ``signoff run signoff/radar_detector.toml -j 8 --release``
verdict           ``SIGNOFF PASS``
pending rows      none (``tb/pending`` is empty)
views             written from the release database by ``make views``, all 26 steps passing (``doc/views_manifest.rst``)
================  ==============================================================

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 1.1 held no spare cell, so any change after tape-out would have needed every mask again. Release 1.2 puts clusters of spare cells into the base layers and keeps release 1.1's outline, pins and pin order, since the SoC floorplan holds release 1.1's abstract. The specification (spare cells) gives the plan, with the reason and figure behind each choice.

===========  ========================================
commit       change
===========  ========================================
``c4a8e9d``  A spare stage after global placement (``flow/spares.tcl``, plan in ``flow/spare_plan.tcl``) places 100 clusters FIRM on the rows: 90 on a regular grid over the standard-cell area and 10 at the register, ingress, report and capture pins and the register units, 1,810 cells and 198.1 um2 in all (0.87% of the standard-cell area), every standard cell within 18.8 um of a cluster centre. Every input is held by the cluster's TIELO, every output is unloaded, the 140 spare flip-flops hang on the clock tree and on no scan chain, and gates, ties and tie nets are dont_touch.
``a63a372``  ``make check-spares`` counts the spares in a database against the plan and fails a missing, loaded, untied or moved spare; the scan check keeps the spare flip-flops off the chains; ``make rehearsal`` and ``make rehearsal-signoff`` make a metal-only change on a copy of the final database and sign it off with ``signoff/rehearsal.toml``, whose ``[frozen]`` table keeps the base layers, pins, pin order and outline. The macro clock monitor (``tb/macro_clock_monitor.sv``), an extra bench, checks every edge of each macro's gated clock against its enable; ``60a3a27`` records that it catches mutant 29.
``65d071d``  The rehearsal picks its net by the D pin of a register-port flop, and the integration notes give the spare map and the steps of a metal-only change. ``fb072d0`` starts the change again when the router finds a blocked pin on an untouched net (DRT-1231).
``bf7cb6f``  The ECO's func round puts repeaters on long wires of the paths below the setup margin (``095ad5b``, ``197641a``).
``f0b5cc4``  The func round repairs setup to 30 ps; ``scripts/worst_endpoints.py`` sets two final reports' worst endpoints side by side; ``signoff/outline.toml`` compares outline, pins and pin order with release 1.1's database.
``3a871d5``  The func round estimates the nets that its repairs change from the placement under the routed SPEF, in place of wire-load models.
``c908079``  The func round delays the clock of the flops whose failing path starts at an input port by one buffer on their leaf net (useful skew; ``ECO_SKEW_SLACK``).
``aadfeee``  The shift round mends slew and capacitance within 10% margins in every run (run 013's first pass failed ``electrical`` on three slews at SS).
===========  ========================================

Power by group in mW at TT over the workload window (``power_mw`` and its groups from ``signoff``):

=================  =================  =================  =================
group              release 1.0 (010)  release 1.1 (012)  release 1.2 (014)
=================  =================  =================  =================
macros             80.5               37.1               37.1
sequential         34.6               34.7               34.9
combinational      22.9               23.6               23.7
clock              19.3               19.4               19.6
total              157.3              114.8              115.2
=================  =================  =================  =================

The spare cells draw 0.18 mW of release 1.2's 115.2 mW (``make power-split``, unit ``spare cells``, on run 013's second first pass, whose database this is), nearly all of it at the spare flip-flops' clock pins; the specification estimated 0.17 mW.

What is signed off
~~~~~~~~~~~~~~~~~~

Only a whole ``signoff`` run with the verdict ``SIGNOFF PASS`` signs the block off. Every check of run 014's release run (``report.json`` of ``build/signoff/full`` in the clean clone) has the status of release 1.1's: ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` are not applicable, and the other 29 (``lock``, ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``size``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``placement``, ``macros``, ``grid``, ``routing``, ``power``, ``ir``, ``drc``, ``lvs``, ``corners``, ``parasitics``, ``slack``, ``clocks``, ``electrical``, ``sdc``, ``constrained``, ``exceptions``, ``goals`` and ``record``) pass, none failing. The final netlist with its spares passes ``equiv``, ``rtl``, ``structure``, ``lvs``, ``crossings`` and ``gatesim``. Set item by item beside release 1.1's release report, ``structure``, ``equiv``, ``crossings``, ``size``, ``design``, ``placement``, ``grid``, ``macros`` and ``constrained`` read the same text; ``equiv`` proves the same 25,637 registers, so the spare flip-flops, which the synthesized netlist does not hold, are not among them, and ``structure`` lists no constant output or unread input for the tied spares. What reads differently because of the spares: ``clocks`` counts 25,777 clock pins where release 1.1 had 25,637 and checks the slew of 25,758 flop clock pins where it had 25,618, 140 more in each, the spare flip-flops on the tree; ``lvs`` and ``routing`` count 15 more nets (the clusters add 100 tie nets, and each release's ECO adds its own buffer nets).

Main figures
~~~~~~~~~~~~

=======================================  ===========================  ===================  ===================
figure                                   report key                   release 1.1 (012)    release 1.2 (014)
=======================================  ===========================  ===================  ===================
setup slack, worst mode and corner       ``setup_slack_ns``           +10.5 ps             +10.5 ps
hold slack, worst mode and corner        ``hold_slack_ns``            +5.7 ps              +7.3 ps
mean clock arrival at the registers, SS  ``clock_latency_ns``         263.8 ps             266.7 ps
clock skew                               ``clock_skew_ns``            52.8 ps              54.4 ps
port-register offset from the mean       ``port_skew_ns``             28.9 ps              30.3 ps
clock-pin slew at TT                     ``clock_slew_ps``            38.8 ps              41.9 ps
wire length                              ``wire_length_um``           1,086,390 um         1,088,039 um
router markers                           ``router_violations``        0                    0
DRC markers                              ``drc_violations``           0                    0
die area                                 ``die_area_um2``             71,029 um2           71,029 um2
cell area                                ``cell_area_um2``            22,310 um2           22,524 um2
utilization                              ``utilisation_pct``          55.0%                55.3%
synthesized cells                        ``synth_cells``              137,586              137,586
registers                                ``registers``                25,618               25,618
power at TT over the workload window     ``power_mw``                 114.8 mW             115.2 mW
static IR drop, worse rail               ``ir_drop_pct``              1.31%                1.37%
line coverage                            ``lines_percent``            99.5%                99.5%
branch coverage                          ``branches_percent``         99.4%                99.4%
mutants caught, all                      ``mutants_percent``          90.0%                90.0%
mutants caught, control                  ``control_mutants_percent``  95.0%                95.0%
ingress beats in the workload window     ``bench_ingress_beats``      5,530                5,530
dropped beats                            ``bench_dropped_beats``      0                    0
least idle array cycles in a batch       ``bench_array_idle_cycles``  324                  324
=======================================  ===========================  ===================  ===================

The project's own checks on run 014's final database: core skew 62.9 ps and insertion delay 325.4 ps at SS (at most 80 and 350 ps), hold buffers 3.18% of the cell area, final utilization 55.32%, SLVT 10.9%, scan chains 3,201 to 3,202 flops with the 140 spare flip-flops on none and the shift simulation passing, the four-state reset simulation passing, the spare check passing (1,810 cells in 100 clusters as planned, every input on its tie net, outputs unloaded, farthest standard cell 18.77 um from a cluster centre), and the macro clock table closed in both modes at SS and FF, gate enables included (``doc/macro_clock_table.rst``). The outline, pin shapes and pin order are release 1.1's: ``signoff run signoff/outline.toml --only frozen`` against release 1.1's database passed with 0 changes (run 013), and the floorplan database is byte-equal to release 1.1's.

Metal-only change rehearsal
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rehearsal ran again on the release database (``make rehearsal`` and ``make rehearsal-signoff`` on a copy of ``build/flow/final.odb`` of run 013's second first pass, which equals run 014's byte for byte): two spare inverters of the register-port cluster ``spare_p96`` went into the net at the D pin of ``u_reg_port.state[1]``, the router routed only the four changed nets in one attempt (800 s), and no cell moved. Its sign-off run (``signoff/rehearsal.toml``, ``--only frozen,equiv,routing,drc,lvs,slack``, the release database as ``[frozen]`` start) passed all six: ``frozen`` found 0 changes to ``base_layers``, ``pins``, ``pin_order`` and ``outline``, ``equiv`` proved the rewired netlist equal to the synthesized one, and setup was +10.5 ps at SS and hold +7.3 ps at FF. Its verdict is ``SIGNOFF PARTIAL``, since ``--only`` ran six checks. ``runs/014-release.rst`` gives the details, and the integration notes the steps.

Misses
~~~~~~

``tb/pending`` is empty at the release commit. The release run failed no check and no own check missed. Run 013's first pass failed ``electrical`` on three slews at SS (0.3235 ns against 0.32); the ECO's shift round now mends slew within a 10% margin, and the second first pass and the release run passed it. Release 1.2 holds every target of release 1.1 (``README.md``). Figures that moved the wrong way, each within its limit: insertion delay 325.4 ps (release 1.1: 318.2 ps), own skew 62.9 ps (58.9 ps), clock-pin slew 41.9 ps (38.8 ps), IR drop 1.37% (1.31%), power 115.2 mW (114.8 mW), the least output hold slack +33.3 ps (+47.0 ps on release 1.1, read with the SDC before the parasitics; +36.4 ps on release 1.2 read that way), and the bench's RTL run time 47.7 s against the aim of 40 s, with a CI run beside it (39.0 s in the first pass). The remaining weaknesses are listed in ``README.md``.

Hand-off views
~~~~~~~~~~~~~~

The views of run 014's release database were written in the clean clone by ``make views VIEWS_RUN=014 VIEWS_REPORT=build/signoff/full/report.json`` (``scripts/write_views``) after the release run, with the clone brought forward to ``a511529``: its commits after ``f7a7de9`` add records and documents, this run's row in ``runs/index.rst`` and its macro clock table in ``doc/``, the report ``make spare-paths``, and the own timing session's order of reading (the SDC after the parasitics, ``7365367``), which the Liberty models are written in; they change no input of the flow or of ``signoff``. The first start stopped at the manifest, because run 014 was not yet in ``runs/index.rst``; the second passed all 26 steps in 591 s: the GDS (373.68 x 190.08 um, 437 port labels), the netlists with and without supply pins, the LEF abstract (435 signal pins on M4 and M5, each reached from a generated top level), the SPEF, Liberty at SS, TT and FF each in a session of its own, the SDC by mode, the pin order and the macro clock table (76 rows, 19 macros). Their manifest is ``doc/views_manifest.rst``, a copy of the one the script left in the views folder; it ties the database (SHA-256 ``f227a062...``), the GDS and both SDC files to the inputs of the release run. The large views are built, not committed.

Release 1.1
-----------

Release 1.1 of ``radar_detector`` is the block at commit ``626ee44``, signed off by ``signoff run signoff/radar_detector.toml -j 8 --release`` on the layout that ``SIGNOFF_FLAGS=--release SIGNOFF_RUN=012 make signoff`` built from a clean clone of that commit with an empty build folder, from synthesis to GDS (run 012, ``runs/012-release.rst``). It cuts the power of release 1.0 from 157.3 mW to 114.8 mW at TT over the workload window, against the goal of at most 141.5 mW, without changing the function: the bench and its cases are those of release 1.0.

**Release 1.1 meets the release bars.** The release run ended ``SIGNOFF PASS``: 29 checks passed, none failed, and ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge. ``lock`` compared the locked bench and cases, and ``record`` compared 20 figures with ``runs/signoff.csv`` within 2%. ``make signoff`` ended ``6 passed, 0 failed`` after 13,170 s, and each stage's database that was compared equals the first pass's byte for byte.

================  ==============================================================
item              release 1.1
================  ==============================================================
commit            ``626ee44`` (flow, RTL, bench, constraints, sign-off configuration and ``runs/signoff.csv``); later commits change records and documents, and add the report ``make output-hold``
first pass        run 011, ``SIGNOFF_FLAGS=--record SIGNOFF_RUN=011 make signoff`` at ``84d25e2``, ``SIGNOFF PASS``, figures committed in ``runs/signoff.csv`` by ``626ee44``
release run       run 012, ``SIGNOFF_FLAGS=--release SIGNOFF_RUN=012 make signoff`` in a clean clone of ``626ee44`` with an empty build folder
sign-off command  ``signoff run signoff/radar_detector.toml -j 8 --release``
verdict           ``SIGNOFF PASS``
pending rows      none (``tb/pending`` is empty)
views             written from the release database by ``make views``, all 26 steps passing (``doc/views_manifest.rst``)
================  ==============================================================

What changed and why
~~~~~~~~~~~~~~~~~~~~

``make power-split`` on release 1.0's release run (``runs/011-power.rst``) showed that 53.7 of the macros' 80.5 mW came from the memories' Liberty, which charges 1.345 pJ on every edge of a macro's clock pin whatever its enable holds, while most memories are accessed in a small share of cycles (delay lines 11.6%, capture banks under 1%, descriptor and tree memories under 0.1%). The first change of the ranked list, a clock gate in each memory wrapper, was estimated at 43.4 mW and met the goal alone, so the other four were not made.

===========  ========================================
commit       change
===========  ========================================
``1941cf9``  Each memory wrapper gates the macro's clock with an ``ICGx8DC`` cell, enabled by the memory's enable, with ``scan_enable`` on its test input. The function does not change, and ``equiv`` holds between the RTL and the netlist.
``4f8bbcf``  The clock tree is built in SLVT at the clock-tree stage, so hold is repaired on the tree it ends with, and the scheduled macro branch feeds each memory's clock gate. The ECO swaps no clock cell.
``6f31cd7``  The ECO's ``shift`` round mends slew and capacitance too (run 011's first pass left one pin at 348.8 ps).
``7420f41``  The crossing entry for the scan outputs names the register-port flops by pattern, since the placement decides which chain ends on them.
``a7068ce``  The routing repair stage checks the whole die at the sign-off tile sizes and routes again the nets of the markers that it finds, in place of net names given by hand, and fails if a marker stays.
``2bf0d8d``  ``make signoff`` and CI give the tools a 1 GB stack (Yosys overflowed the 8 MB default reading the RTL in run 011's first pass).
``5bb984f``  The power goal ``power_mw`` of at most 141.5 mW is in ``signoff/radar_detector.toml``.
===========  ========================================

Power by group in mW at TT over the workload window (``power_mw`` and its groups from ``signoff``):

=================  =================  =================
group              release 1.0 (010)  release 1.1 (012)
=================  =================  =================
macros             80.5               37.1
sequential         34.6               34.7
combinational      22.9               23.6
clock              19.3               19.4
total              157.3              114.8
=================  =================  =================

The macro figure holds the specification's fixed 26.8 mW for the static drop in both releases. The split by unit is in ``runs/011-power.rst``.

What is signed off
~~~~~~~~~~~~~~~~~~

Only a whole ``signoff`` run with the verdict ``SIGNOFF PASS`` signs the block off. The table gives the release run's result for each check (run 012, ``report.json`` of ``build/signoff/full`` in the clean clone).

===============  ========  ============================================================
check            status    what failed
===============  ========  ============================================================
``lock``         pass      -
``design``       pass      -
``bench``        pass      -
``coverage``     pass      -
``mutants``      pass      -
``gatesim``      pass      -
``size``         pass      -
``equiv``        pass      -
``rtl``          pass      -
``structure``    pass      -
``crossings``    pass      -
``frozen``       n/a       -
``placement``    pass      -
``macros``       pass      -
``grid``         pass      -
``routing``      pass      -
``antenna``      n/a       -
``power``        pass      -
``ir``           pass      -
``drc``          pass      -
``lvs``          pass      -
``corners``      pass      -
``parasitics``   pass      -
``slack``        pass      -
``clocks``       pass      -
``electrical``   pass      -
``sdc``          pass      -
``constrained``  pass      -
``exceptions``   pass      -
``rebuilt``      n/a       -
``levels``       n/a       -
``goals``        pass      -
``faults``       n/a       -
``record``       pass      -
===============  ========  ============================================================

Main figures
~~~~~~~~~~~~

=======================================  ===========================  ===================  ===================
figure                                   report key                   release 1.0 (010)    release 1.1 (012)
=======================================  ===========================  ===================  ===================
setup slack, worst mode and corner       ``setup_slack_ns``           +29.1 ps             +10.5 ps
hold slack, worst mode and corner        ``hold_slack_ns``            +5.0 ps              +5.7 ps
mean clock arrival at the registers, SS  ``clock_latency_ns``         262.7 ps             263.8 ps
clock skew                               ``clock_skew_ns``            46.3 ps              52.8 ps
port-register offset from the mean       ``port_skew_ns``             24.8 ps              28.9 ps
clock-pin slew at TT                     ``clock_slew_ps``            44.6 ps              38.8 ps
wire length                              ``wire_length_um``           987,351 um           1,086,390 um
router markers                           ``router_violations``        0                    0
DRC markers                              ``drc_violations``           0                    0
die area                                 ``die_area_um2``             71,440 um2           71,029 um2
utilization                              ``utilisation_pct``          54.7%                55.0%
synthesized cells                        ``synth_cells``              137,823              137,586
registers                                ``registers``                25,618               25,618
power at TT over the workload window     ``power_mw``                 157.3 mW             114.8 mW
static IR drop, worse rail               ``ir_drop_pct``              2.26%                1.31%
line coverage                            ``lines_percent``            99.5%                99.5%
branch coverage                          ``branches_percent``         99.4%                99.4%
mutants caught, all                      ``mutants_percent``          93.3%                90.0%
mutants caught, control                  ``control_mutants_percent``  95.0%                95.0%
ingress beats in the workload window     ``bench_ingress_beats``      5,530                5,530
dropped beats                            ``bench_dropped_beats``      0                    0
least idle array cycles in a batch       ``bench_array_idle_cycles``  324                  324
=======================================  ===========================  ===================  ===================

The project's own checks on run 012's final database: core skew 58.9 ps and insertion delay 318.2 ps at SS (at most 80 and 350 ps), hold buffers 3.24% of the cell area, final utilization 55.01%, SLVT 11.1%, scan chains 3,201 to 3,202 flops with the shift simulation passing, the four-state reset simulation passing, and the macro clock table closed in both modes at SS and FF, gate enables included (``doc/macro_clock_table.rst``).

Misses
~~~~~~

``tb/pending`` is empty at the release commit. The release run failed no check and no own check missed. Of the first pass's three failed checks, each was mended before the second first pass (see What changed and why). Release 1.1 holds every target of release 1.0 (``README.md``). Figures that moved the wrong way, each within its limit: setup slack +10.5 ps (release 1.0: +29.1 ps), insertion delay 318.2 ps (309.4 ps), own skew 58.9 ps (52.3 ps), mutants caught 90.0% of all (93.3%; survivor 29, the reference memory's gate enable stuck at 1, changes only power). The remaining weaknesses are listed in ``README.md``.

Hand-off views
~~~~~~~~~~~~~~

The views of run 012's release database were written in the clean clone by ``make views VIEWS_RUN=012 VIEWS_REPORT=build/signoff/full/report.json`` (``scripts/write_views``) after the release run, with the clone brought forward to ``86190b9``: its two commits after ``626ee44`` add the report ``make output-hold``, this run's row in ``runs/index.rst`` and its macro clock table in ``doc/``, and change no input of the flow or of ``signoff``. All 26 steps passed in 551 s: the GDS (373.68 x 190.08 um, 437 port labels), the netlists with and without supply pins, the LEF abstract (435 signal pins on M4 and M5, each reached from a generated top level), the SPEF, Liberty at SS, TT and FF each in a session of its own, the SDC by mode, the pin order and the macro clock table (76 rows, 19 macros). Their manifest is ``doc/views_manifest.rst``, a copy of the one the script left in the views folder; it ties the database (SHA-256 ``34aaa6e8...``), the GDS and both SDC files to the inputs of the release run. The large views are built, not committed.

Release 1.0
-----------

Release 1.0 of ``radar_detector`` is the block at commit ``e4f04cf``, signed off by ``signoff run signoff/radar_detector.toml -j 8 --release`` on the layout that ``make signoff`` built from that commit (run 010, ``runs/010-release.rst``). ``make signoff`` ran with ``SIGNOFF_FLAGS=--release``, so its sign-off run is the release run, and it compared its figures with ``runs/signoff.csv`` as recorded by run 010's first pass. It goes to chip integration with the views listed in ``doc/views_manifest.rst`` and with the integration notes (``doc/integration.rst``).

**Release 1.0 meets the release bars.** The release run ended ``SIGNOFF PASS``: 29 checks passed, none failed, and ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge. ``record`` compared 20 figures with ``runs/signoff.csv`` within 2%. The project's own checks on the same database pass (see below).

================  ==============================================================
item              release 1.0
================  ==============================================================
commit            ``e4f04cf`` (flow, RTL, bench, constraints and sign-off configuration); later commits change records, documents, and the generated macro clock table and views manifest
release run       run 010, ``SIGNOFF_FLAGS=--release SIGNOFF_RUN=010 make signoff``
sign-off command  ``signoff run signoff/radar_detector.toml -j 8 --release``
verdict           ``SIGNOFF PASS``
pending rows      none
views             written from the release database by ``make views``, all 26 steps passing (``doc/views_manifest.rst``)
================  ==============================================================

What is signed off
~~~~~~~~~~~~~~~~~~

Only a whole ``signoff`` run with the verdict ``SIGNOFF PASS`` signs the block off. The table gives the release run's result for each check (run 010, ``report.json`` of ``build/signoff/full``).

===============  ========  ============================================================
check            status    what failed
===============  ========  ============================================================
``lock``         pass      -
``design``       pass      -
``bench``        pass      -
``coverage``     pass      -
``mutants``      pass      -
``gatesim``      pass      -
``size``         pass      -
``equiv``        pass      -
``rtl``          pass      -
``structure``    pass      -
``crossings``    pass      -
``frozen``       n/a       -
``placement``    pass      -
``macros``       pass      -
``grid``         pass      -
``routing``      pass      -
``antenna``      n/a       -
``power``        pass      -
``ir``           pass      -
``drc``          pass      -
``lvs``          pass      -
``corners``      pass      -
``parasitics``   pass      -
``slack``        pass      -
``clocks``       pass      -
``electrical``   pass      -
``sdc``          pass      -
``constrained``  pass      -
``exceptions``   pass      -
``rebuilt``      n/a       -
``levels``       n/a       -
``goals``        pass      -
``faults``       n/a       -
``record``       pass      -
===============  ========  ============================================================

Misses
~~~~~~

``signoff/pending`` is empty at the release commit. The release run failed no check and no own check missed. Run 009's two misses were closed in run 010: bench run ``scanmode`` on the final netlist (a bench fault: the monitors judged scan data as traffic) and the insertion delay (360.5 ps, now 309.4 ps with the clock tree in SLVT). The remaining weaknesses are listed in ``README.md``.

Main figures
~~~~~~~~~~~~

=======================================  ===========================  ============  ===
figure                                   report key                   value         run
=======================================  ===========================  ============  ===
setup slack, worst mode and corner       ``setup_slack_ns``           +29.1 ps      010
hold slack, worst mode and corner        ``hold_slack_ns``            +5.0 ps       010
mean clock arrival at the registers, SS  ``clock_latency_ns``         262.7 ps      010
clock skew                               ``clock_skew_ns``            46.3 ps       010
port-register offset from the mean       ``port_skew_ns``             24.8 ps       010
clock-pin slew at TT                     ``clock_slew_ps``            44.6 ps       010
wire length                              ``wire_length_um``           987,351 um    010
router markers                           ``router_violations``        0             010
DRC markers                              ``drc_violations``           0             010
die area                                 ``die_area_um2``             71,440 um2    010
utilization                              ``utilisation_pct``          54.7%         010
synthesized cells                        ``synth_cells``              137,823       010
registers                                ``registers``                25,618        010
power at TT over the workload window     ``power_mw``                 157.3 mW      010
static IR drop, worse rail               ``ir_drop_pct``              2.26%         010
line coverage                            ``lines_percent``            99.5%         010
branch coverage                          ``branches_percent``         99.4%         010
mutants caught, all                      ``mutants_percent``          93.3%         010
mutants caught, control                  ``control_mutants_percent``  95.0%         010
ingress beats in the workload window     ``bench_ingress_beats``      5,530         010
dropped beats                            ``bench_dropped_beats``      0             010
least idle array cycles in a batch       ``bench_array_idle_cycles``  324           010
=======================================  ===========================  ============  ===

The project's own checks on run 010's final database: core skew 52.3 ps and insertion delay 309.4 ps at SS (at most 80 and 350 ps), hold buffers 3.46% of the cell area, final utilization 54.74%, SLVT 11.0%, scan chains 3,201 to 3,202 flops with the shift simulation passing, the four-state reset simulation passing, and the macro clock table closed in both modes at SS and FF (``doc/macro_clock_table.rst``).

Hand-off views
~~~~~~~~~~~~~~

The views of run 010's release database were written by ``make views VIEWS_RUN=010 VIEWS_REPORT=build/signoff/full/report.json`` (``scripts/write_views``), and all 26 steps passed in 733 s. Their manifest is ``doc/views_manifest.rst``, a copy of the one the script left in the views folder, which ties the database, the GDS and both SDC files to the inputs of the release run. The large views are built, not committed.

Changes in this release
~~~~~~~~~~~~~~~~~~~~~~~

Since run 007, the last layout before them, the design takes in these changes, all in run 010's database.

===========  ========================================
commit       change
===========  ========================================
``9a50f1b``  A pulse ends after 12 low envelope samples in a row (R12), with a 5-bit run counter for each sub-band.
``880b2f5``  A released capture is held off until 128 new words have been written (R13), with 64 more flip-flops.
``258a5be``  The resets last at least 20 cycles of ``clk`` and 1,000 cycles of ``reg_clk`` (R14). The RTL does not change.
``c22226a``  The clock tree of the project's own (``flow/clock_tree.tcl``), with the trunk rule of ``458ec53``.
``a7e53ad``  Macro clock leads derived from run 008's macro clock table.
``8a90785``  The ECO routes every net again along its guides.
``2699220``  The ECO's ``shift`` round repairs hold to 10 ps.
``4d134ea``  Bench run ``scanmode`` judges each chain's step and the monitors stand aside while the chains shift (run 009's ``gatesim`` miss).
``67e608c``  The ECO puts the clock tree's buffers and gates in SLVT: insertion delay 309.4 ps at SS, against run 009's 360.5 ps.
``e4f04cf``  A routing repair stage routes again the nets of run 010's first-pass routing marker (with ``4453bca``).
===========  ========================================

Known limits
~~~~~~~~~~~~

The limits of the views are given in ``doc/integration.rst``: no derates and no minimum clock-to-output in the Liberty models, one nominal SPEF, static IR drop fed at the M9 straps, power at TT over the workload window, and empty SRAM cells in the GDS. The project's other known weaknesses are listed in ``README.md``.
