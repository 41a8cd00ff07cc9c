Radar sensing detector specification
====================================

The radar sensing detector watches eight 20 MHz sub-bands of the 3.5 GHz shared band for a 5G radio unit. It decimates each sub-band, finds the LTE and NR symbols of other operators with a cyclic-prefix correlator and a primary-sync correlator array, drops the pulses that overlap them, and labels the remaining pulses with a decision tree so that the radio can vacate for a radar. Labeled pulse reports go to the radio controller, and the last 33 us of every sub-band can be frozen and read out to the DMA.

The block is one level, ``radar_detector``, implemented flat in ASAP7 around 19 SRAM macros. It is signed off at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation, and for hold also at the fast corner. The ports and registers are specified in the interface document (``doc/interface.rst``). This document gives the data flow, the arithmetic that the reference model and the RTL share, the cycle budgets, the clocking, the resets and the floorplan.

Sample indices
--------------

Every sub-band has its own sample streams, which all count from the core reset. The index t counts the beats that the ingress buffer accepts, so a lost beat takes no index.

==========  ==========  ==============================================================
symbol      rate        meaning
==========  ==========  ==============================================================
t           30.72 Msps  ingress sample of one sub-band, one per beat of its group
u           15.36 Msps  output of the first halfband stage
n           7.68 Msps   output of the second halfband stage, prefix stream, envelope
==========  ==========  ==============================================================

Sample n of a sub-band is formed when ingress sample t = 4n + 3 of that sub-band arrives. The sync samples, the prefix samples and the envelope therefore share the index n, which is carried with every sample as a 24-bit count that wraps. Spans in this document are in n unless stated otherwise, and a span [a, b] includes both ends.

Data flow and rates
-------------------

.. code-block:: text

   ingress --> ingress_port --> front_end --+--> halfband 1 --> halfband 2 --> quantizer --> sync array --+
                                            +--> every fourth sample --> quantizer --> prefix correlator -+--> marks
                                            +--> envelope --> pulse detector --> descriptor store ------+--+
                                            +--> capture writer --> capture memories --> capture readout  |
                                                                             judge, tree walker <---------+
                                                                             --> report_port

=================  ===================  ===============================================================
stage              rate per sub-band    work
=================  ===================  ===============================================================
ingress            30.72 Msps           pin register, four-beat buffer
halfband 1         30.72 to 15.36 Msps  one filter for all eight sub-bands, histories in flip-flops
halfband 2         15.36 to 7.68 Msps   as above
sync quantizer     7.68 Msps            per-sub-band shift, 4-bit I and Q with saturation
prefix quantizer   7.68 Msps            every fourth ingress sample, unfiltered, per-sub-band shift
envelope           30.72 to 7.68 Msps   power of the ingress samples, summed over four
capture writer     30.72 Msps           8-bit I and Q of the ingress samples after a per-sub-band shift
=================  ===================  ===============================================================

The eight sub-bands at 30.72 Msps give 61.44 Mbeat/s, which is one beat per 16.28 cycles of ``clk`` on average.

Ingress
-------

A beat carries one sample of each of four sub-bands. Sub-band 4g + k (g = ``ingress_tuser``, k = 0 to 3) takes bits [32k + 31 : 32k], with I in the lower and Q in the upper 16 bits, both two's complement. The port has no ready signal. The beat is registered at the pins and written to a four-entry buffer. The front end takes a beat from the buffer only on the first cycle of a free-running four-cycle frame, so that each sub-band's history rotates through one arithmetic unit in every cycle. A beat is accepted when a pop frees a place in the same cycle, so a burst of up to five beats in consecutive cycles is accepted when the buffer starts empty, whatever its phase against the frame. A sixth beat is lost or not depending on that phase. A beat that finds the buffer full is dropped and counted in ``INGRESS_DROPS``. Beats that arrive while the core is in reset are ignored and not counted.

Halfband decimators
-------------------

Both stages work on I and Q alike, with one arithmetic unit each for all sub-bands and histories in flip-flops. Histories are cleared by the core reset, so the samples before the first are zero.

The first stage uses the 7-tap halfband h1 = [-1, 0, 9, 16, 9, 0, -1] / 32. It produces output u on every ingress sample with t odd (u = (t - 1) / 2):

   y[u] = sat16((-x[t] + 9 x[t-2] + 16 x[t-3] + 9 x[t-4] - x[t-6] + 16) >>> 5)

The second stage uses the 11-tap halfband h2 = [3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3] / 512. It produces output n on every first-stage output with u odd (n = (u - 1) / 2):

   z[n] = sat16((3 y[u] - 25 y[u-2] + 150 y[u-4] + 256 y[u-5] + 150 y[u-6] - 25 y[u-8] + 3 y[u-10] + 256) >>> 9)

Here >>> is an arithmetic shift and sat16 clamps to [-32768, 32767]. The first stage attenuates the band that folds onto the second stage's passband by about 30 dB, and the second stage rejects its own alias band by about 45 dB. That is more than the 4-bit quantizer resolves (about 25 dB), and a longer filter would add flip-flops without a visible effect. The two stages hold 8 x (6 + 10) complex 16-bit samples, 4,096 flip-flops in all.

The passband of the second stage is about the centre 6 MHz of each 20 MHz sub-band. It feeds only the sync array, whose references occupy the centre 1.9 MHz (3.8 MHz for NR at 30 kHz). The envelope, the capture and the prefix correlator take the ingress samples, so that a pulse or a cellular burst anywhere in a sub-band is seen.

Quantizers
----------

Both quantizers map a 16-bit value v to 4 bits with a per-sub-band shift s (0 to 15) from ``SUBBAND_CONFIG``:

   q(v, s) = clamp((v + r) >>> s, -8, 7), with r = 2^(s-1) for s > 0 and r = 0 for s = 0

The sync sample of index n is q(z[n], ``QUANT_SHIFT``) for I and Q. The prefix sample of index n is q(x[4n + 3], ``PREFIX_SHIFT``) for I and Q, taken from the ingress sample without filtering. The decimation by four folds the whole sub-band onto 7.68 Msps, and a cyclic prefix repeats at the same lag after folding, so a carrier anywhere in the sub-band is still found. A sample is packed as 8 bits with I in [3:0] and Q in [7:4].

Cyclic-prefix correlator
------------------------

For each sub-band the correlator tests three numerologies, each with a main lag N, a prefix window W and a control lag Nc = 3N/8.

===========  =====  ====  =====
numerology   N      W     Nc
===========  =====  ====  =====
15 kHz       512    36    192
30 kHz       256    18    96
60 kHz       128    9     48
===========  =====  ====  =====

For a lag L and window W the running sums after prefix sample n are

   C_L[n] = sum over i = 0 to W-1 of x[n-i] conj(x[n-i-L])

   P[n] = sum over i = 0 to W-1 of \|x[n-i]\|^2,  Q_L[n] = sum over i = 0 to W-1 of \|x[n-i-L]\|^2

with samples before the first taken as zero. They are kept as exact integers, updated by adding the newest term and subtracting the one that leaves the window. The main lag N passes when

   1024 \|C_N\|^2 > T_p (P + Q_N)^2,  P >= 4 W  and  Q_N >= 4 W

and the control lag Nc passes when

   4096 \|C_Nc\|^2 > T_p (P + Q_Nc)^2

where T_p is ``PREFIX_THRESHOLD`` (0 to 255) and ``|C|^2 = Re(C)^2 + Im(C)^2``. A strong control pass is one where the control lag passes the main lag's test, with its scale of 1024 and its floor of 4 W on both windows.

Two more tests look beyond the two windows. The span of a numerology at n holds the windows that end at n - N to n, leaving out those that would end before the sub-band's first sample. The span is uneven when, for some j from 0 to 3, one of its windows has P < W 2^j and another has P >= R W 2^j, where R is 4 for 15 kHz and 8 for 30 and 60 kHz. An even pass at n is one where the main lag passes and the span is not uneven, and a clean pass is an even pass where the control lag does not pass.

Each numerology keeps a strong count S of each sub-band, from 0 to 31. At every prefix sample n, S is halved (rounded down) when n is a multiple of N, then the strong control pass at n, if there is one, is added, and S holds at 31. A window with P < 4 W at n sets S to 0. S therefore counts the strong control passes of the current pulse or burst, with those more than about N samples back weighted down.

The even passes of a numerology form groups: an even pass less than 2W samples after the previous one joins that one's group, and any other starts a new group. For a group whose first pass is at f, a candidate is a clean pass at n < f + 2W. A group with at least one candidate waits for its decision at f + D, where D is 144 for 15 kHz, 239 for 30 kHz and 120 for 60 kHz. Its wait count starts at S at its first candidate and adds every strong control pass after it, up to 31. The group detects a symbol at f + D unless its wait count reaches K at some sample of [f + 2W, min(f + 2W + Nc, f + D)], where K is 6 for 15 and 30 kHz and 10 for 60 kHz. A group that starts while an earlier group waits, up to f + D, has no candidates. The detection marks the span [a - N - W + 1, b] of its sub-band as cellular, where a and b are the group's first and last candidates.

The metric ``4 |C|^2 / (P + Q)^2`` is at most 1, and it reaches 1 only when both windows hold the same power. A strong pulse against quiet samples therefore stays far below any useful threshold, even where the quiet window holds a few nonzero samples in phase with the pulse. The floor of 4 W on both windows of the main lag (a mean ``|x|^2`` of 4) keeps windows of sparse quantized noise, whose few nonzero samples can line up by chance, from passing at all.

The control lag rejects an unmodulated pulse that is longer than N + W, because a tone correlates at every lag and an OFDM symbol only at N. The tone reaches the correlator rounded and clipped to 4 bits, so its metric varies from lag to lag, by up to a factor of about 2.6 for a clipped tone. The control lag therefore passes at a quarter of the main lag's threshold. A tone that passes at N then passes at Nc as well, while an OFDM symbol passes at Nc only by chance.

The span test rejects pulses that the main lag pairs across a gap. Two equal pulses N samples apart correlate at lag N just as a prefix and its copy do, and so do pulses N/2, N/3 or N/5 apart, the edges of wider pulses, and chirped pulses at those intervals. An OFDM symbol carries its power from its prefix to its end, so no W-sample window of the span falls far below another. Pulses leave gaps of noise in which a window does, against the windows that hold a whole pulse. That stays true where the main lag passes on a single sample at each window's edge, because the span still holds the older pulse's full windows. The bounds are powers of two, so that each window is compared with eight constants per numerology and no multiplier is needed. Two windows that differ by a factor of R to 2R therefore make the span uneven or not depending on where the factor falls between the bounds. The 15 kHz numerology takes R = 4, because a 2 us pulse fills only part of its 36-sample window: at about 1 LSB rms of noise, a noise window holds about 1.2 W to 1.5 W and the window of a pulse 11 to 13 dB over the noise about 8 W to 16 W. The 9- and 18-sample windows of an OFDM symbol at 30 and 60 kHz fluctuate by more than a factor of 4, so those numerologies keep R = 8.

The strong count rejects pulses whose samples correlate at lag N in places, such as pulses whose phase steps with a code. In an OFDM symbol the samples correlate across the prefix only, and the control lag passes the main lag's test only by chance. In a study with the model, the N samples before a symbol's first clean pass held 3% strong control passes or fewer in 95 of 100 symbols, the most in the 60 kHz numerology, whose 9-sample windows correlate by chance now and then. A phase-coded pulse passes the control lag at the main lag's test wherever the code leaves both windows in step, and the N samples before a clean pass in such a pulse held 9% or more in 95 of 100 cases. Its stretches of passes at lag N can start at any point of the pulse, also less than 2W before its end, so the count looks back from the group and not only ahead. The count looks ahead no further than f + 2W + Nc, where the control lag's older window still lies in the group's own span, so that a pulse that starts after a burst does not hide the burst's last symbol. A window below the floor ends the count, so that a pulse that ends before a burst does not hide the burst's first symbol. A coded pulse shorter than N + W holds no pass at lag N.

The samples are 4-bit, so ``|Re(C)|`` and ``|Im(C)|`` stay below 36 x 128 = 4,608 (14 bits signed), and P and Q stay below 36 x 128 = 4,608 (13 bits). The comparison needs a 26-bit square sum, shifted by 10 or 12 bits, against the 36-bit product of T_p and the 28-bit square of P + Q, which is computed exactly. The strong control pass takes a second comparison of the control lag's products at the main lag's scale, beside the first.

Each sub-band has its own delay line (one 256x64 macro) as a ring of 2,048 samples, eight samples a word, sample n in word (n >> 3) mod 256 at bits [8 (n mod 8) + 7 : 8 (n mod 8)]. A word is written once its eighth sample has arrived. An update of one sub-band reads the 15 older samples n-9, n-18, n-36, n-48, n-57, n-96, n-114, n-128, n-137, n-192, n-228, n-256, n-274, n-512 and n-548. The correlator has two engines, one for sub-bands 0 to 3 and one for 4 to 7, each reading one word per cycle. An engine spends 16 cycles per sample, so four sub-bands need 64 of the 130.2 cycles between samples. A read of a sample older than the first is replaced by zero, which the engine decides from the sub-band's sample count. A sample that finds the input queue full is lost, and the next accepted sample of that sub-band restarts its sums as if it were the first, so that the sums stay exact.

Each engine keeps a record for each sub-band and numerology, updated once per sample when the control lag's result returns. It holds eight ages, which count the samples since the last window with P < W 2^j and since the last window with P >= R W 2^j for j = 0 to 3, each held at N + 1 once the window has left the span. It also holds the ages since the last even pass (held at N + 1) and since the group's first pass (held at 2W), the strong count, the group's blocked bit, and for a waiting group its age, its wait count, whether that count has reached K, and the offsets of its first and last candidates from f. A record has 132 bits, 3,168 flip-flops in all, and turns in a ring of three per sub-band. A restarted sub-band starts its records with every age held, its strong count at 0 and nothing waiting, as after reset.

After finishing sample n of a sub-band the correlator reports n as judged. The detections decided at sample n reach the classifier before that report. A detection whose span reaches sample e is decided at most 547 + 144 samples after e (15 kHz), 272 + 239 (30 kHz) or 136 + 120 (60 kHz).

Sync correlator array
---------------------

``LANES`` lanes each add eight sign-reference taps per cycle. The array works on one sub-band and one reference at a time, for ``LANES`` consecutive outputs. ``LANES`` is 32.

For a reference r of length L and an output index m of a sub-band, the correlation is

   c_re = sum over k of (xI[m+k] sI[k] + xQ[m+k] sQ[k]),   c_im = sum over k of (xQ[m+k] sI[k] - xI[m+k] sQ[k])

over k = 0 to L-1, where sI and sQ are the signs (+1 or -1) of the I and Q parts of the reference's time-domain samples, so that the sum is the correlation of x with the conjugate of the sign sequence. A sign of exactly zero counts as +1. The metric is ``|c_re| + |c_im|``, which needs no multiplier. The sums stay within 512 x 16 = 8,192, so each accumulator has 15 bits.

The decision also weighs the metric against the energy of the samples. For a batch whose first output is m0 (see below) and a reference of length L, the energy E is the sum of ``|xI[k]| + |xQ[k]|`` over k = m0 to m0 + L - 1, and E_j for j = 0 to 3 is the same sum over the j-th quarter, k = m0 + j L/4 to m0 + (j + 1) L/4 - 1, so that E = E_0 + E_1 + E_2 + E_3. The reference detects a symbol at m of that batch when

   metric >= ``SYNC_THRESHOLD`` of its family,  16 metric >= 7 E  and  8 E_j >= E for each j

and its metric is at least 5 times the metric of output m - 8 or of output m + 8 of the same batch, where such an output exists. The detection marks [m, m + L - 1] as cellular.

A primary-sync symbol correlates with the signs of its own samples, so its metric comes near the sum of the magnitudes that it holds: for the matched symbol alone, ``c_re`` equals E when the carrier phase is zero, and the metric lies between E and 1.41 E at other phases. The data carriers that share the symbol inside the second stage's passband add to E and not to the metric, and so do noise and the clipping of a strong burst, so the metric of an LTE sync symbol whose carrier is wider than the passband comes to a little over half of E. A tone correlates with a sign reference only through the reference's spectrum at the tone's frequency. Once the quantizer clips it, its metric can pass every reset threshold, but it stays at a small part of E when the tone fills the window, and reaches a larger part of E only over a window that the tone fills in part. The second test rejects the first kind, and the third the second: a tone shorter than about three quarters of L leaves a quarter of the window with noise alone. E counts the window of the batch's first output for all 32 outputs of the batch, so that the array computes it once per reference. The last test looks at the shape of the correlation. A primary-sync symbol's correlation falls to its first null about 8 outputs from its peak (7.68 Msps over the 0.93 MHz of the LTE sequence, and nearer for NR), so the metric 8 outputs away is a small part of the peak on at least one side, even where an echo lies on the other. A chirp whose frequency moves slowly can pass the energy test with a metric near half of E, as an LTE sync symbol in a wide carrier does, but it correlates with a sign reference over a broad run of outputs, and its metric 8 outputs away stays within a factor of about 3. A tone's metric changes only with its phase from one output to the next.

An energy unit beside the first lane sums ``|xI| + |xQ|`` of that lane's eight samples in every step, in the same stage as the lanes' sums, and the sums are added up by quarter (16 steps of a 512-tap reference, 8 of a 256-tap one). The four quarter sums (12 bits each) go to the threshold compare with the lanes' accumulators, which forms E (14 bits), the quarter test and 7 E once per lane and compares 16 metric with 7 E beside the threshold.

==========  ====================================  ====  ======================
references  definition                            taps  reference memory words
==========  ====================================  ====  ======================
0 to 2      LTE primary sync, roots 25, 29, 34    512   0 to 95
3 to 5      NR primary sync, 15 kHz, NID2 0 to 2  512   96 to 191
6 to 8      NR primary sync, 30 kHz, NID2 0 to 2  256   192 to 239
==========  ====================================  ====  ======================

A reference word holds 16 taps, tap 16w + j in bits [2j + 1 : 2j], with bit 2j set when sI is -1 and bit 2j + 1 set when sQ is -1. The references are computed by the test-case generator from the published definitions (a 62-subcarrier Zadoff-Chu sequence on a 512-point inverse FFT for LTE, a 127-subcarrier m-sequence on a 512- or 256-point inverse FFT for NR), so each covers one useful symbol at 7.68 Msps.

====================================================  ===========================
item                                                  figure at 32 lanes
====================================================  ===========================
taps per output sample (3 x 512 + 3 x 512 + 3 x 256)  3,840
busy cycles per sub-band and batch (3,840 / 8)        480
busy cycles per batch, 8 sub-bands                    3,840
batch period (32 x 130.2 cycles)                      4,167
idle cycles per batch at the average rate             327
reference switches per batch                          72, none costs a cycle
window memory reads per busy cycle                    one 64-bit word (8 samples)
====================================================  ===========================

A batch covers outputs m0 to m0 + 31 of every sub-band, with m0 a multiple of 32. The sub-bands are processed in the order 0, 2, 4, 6, 1, 3, 5, 7 and the references in the order 0 to 8. Sub-band sb can start once its sample m0 + 32 + 510 has been written to the window memory.

The four window memories hold sub-bands 2w and 2w + 1 in memory w, 128 words (1,024 samples) each, sample n at word 128 (sb mod 2) + ((n >> 3) mod 128). Consecutive sub-bands of the order lie in different memories. The window register holds 40 samples and shifts by 8 samples in every busy cycle. Lane k reads window samples k to k + 7 by fixed wiring. A head register keeps the first 40 samples of the current sub-band and reloads the window in one cycle at the start of every reference. The head of the next sub-band is read (five words) into a second head register during the current sub-band's last reference, from the other memory, or at once when the array is idle. The first step of each reference therefore takes its samples from the head, and the window memory is read in the other steps. Sample writes go through a write buffer into a memory that is not being read.

The reference memory sits at the middle of the array's north edge. Each word is read in two consecutive cycles, one for each half word, because the memory model gives no held output. The selected eight taps reach every lane's tap register in the cycle after the memory's output, with no register between. Each lane sums its 16 conditionally negated terms of I and Q in a carry-save tree, registers the two sums, and adds them to its accumulators in the next stage. At the end of a reference the accumulators move to a second set, which shifts from lane k + 1 to lane k and drains one lane per cycle from lane 0 into the shared threshold compare while the next reference runs. A 256-tap reference lasts 32 cycles, so the drain of 32 lanes fits. The compare keeps the metrics of the last eight lanes drained and decides each output when the output eight lanes after it drains, so that both neighbours are known. The last eight outputs of a reference are decided in the eight cycles after its drain, beside the first lanes of the next drain, which need no decision then. Marks and the judged report leave the compare eight cycles after their lanes.

After the last reference of sub-band sb, the array reports m0 + 31 as judged for sb. The batch's idle cycles are the cycles of its period in which no lane accumulated. ``ARRAY_IDLE_MIN`` keeps the least idle count of any completed batch. A value of 0 means that the array ran a batch back to back with the next and is falling behind.

Each sub-band's window ring holds 1,024 samples, and a batch needs 32 + 511 + 8 of them. A sample write that would overwrite a sample of a batch that has not finished is still made, and is counted in ``SLOT_DROPS``. The prefix correlator counts a sample that finds its input queue full there too.

When ``ARRAY_DISABLE`` is set, the array completes the reference in progress and then starts no batch. The sub-bands' batches are skipped as their samples arrive, each skipped batch is reported as judged, and the outputs that it would have covered are recorded as not judged. Clearing the bit resumes at the next batch.

Envelope and pulse detection
----------------------------

The envelope of sample n is the power of the ingress samples t = 4n to 4n + 3, taken from their upper 12 bits:

   e[n] = (sum over t of (I_t >>> 4)^2 + (Q_t >>> 4)^2) >> 2     (24 bits)

Each sub-band tracks a noise floor F (24 integer and 8 fraction bits), cleared by reset. The first 64 samples after a core reset (n = 0 to 63) train it as F = F + 4 e[n], so that F is 256 times their mean after sample 63, and none of them starts a pulse. From then on F is updated as F = F + (256 e[n] - F) >>> 6 on a sample that is outside a pulse and does not start one. A pulse starts at n when e[n] > (F >> 8) x K_on >> 3 and e[n] > ``PULSE_MIN_LEVEL``. K_on and K_off come from ``PULSE_THRESHOLD``.

After the start sample s, a sample with e[n] <= (F >> 8) x K_off >> 3 is low. The detector counts the low samples in a row, and a sample that is not low sets the count back to 0, so the low samples before it stay in the pulse. The pulse is closed by the sample c that brings the count to 12, or by the sample c = s + 4,095, whichever comes first. With r the count just before c, the pulse has width w = c - s - r and covers [s, s + w - 1], so a closing run of low samples is not part of it. F holds from s to s + 1,023. On every later sample of the pulse, c included, F is updated as outside a pulse, and c does not start a new pulse.

The training lets the thresholds start from the noise after reset, where F = 0 would make every sample a pulse sample. The update after 1,024 samples (133 us, longer than any radar pulse) lets F follow a lasting rise of the noise, which would otherwise hold the detector in pulses that run to the cap back to back. A pulse of up to 1,024 samples keeps its width and peak exactly. A longer one ends when F has risen so close to its level that 12 samples in a row are low.

The run of 12 samples (1.6 us) keeps an OFDM burst whose power sits near the thresholds in one pulse. Ending a pulse at the first low sample split such a burst into a pulse about every four samples, and two such sub-bands filled the descriptor memory. In return, two pulses with fewer than 12 low samples between them are reported as one.

The start sample and the samples of the pulse that are not low are its strong samples. The peak is the largest e over the strong samples, which is the largest e over [s, s + w - 1] whenever K_off <= K_on. The coincidence mask has bit i set when sub-band i has a strong sample of a pulse at the index of a strong sample of this pulse, so the pulse's own bit is always set. A sample of the other group with the same index counts as coincident.

The descriptor is written into the descriptor memory a few cycles after the closing sample c. Pulses that close on the same beat are written in sub-band order.

=========  =======================================
bits       descriptor field
=========  =======================================
[63:61]    sub-band
[60:37]    start index s
[36:25]    width w (1 to 4,095)
[24:9]     peak, min(peak >> 8, 65535)
[8:1]      coincidence mask
[0]        0
=========  =======================================

The descriptor memory is a queue of 256 entries. After a core reset the queue writes word 0 first and then each next word, wrapping after word 255. A descriptor that finds it full is dropped and counted in ``DESC_DROPS``, and it freezes no capture.

Judging, blanking and the decision tree
---------------------------------------

The classifier keeps a map of cellular marks for each sub-band, one bit for every 16 samples, in a ring of 128 slots (2,048 samples). A mark [a, b] from either correlator sets the slots a >> 4 to b >> 4. When the sub-band's envelope enters slot k, slot (k + 8) mod 128 is cleared, so the map covers the last 1,920 samples.

The head descriptor (start s, end e = s + w) is judged once the prefix correlator has reported e + 692 and the sync array has reported e + 31 as judged for its sub-band. That is about 90 us after the pulse. The judge then tests the slots max(s, e - 1024) >> 4 to (e - 1) >> 4 together and drops the pulse if any of them is marked. A mark and a clear of the same slot in one cycle leave it clear. A pulse longer than 1,024 samples (133 us) is therefore checked over its last 1,024 samples only. Because a slot covers 16 samples, a mark whose span starts after e but inside the pulse's last slot also drops the pulse when it arrives before the judge reads that slot. Only a 15 kHz prefix detection decided after e + 692 can do that, so whether it counts depends on timing. If the sub-band's envelope passes e + 896 while the head descriptor waits, older slots may have been reused, so the descriptor is dropped and counted in ``DESC_DROPS``. That happens only after long back-pressure on the report stream. A dropped pulse ends there.

A surviving pulse gets its repetition interval and bandwidth:

- PRI = min(s - s_prev, 65535) in samples, modulo 2^24, where s_prev is the start of the previous surviving pulse of the sub-band. It is 0 for the first one after reset.
- The bandwidth B is the length of the run of set bits in the coincidence mask that contains the sub-band's own bit (1 to 8, in units of 20 MHz). The run does not wrap from sub-band 7 to 0.

The decision tree walks the 64 nodes of the tree memory from node 0, one node every two cycles. A node is a 28-bit word.

=========  ================================  ====================================
bits       internal node (bit 27 = 0)        leaf (bit 27 = 1)
=========  ================================  ====================================
[26:25]    feature                           0
[24:12]    threshold (13 bits)               0
[11:6]     next node if feature < threshold  0
[5:0]      next node otherwise               [8] capture keep, [7:0] label
=========  ================================  ====================================

The features are 0: width, 1: min(PRI >> 3, 8191), 2: B, 3: min(peak field >> 3, 8191). Every node read counts as a visit, and a leaf read as the 16th visit is accepted. A walk that has visited 16 nodes without reaching a leaf stops with label 255 and no capture keep, so a malformed or looping tree cannot hang the classifier. The largest useful depth is therefore 15 internal nodes.

While ``TREE_HOLD`` is set, the walker starts no node read, and the walk in progress and all later descriptors wait. A walk that the bit stops before its leaf starts again from node 0 when the bit clears, so each label comes from the nodes of one tree. Software sets the bit before rewriting the tree and clears it afterwards.

The report of a labeled pulse is

=========  =======================================
bits       report field
=========  =======================================
[63:56]    label
[55:53]    sub-band
[52]       not judged by the sync array
[51:49]    B - 1
[48:37]    width w
[36:21]    PRI
[20:0]     start index s, lower 21 bits
=========  =======================================

Bit 52 is set when an output m with s - 512 < m < e lies in a batch that the sub-band skipped under ``ARRAY_DISABLE``. The classifier keeps for each sub-band one bit for each of its last 16 batches and the latest skipped batch before them. A pulse is judged at most 13 batches after its last output e - 1 (the array lags the envelope by at least 511 samples, and the judge drops a descriptor once the envelope passes e + 896), so that answers the rule exactly, whatever the number of episodes. Reports leave in the order in which their descriptors were written. A finished report waits in the walker's output register, then in a four-entry queue and then in the two-entry skid buffer at the pins. While all three are full, the judge still drops cellular and stale pulses and stops only at its next surviving pulse, whose walk then waits to hand over its report. Descriptors then collect in the descriptor memory.

Report mask
~~~~~~~~~~~

``REPORT_MASK`` (one bit per sub-band, from release 1.3) lets the radio controller silence the reports of sub-bands that it does not use. The mask acts where a report enters the four-entry queue. A report whose sub-band bit is set is taken from the judge as usual, when the queue has room, and is not written into the queue. Everything before that point is unchanged: the pulse is judged, its label acts on the capture, and ``DESC_DROPS``, ``SYNC_DETECTS`` and ``PREFIX_DETECTS`` count as before. ``REPORT_COUNT`` counts the beats sent at the pins, so it leaves masked reports out. A report that is already in the queue or in the skid buffer when its bit is set is still sent.

The decision for a report is taken when the walker forms it. While the walker walks the tree it looks up the mask bit of the walk's sub-band in a register, and the report keeps that bit from its send until it enters the queue or is dropped there. The mask register loads while the core acknowledges the write, through a registered strobe, from the second cycle after the write's access cycle. A report formed from the fourth cycle after the write's access cycle on is therefore judged against the new mask. The judge's handshake with the queue is not changed, so the change only gates the queue's write. The cases at the edges follow from that.

========================================================  ==========================================================================================================
case                                                      outcome
========================================================  ==========================================================================================================
mask write while reports are formed                       a report formed within three cycles of ``clk`` after the write's access cycle may keep the old bit, and every later one takes the new bit
mask bit set while its report waits for room              the report keeps the bit it was formed with, so it is still sent
masked report that meets a full queue                     it waits for room like any report and is then dropped, because the queue's ready to the judge ignores the mask
all eight bits set while ``report_tready`` is low         the queued reports wait for ``report_tready`` and are sent, and every report formed later is dropped once the queue has room
mask change during a capture freeze                       no effect on the capture, because the capture follows the labels and not the reports
mask 0                                                    no report is dropped at the queue
========================================================  ==========================================================================================================

``ID`` and ``REPORT_MASK`` are read like every other register, through the bank's read multiplexer into ``core_read_data``, which has no reset.

``ID`` reads ``0x52534402``. Release 1.2 reads ``0x52534401``, and there ``0x000B`` is an unlisted address that reads 0 and ignores writes.

Capture
-------

The capture memories hold sub-bands 2c and 2c + 1 in memory c, 128 words each. A word holds eight consecutive samples of one sub-band, sample j of the word in bits [16j + 15 : 16j] with I in the lower byte. The capture sample of ingress sample t is clamp(I >>> S, -128, 127) and clamp(Q >>> S, -128, 127), with S = ``CAPTURE_SHIFT``. So each sub-band keeps its last 1,024 samples, 33.3 us.

Each sub-band is in one of four states.

==========  =================================================  ===========================
state       meaning                                            recording
==========  =================================================  ===========================
RECORDING   samples are written                                yes
PENDING     frozen by a descriptor whose label is not known    no
KEPT        frozen and waiting for readout                     no
READOUT     being sent on the capture stream                   no
==========  =================================================  ===========================

A descriptor written for a RECORDING sub-band moves it to PENDING, owned by that descriptor. When the owner's walk ends with a leaf whose capture-keep bit is set, the sub-band moves to KEPT. When the owner is dropped, as cellular or as stale, or its label has no capture keep, the sub-band returns to RECORDING. A write of 1 to ``CAPTURE_TRIGGER`` moves every PENDING sub-band, and every RECORDING sub-band outside its hold-off, to KEPT. While a sub-band is frozen it records nothing, so a second pulse in it gets no capture of its own, and the samples that arrive during the 90 us of a pending freeze are lost to the capture. A freeze by a descriptor first completes the word being assembled, so that the record ends between 0 and 64 samples after the closing sample (t = 4c + 3). A freeze by the trigger or by a kept label discards the partial word. Recording resumes with a new word.

A sub-band that returns to RECORDING, after its readout or after a pending freeze is released, is held off until 128 new words (1,024 samples, 33.3 us) have been written. During the hold-off a descriptor or a trigger freezes nothing in that sub-band and is not counted. The descriptor is judged and reported as usual, and its label has no effect on the capture. The hold-off starts in the cycle of the release, so a descriptor written in that cycle is held off too. Without it, a freeze soon after a release kept a record of a few new samples joined to samples from before the earlier freeze, read out as one packet with an unmarked gap. Reset clears the hold-off.

The readout takes the lowest KEPT sub-band whenever it is idle and sends its 128 words oldest first, starting at the word that the writer would have written next. ``capture_tuser`` carries the sub-band number and ``capture_tlast`` marks the 128th beat. The sub-band returns to RECORDING when its last beat has been accepted. Words that were never written since reset hold unknown data. A capture write wins over a readout read of the same memory in the same cycle, and the read follows in the next cycle.

Clocks, resets and modes
------------------------

=========  ========  =======  =================================================
clock      port      period   domain
=========  ========  =======  =================================================
clk        clk       1.0 ns   everything but the register-port side
reg_clk    reg_clk   5.0 ns   register-port side, asynchronous to clk
=========  ========  =======  =================================================

=======  =========================================  =============================================
mode     case analysis                              clocks
=======  =========================================  =============================================
func     scan_mode = 0, scan_enable = 0             clk 1.0 ns, reg_clk 5.0 ns
shift    scan_mode = 1, scan_enable free            clk 10 ns clocks every flip-flop
=======  =========================================  =============================================

In scan mode the clock mux ``scan_clock_mux`` puts the register-port flip-flops on ``clk``, so the eight chains need no lockup latch. Clock gates (``clock_gate``, an ICGx1) take ``scan_enable`` on their test input. ASAP7 scan flip-flops have no asynchronous reset, so every functional register has a synchronous reset from its domain's reset pipeline. Synchronizers and reset synchronizers are not on the chains.

Both resets assert asynchronously into a two-stage reset synchronizer and release through it, followed by a two-stage reset pipeline at the top. Every module with resettable flip-flops takes one more copy of the pipeline output (``reset_local_q``) and resets its own registers from it, which keeps each reset net local on the 360 x 180 um die. A module passes the pipeline output to its submodules unchanged, so every register sees one local stage and all units leave reset in the same cycle. The two-flop synchronizers on both sides of the register port take the pipeline output directly. Every clock gate's enable includes its module's local reset, so that gated registers see an edge during reset.

==========  ===========================================  ===================  ==================================================================
reset       minimum length                               release after        what it clears
==========  ===========================================  ===================  ==================================================================
rst_n       20 cycles of clk and four cycles of reg_clk  5 cycles of clk      the core: ingress, datapath, classifier, capture, register bank
reg_rst_n   1,000 cycles of reg_clk                      5 cycles of reg_clk  the register-port side: its request, acknowledge and synchronizers
==========  ===========================================  ===================  ==================================================================

Inside the core, 6 cycles of clk would do: two for the synchronizer, two for the pipeline, one for the local stage and one gated edge. The core reset must also outlast a register request that the register-port side has already acknowledged, or the core serves it a second time after the reset. The core's acknowledge can reach the first synchronizer stage on the register-port side up to 4 ns after ``rst_n`` falls, ``reg_ack`` follows two ``reg_clk`` edges later, and a ``reg_req`` lowered within one ``reg_clk`` cycle of ``reg_ack`` takes the request down 19 ns after ``rst_n`` falls. The core samples the request again from 5 cycles after ``rst_n`` rises, so any reset longer than 14 ns keeps that request from it, and 20 cycles leave 5 ns in hand. At a slower ``reg_clk`` the request falls up to 4 ns plus three of its cycles after ``rst_n`` falls, and a reset of four cycles of ``reg_clk`` covers that as well.

A register-port reset takes the request down but cannot stop a core access already under way. A reference access can wait one batch (4,167 cycles of ``clk``) for the memory, and the core then raises and drops its acknowledge for the abandoned request. That has to end before a new request reaches the core, or the late acknowledge answers the new request. With the 20 ns that the request takes to fall and the 25 ns of release, about 4.2 us of reset are needed, and 1,000 cycles of ``reg_clk`` (5 us) cover it.

Memory contents are not cleared by either reset. The interface document gives what each reset alone does at the ports.

Floorplan
---------

The first synthesis decides the outline. The core area is (cell area + 15,186 um2 of macros) / 0.53 at an aspect ratio of 2:1, with the long edges north and south. The macros stand in one band along the north edge, away from the busy south edge, in R0 or MY only, because their pins lie on one vertical edge in M4. From west to east the band holds the four capture memories, the window memories with the reference memory between the two window pairs, the eight delay lines, and the descriptor and tree memories. Pairs of columns face each other across a pin channel about 12 um wide, which also holds each memory's input and output registers. The lane array fills the middle of the south band under the window and reference memories, in lane order from west to east. The front end sits at the south edge above the ingress pins, and the register bank at the west edge. The ingress data, the capture write path and the capture readout cross the die, so each carries a pipeline register for about every 100 um.

The south edge holds the 332 pins of the three streams, the clock and the core reset. The pin order is frozen in ``constraints/pin_order.txt``. The register port and scan pins sit on the west edge.

Clock tree
----------

The tree of ``clk`` must reach every flip-flop within 350 ps of the clock pin at SS, with the SDC's 5% late derate, and the latest and earliest flip-flop must lie within 80 ps of each other. Every flip-flop sits below the same seven stages, and no delay buffer balances them. A root buffer stands at the clock pin, so the port's driver sees only a short stub. The trunk (centre, four quadrants, sixteen regions) stands on a 4 x 4 grid over the flip-flops, routed on M5 to M7 at double spacing, so its wires match. The kit allows only a few wire widths on these layers, so the trunk keeps the default width. Each region splits its load among taps of equal count. A tap drives middle buffers, each of which drives at most eight leaf buffers of at most 28 flip-flops within 40 um, which keeps the clock-pin slew within 60 ps at TT. A leaf or middle buffer with less than a quarter of its full load joins the nearest group with room, because a lightly loaded buffer clocks its flip-flops early. A clock gate (upsized to ICGx8DC) stands in for a middle buffer and drives its own leaves, or stands in for a tap where it needs middle buffers of its own.

The tree is built in SLVT at the clock-tree stage, because SLVT is the faster at 0.63 V (with the same wires in LVT, run 009 read 360.5 ps against the budget below), and because the hold repair of that stage must see the final tree.

==================================  ==========  ==========================================
stage                               budget      cell (SLVT)
==================================  ==========  ==========================================
clock pin to root buffer            15 ps       BUFx24 at the pin
root to centre                      40 ps       BUFx24
centre to quadrants                 60 ps       BUFx24, double-spaced trunk
quadrants to regions                55 ps       BUFx24, double-spaced trunk
regions to taps                     45 ps       BUFx24
taps to middle buffers or gates     45 ps       BUFx16f, or a gate
middle buffers or gates to leaves   50 ps       BUFx12f (free), BUFx16f (gated)
leaves to flip-flops                40 ps       28 flip-flops within 40 um
total                               350 ps
==================================  ==========  ==========================================

Each macro is clocked through its own clock gate, and each gate from its own buffer, hung on the tree where the macro clock leads the mean arrival at the flip-flops they read from and write to by 100 ps (the tree memory by 90 ps), since hold into the macros binds at FF. The window memories lead by 20 ps only, because their address comes from the scheduler in the same cycle across the pin channel. The register-port flip-flops behind the scan clock mux get a tree of their own, and in mode ``shift`` the mux's scan input is hung where those flip-flops land with the rest.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry only power. The grid uses the M1 and M2 rails, M5 and M6 straps (M5 also over the macros, to their M4 pins), M7, and M8 and M9 straps with the block's supply pins on M9. Static drop must stay within 3% of the supply on each rail, with the macro powers of the specification (1.2 mW for each 256x64 or 256x32, 2.4 mW for each 256x128, 0.4 mW for the 64x28, 26.8 mW in all).

Spare cells
-----------

Clusters of spare cells sit in the base layers from release 1.2 on, so that a later change can be made in the metal layers alone. They are sized for a register field of up to eight bits with about 10 flip-flops and 40 gates in the register and report paths, and for a small fix anywhere else. ``flow/spare_plan.tcl`` holds the plan and ``flow/spares.tcl`` builds it.

Each cluster holds the kinds that a small fix needs, in the flavours and drives that the design's own logic and repairs use. The logic is mostly RVT at x1 and x2, and timing repair adds SLVT buffers, so one SLVT buffer is included. The kit has no 2:1 mux cell, so a mux is made from an AO22 with an inverter on its select, as synthesis does. The flip-flop is the design's scan flip-flop.

==================  ======================  ===========  ===========
kind                cell                    grid         port
==================  ======================  ===========  ===========
inverter            INVx1, INVx2 (RVT)      2, 1         4, 1
buffer              BUFx2 (RVT, SLVT)       1, 1         1, 1
NAND, NOR           NAND2x1, NOR2x1 (RVT)   2, 2         4, 4
AOI, OAI            AOI21x1, OAI21x1 (RVT)  1, 1         1, 1
mux                 AO22x1 (RVT)            1            2
XOR, XNOR           XOR2x2, XNOR2x2 (RVT)   1, 1         1, 1
tie high            TIEHIx1 (RVT)           1            1
flip-flop           SDFHx1 (LVT)            1            5
input tie           TIELOx1 (RVT)           1            1
cells                                       17           28
==================  ======================  ===========  ===========

Grid clusters stand on a grid of 14 x 7 points over the core (26.4 x 26.5 um), which leaves no point more than 18.7 um from a grid point. A point under a macro moves to the nearest row and is dropped where a cluster already stands within half a pitch. Clusters are then added at the standard cell farthest from any cluster until every cell of the global placement lies within 20 um of a cluster's centre. Port clusters are added two along each of the four port groups (register port, ingress, report and capture), 6 um inside the core, and one at the cell centroid of each of ``u_reg_bank`` and ``u_reg_port``. The ten port clusters hold 50 of the flip-flops.

=============================  ===============================================
item                           figure (spare stage, or estimate)
=============================  ===============================================
clusters                       90 grid, 10 port
cells                          1,810, of which 140 flip-flops
area                           198.1 um2, 0.89% of release 1.1's 22,310 um2
utilization                    about 0.3 points more than release 1.1's 55.0%
leakage at TT                  about 1.7 uW (1.2 uW of it in the SLVT buffers)
clock power at TT              about 0.17 mW, for the 140 flip-flops
farthest standard cell         19.1 um from a cluster's centre
=============================  ===============================================

Every input of a cluster is held low by the cluster's own TIELO, flip-flop D, SE and SI included, and every output is left unconnected. One metal change frees an input, since only the wire from the tie net to the pin has to be cut. The cells and nets are named ``spare_g<NN>_<cell>_<index>`` and ``spare_p<NN>_<cell>_<index>`` (grid and port clusters), with the tie cell ``spare_g<NN>_tie`` and its net ``spare_g<NN>_low``. The cells are placed FIRM after global placement, so that legalization moves the logic around them, and the gates, ties and tie nets are dont_touch, so that repair and resizing keep them.

The spare flip-flops hang on the clock tree, because the tree builder then balances them with the other flip-flops. Each costs about 1.2 uW of clock power at TT (0.65 fJ of internal energy a cycle at the pin, from the kit's Liberty at 40 ps slew, and its share of the leaf buffers, 14.6 mW over about 25,700 sinks in run 012), so 140 flip-flops cost about 0.17 mW, 0.15% of release 1.1's 114.8 mW. Run 013's first pass measured the spare clusters at 0.18 mW of its 115.2 mW (``make power-split``, unit ``spare cells``), and so did its second first pass, whose database is release 1.2's (run 014). The leakage is from the median leakage of each cell in run 012's power check. A flip-flop whose clock pin was tied would have to be joined to a leaf net later by a metal change. The connection of up to 20 um and the pin add about 3.9 fF to the leaf, which at the leaf buffer's 0.38 ps/fF (BUFx12f in SLVT at SS) delays every flip-flop of that leaf by about 1.5 ps, against a hold margin of 5.7 ps at FF in release 1.1. The spare flip-flops are not on the scan chains. A used spare either joins a chain by the same metal change (its SI from the previous flip-flop's QN, its QN to the next one's SI, its SE to ``scan_enable``), which lengthens one chain by one flip-flop, or stays off the chains and is listed as unscanned by the scan check.

Use of the spares
~~~~~~~~~~~~~~~~~

Release 1.3 made ``REPORT_MASK`` and the new ``ID`` in the metal layers alone, on 161 spares of release 1.2's layout (release notes, release 1.3). The layout is now built from synthesis with that logic in the RTL, so every cluster is unused again.

Units
-----

=====================  ====================  ================================================================================
instance               module                contents
=====================  ====================  ================================================================================
u_ingress              ingress_port          pin register, four-beat buffer, drop count
u_front_end            front_end             halfbands, quantizers, envelope, capture samples
u_prefix               prefix_correlator     two engines, eight delay lines
u_array                sync_array            lanes, window and head registers, references, window energy, threshold compare
u_classifier           pulse_classifier      pulse detector, descriptor store, mark map, judge, tree walker
u_report               report_port           report queue and pin skid buffer
u_capture              capture_buffer        capture writer, freeze states, readout, pin skid buffer
u_reg_port             reg_port              register-port side on reg_clk
u_reg_bank             reg_bank              registers, counters and memory access in the core
=====================  ====================  ================================================================================

Every macro is instantiated through a wrapper (``sram_256x64``, ``sram_256x32``, ``sram_256x128``, ``sram_64x28``) as ``u_ram``. A wrapper reads when enabled without write, and its read data is valid in the next cycle only. The wrapper's clock gate (``u_clock_gate``) passes a clock edge to the macro only in a cycle with its enable high, or with ``scan_enable`` high, because the kit's macro Liberty charges 1.345 pJ on every clock edge whatever ``ce_in`` holds. The enable still drives ``ce_in``. The read data of a cycle without an access is unused, as before. The project's own models of the four macros replace the word on a write and give unknown read data in every cycle without a read, because the shipped models OR each write into the old word and the 64x28 ships none.

Sizes and margins
-----------------

The first estimate of about 50,000 cells was far too low. The synthesis of run 006 counts 137,580 cells at ``LANES`` = 32, and that count is the corrected estimate. The first synthesis (run 001, 136,838 cells) gives the split by unit: the sync array about 44,000 cells, 32,000 of them in the lanes, the classifier 24,000, the front end 17,000 and the prefix correlator 16,000. A quarter of all cells are flip-flops, because the halfband histories, the mark map, the window write buffer and the lane accumulators need far more registers than the estimate counted. The run-length counters and capture hold-offs of the second design review add 109 flip-flops, which neither count includes. The count stays under the size limit of 150,000 cells (1.5 times the locked 100,000).

``LANES`` stays at 32. Over the accepted range of 30 to 40 lanes, each lane moves the total by about 1,000 cells, so no lane count comes near the first estimate. Thirty lanes would save about 2,000 cells, but they need a realigning shifter between the window memory and the window and leave 66 idle cycles a batch instead of 327.

The main margins are listed here.

================================  =================================  =================
item                              budget                             margin
================================  =================================  =================
sync array, cycles per batch      3,840 busy of 4,167                327 idle
prefix correlator, per engine     64 of 130.2 cycles per sample      51%
descriptor memory                 256 entries for 90 us              2.8 pulses per us
reference memory                  240 of 256 words                   16 words
delay line                        548 of 2,048 samples               ring
window memory                     551 of 1,024 samples per sub-band  ring
================================  =================================  =================
