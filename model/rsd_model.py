#!/usr/bin/env python3
# Radar detector reference model

import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

SUBBANDS = 8
LANES = 32
INDEX_MASK = (1 << 24) - 1

# Least mean quantized power |x|^2 of both windows at the main lag
POWER_FLOOR = 4

# Samples from a prefix group's first pass to its decision, per numerology
DECISION_DELAY = (144, 239, 120)

# Strong control passes, per numerology, that end a prefix group's wait without a detection, and
# the saturation value of the strong counts
STRONG_PASSES = (6, 6, 10)
STRONG_COUNT_MAX = 31

# Span test: the loud bound is 2^SPAN_RATIO times the quiet bound, per numerology
SPAN_RATIO = (2, 3, 3)

# A sync detection's metric stands PEAK_RATIO times above the metric PEAK_DISTANCE outputs away
PEAK_DISTANCE = 8
PEAK_RATIO = 5

NUMEROLOGIES = (
    ("15 kHz", 512, 36, 192),
    ("30 kHz", 256, 18, 96),
    ("60 kHz", 128, 9, 48),
)

REFERENCE_LENGTHS = (512, 512, 512, 512, 512, 512, 256, 256, 256)
REFERENCE_FIRST_WORD = (0, 32, 64, 96, 128, 160, 192, 208, 224)
REFERENCE_WORDS = 240
REFERENCE_FAMILY = (0, 0, 0, 1, 1, 1, 2, 2, 2)

SLOT_SAMPLES = 16
JUDGE_SPAN = 1024
PREFIX_JUDGE_DELAY = 692
SYNC_JUDGE_DELAY = 31
STALE_DELAY = 896
WIDTH_LIMIT = 4095
END_RUN = 12
TRAINING_SAMPLES = 64
TRACKING_WIDTH = 1024
DESCRIPTOR_ENTRIES = 256
TREE_NODES = 64
TREE_VISITS = 16

CAPTURE_WORDS = 128
CAPTURE_WORD_SAMPLES = 8
HOLDOFF_WORDS = 128

ARRAY_ORDER = (0, 2, 4, 6, 1, 3, 5, 7)
ARRAY_CYCLES_PER_SUBBAND = 3840 // 8

# Rough latencies in clk cycles, used only to time the judge and the capture
# states. Events closer than the margin to an estimated edge are reported as
# ambiguous instead of being guessed.
JUDGE_LATENCY = 120
READOUT_CYCLES = 200
AMBIGUITY_MARGIN = 400


def sat16(value):
    return np.clip(value, -32768, 32767)


def halfband_first(x):
    x = np.asarray(x, dtype=np.int64)
    padded = np.concatenate([np.zeros(6, dtype=np.int64), x])
    t = np.arange(1, len(x), 2) + 6
    total = (-padded[t] + 9 * padded[t - 2] + 16 * padded[t - 3]
             + 9 * padded[t - 4] - padded[t - 6] + 16)
    return sat16(total >> 5)


def halfband_second(y):
    y = np.asarray(y, dtype=np.int64)
    padded = np.concatenate([np.zeros(10, dtype=np.int64), y])
    u = np.arange(1, len(y), 2) + 10
    total = (3 * padded[u] - 25 * padded[u - 2] + 150 * padded[u - 4]
             + 256 * padded[u - 5] + 150 * padded[u - 6]
             - 25 * padded[u - 8] + 3 * padded[u - 10] + 256)
    return sat16(total >> 9)


def quantize(value, shift):
    value = np.asarray(value, dtype=np.int64)
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    return np.clip((value + rounding) >> shift, -8, 7)


def pack_sample(i, q):
    return (np.asarray(i) & 0xF) | ((np.asarray(q) & 0xF) << 4)


def sync_samples(i, q, shift):
    return (quantize(halfband_second(halfband_first(i)), shift),
            quantize(halfband_second(halfband_first(q)), shift))


def prefix_samples(i, q, shift):
    count = len(i) // 4
    i = np.asarray(i, dtype=np.int64)[3:4 * count:4]
    q = np.asarray(q, dtype=np.int64)[3:4 * count:4]
    return quantize(i, shift), quantize(q, shift)


def envelope(i, q):
    count = len(i) // 4
    i = np.asarray(i, dtype=np.int64)[:4 * count] >> 4
    q = np.asarray(q, dtype=np.int64)[:4 * count] >> 4
    power = (i * i + q * q).reshape(count, 4).sum(axis=1)
    return power >> 2


def capture_samples(i, q, shift):
    i = np.clip(np.asarray(i, dtype=np.int64) >> shift, -128, 127)
    q = np.clip(np.asarray(q, dtype=np.int64) >> shift, -128, 127)
    return (i & 0xFF) | ((q & 0xFF) << 8)


def window_sum(values, width):
    # Sum of values[n - width + 1 .. n], samples before the first are zero
    cumulative = np.concatenate([[0], np.cumsum(values, dtype=np.int64)])
    n = np.arange(len(values))
    return cumulative[n + 1] - cumulative[np.maximum(n + 1 - width, 0)]


def delayed(values, lag):
    out = np.zeros_like(values)
    if lag < len(values):
        out[lag:] = values[:len(values) - lag]
    return out


def lag_passes(i, q, lag, width, threshold, control=False):
    lagged_i = delayed(i, lag)
    lagged_q = delayed(q, lag)
    real = window_sum(i * lagged_i + q * lagged_q, width)
    imag = window_sum(q * lagged_i - i * lagged_q, width)
    power = window_sum(i * i + q * q, width)
    lagged_power = delayed(power, lag)
    scale = 4096 if control else 1024
    passes = scale * (real * real + imag * imag) > threshold * (power + lagged_power) ** 2
    if not control:
        floor = POWER_FLOOR * width
        passes &= (power >= floor) & (lagged_power >= floor)
    return passes


def span_uneven(power, lag, width, ratio):
    """The windows ending in [n - N, n] hold one with P < W 2^j and one with P >= 2^ratio W 2^j
    for some j from 0 to 3. Windows ending before the first sample do not count."""
    uneven = np.zeros(len(power), dtype=bool)
    for j in range(4):
        quiet = window_sum((power < (width << j)).astype(np.int64), lag + 1) > 0
        loud = window_sum((power >= (width << (j + ratio))).astype(np.int64), lag + 1) > 0
        uneven |= quiet & loud
    return uneven


def strong_counts(strong, power, lag, width):
    """Count the strong control passes of a numerology. At a sample n that is a multiple of N the
    count is halved first, then the pass at n is added, and the count saturates at
    STRONG_COUNT_MAX. A window with P < 4 W sets the count to zero."""
    counts = np.zeros(len(strong), dtype=np.int64)
    count = 0
    floor = POWER_FLOOR * width
    for n, (passed, level) in enumerate(zip(strong.tolist(), power.tolist())):
        if n % lag == 0:
            count >>= 1
        count = min(STRONG_COUNT_MAX, count + int(passed))
        if level < floor:
            count = 0
        counts[n] = count
    return counts


def prefix_detections(i, q, threshold):
    """Return {numerology index: [(first candidate, last candidate, sample of the decision)]}.

    An even pass is a main lag pass whose span is even, and a clean pass an even pass whose
    control lag fails. A strong control pass is one where the control lag passes the main lag's
    test. Even passes form groups, one less than 2 W after the previous joining its group. A
    candidate is a clean pass less than 2 W after its group's first pass f. A group with
    candidates waits for its decision at f + D. Its wait count starts at the strong count of its
    first candidate a and adds each strong control pass after a. The group detects at f + D
    unless the wait count reaches STRONG_PASSES at some sample of [f + 2 W, min(f + 2 W + Nc,
    f + D)]. A group that starts during the wait, up to f + D, has no candidates."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    found = {}
    for index, (_, lag, width, control) in enumerate(NUMEROLOGIES):
        main = lag_passes(i, q, lag, width, threshold)
        other = lag_passes(i, q, control, width, threshold, control=True)
        strong = lag_passes(i, q, control, width, threshold)
        power = window_sum(i * i + q * q, width)
        even = main & ~span_uneven(power, lag, width, SPAN_RATIO[index])
        clean = even & ~other
        counts = strong_counts(strong, power, lag, width)
        decision = DECISION_DELAY[index]
        groups = []
        for n in np.flatnonzero(even).tolist():
            if groups and n - groups[-1][-1] < 2 * width:
                groups[-1].append(n)
            else:
                groups.append([n])
        detections = []
        waiting = -1
        for group in groups:
            first = group[0]
            picked = [n for n in group if n - first < 2 * width and clean[n]]
            if first < waiting or not picked:
                continue
            waiting = first + decision
            last_check = min(first + 2 * width + control, first + decision)
            wait_counts = counts[picked[0]] + np.cumsum(strong[picked[0]:last_check + 1]) - strong[picked[0]]
            checked = wait_counts[first + 2 * width - picked[0]:]
            if not np.any(checked >= STRONG_PASSES[index]) and first + decision < len(main):
                detections.append((picked[0], picked[-1], first + decision))
        found[index] = detections
    return found


def reference_taps(words):
    """Split the 240 reference words into nine (sI, sQ) sign arrays."""
    taps = []
    for first, length in zip(REFERENCE_FIRST_WORD, REFERENCE_LENGTHS):
        bits = []
        for word in words[first:first + length // 16]:
            for j in range(16):
                bits.append((word >> (2 * j)) & 3)
        bits = np.array(bits, dtype=np.int64)
        taps.append((1 - 2 * (bits & 1), 1 - 2 * ((bits >> 1) & 1)))
    return taps


def sync_metrics(i, q, taps, outputs):
    """Metric |c_re| + |c_im| of one reference for outputs m = 0 .. outputs - 1."""
    sign_i, sign_q = taps
    length = len(sign_i)
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    view_i = np.lib.stride_tricks.sliding_window_view(i, length)[:outputs]
    view_q = np.lib.stride_tricks.sliding_window_view(q, length)[:outputs]
    real = view_i @ sign_i + view_q @ sign_q
    imag = view_q @ sign_i - view_i @ sign_q
    return np.abs(real) + np.abs(imag)


def complete_batches(samples):
    """Batches of 32 outputs whose sample m0 + 542 exists."""
    last = samples - 1 - (LANES + 510)
    return 0 if last < 0 else last // LANES + 1


def batch_energy_passes(cumulative, first, length, metric):
    """Energy test of a batch whose first output is first: E is the sum of |I| + |Q| over the
    window [first, first + length - 1], and each quarter of that window holds at least E / 8."""
    quarter = length // 4
    quarters = [int(cumulative[first + (k + 1) * quarter] - cumulative[first + k * quarter])
                for k in range(4)]
    energy = sum(quarters)
    return all(8 * part >= energy for part in quarters) and 16 * metric >= 7 * energy


def peak_passes(metric, first, m):
    """The metric at m is at least PEAK_RATIO times the metric PEAK_DISTANCE outputs before or
    after it, counting only outputs of the same batch."""
    for other in (m - PEAK_DISTANCE, m + PEAK_DISTANCE):
        if first <= other < first + LANES and metric[m] >= PEAK_RATIO * metric[other]:
            return True
    return False


def sync_detections(i, q, taps, thresholds, skipped=()):
    """Return (detections [(m, reference, metric)], outputs judged)."""
    batches = complete_batches(len(i))
    outputs = batches * LANES
    found = []
    if outputs == 0:
        return found, 0
    active = np.ones(outputs, dtype=bool)
    for first in skipped:
        active[first:first + LANES] = False
    magnitude = np.abs(np.asarray(i, dtype=np.int64)) + np.abs(np.asarray(q, dtype=np.int64))
    cumulative = np.concatenate([[0], np.cumsum(magnitude)])
    for reference, reference_taps_pair in enumerate(taps):
        metric = sync_metrics(i, q, reference_taps_pair, outputs)
        threshold = thresholds[REFERENCE_FAMILY[reference]]
        length = len(reference_taps_pair[0])
        for m in np.flatnonzero((metric >= threshold) & active):
            first = m // LANES * LANES
            if (batch_energy_passes(cumulative, first, length, int(metric[m]))
                    and peak_passes(metric, first, int(m))):
                found.append((int(m), reference, int(metric[m])))
    found.sort()
    return found, outputs


@dataclass
class Descriptor:
    subband: int
    start: int
    width: int
    peak: int
    mask: int = 0
    closed: int = None

    @property
    def end(self):
        return self.start + self.width

    @property
    def peak_field(self):
        return min(self.peak >> 8, 65535)

    def word(self):
        return ((self.subband << 61) | ((self.start & INDEX_MASK) << 37)
                | (self.width << 25) | (self.peak_field << 9) | (self.mask << 1))


def detect_pulses(envelopes, k_on, k_off, min_level):
    """Run the pulse detector of every sub-band; return descriptors in write order.

    closed is the sample that ended the pulse, and strong[sb][n] is set for the
    start and the samples above the off threshold of every pulse.
    """
    count = min(len(e) for e in envelopes)
    floor = [0] * SUBBANDS
    active = [False] * SUBBANDS
    start = [0] * SUBBANDS
    peak = [0] * SUBBANDS
    run = [0] * SUBBANDS
    strong = [np.zeros(count, dtype=bool) for _ in range(SUBBANDS)]
    written = []
    for n in range(count):
        for sb in range(SUBBANDS):
            value = int(envelopes[sb][n])
            level = floor[sb] >> 8
            if n < TRAINING_SAMPLES:
                # The first samples after reset average into the floor
                floor[sb] += 4 * value
                continue
            if not active[sb]:
                if value > (level * k_on) >> 3 and value > min_level:
                    active[sb] = True
                    start[sb] = n
                    peak[sb] = value
                    run[sb] = 0
                    strong[sb][n] = True
                else:
                    floor[sb] += (256 * value - floor[sb]) >> 6
                continue

            # Inside a pulse the floor holds until the pulse outlasts any radar pulse
            if n - start[sb] >= TRACKING_WIDTH:
                floor[sb] += (256 * value - floor[sb]) >> 6
            below = value <= (level * k_off) >> 3
            if (below and run[sb] == END_RUN - 1) or n - start[sb] == WIDTH_LIMIT:
                active[sb] = False
                written.append(Descriptor(sb, start[sb], n - start[sb] - run[sb], peak[sb],
                                          closed=n))
            elif below:
                run[sb] += 1
            else:
                run[sb] = 0
                peak[sb] = max(peak[sb], value)
                strong[sb][n] = True

    # Coincidence over the strong samples of the pulse
    for descriptor in written:
        own = strong[descriptor.subband][descriptor.start:descriptor.end]
        for sb in range(SUBBANDS):
            if np.any(own & strong[sb][descriptor.start:descriptor.end]):
                descriptor.mask |= 1 << sb
    return written, strong


def bandwidth(mask, subband):
    low = subband
    while low > 0 and mask >> (low - 1) & 1:
        low -= 1
    high = subband
    while high < SUBBANDS - 1 and mask >> (high + 1) & 1:
        high += 1
    return high - low + 1


def walk_tree(nodes, features):
    """Return (label, keep, visited nodes)."""
    node = 0
    for visit in range(1, TREE_VISITS + 1):
        word = nodes[node] & 0xFFFFFFF
        if word >> 27 & 1:
            return word & 0xFF, bool(word >> 8 & 1), visit
        feature = word >> 25 & 3
        threshold = word >> 12 & 0x1FFF
        node = (word >> 6 & 0x3F) if features[feature] < threshold else (word & 0x3F)
    return 255, False, TREE_VISITS


def tree_features(width, pri, band, peak_field):
    return (width, min(pri >> 3, 8191), band, min(peak_field >> 3, 8191))


def report_word(label, subband, not_judged, band, width, pri, start):
    return ((label << 56) | (subband << 53) | (int(not_judged) << 52)
            | ((band - 1) << 49) | (width << 37) | (pri << 21) | (start & 0x1FFFFF))


def internal_node(feature, threshold, below, otherwise):
    return (feature << 25) | (threshold << 12) | (below << 6) | otherwise


def leaf_node(label, keep=False):
    return (1 << 27) | (int(keep) << 8) | label


@dataclass
class Config:
    quant_shift: list = field(default_factory=lambda: [0] * SUBBANDS)
    prefix_shift: list = field(default_factory=lambda: [0] * SUBBANDS)
    capture_shift: list = field(default_factory=lambda: [0] * SUBBANDS)
    k_on: int = 0x20
    k_off: int = 0x10
    min_level: int = 0x40
    prefix_threshold: int = 0xA0
    sync_thresholds: list = field(default_factory=lambda: [0x400, 0x400, 0x200])
    references: list = field(default_factory=lambda: [0] * REFERENCE_WORDS)
    tree: list = field(default_factory=lambda: [0] * TREE_NODES)
    array_disable: bool = False
    report_mask: int = 0

    def register_writes(self):
        writes = []
        for sb in range(SUBBANDS):
            writes.append((0x10 + sb, self.quant_shift[sb] | self.prefix_shift[sb] << 4
                           | self.capture_shift[sb] << 8))
        writes.append((0x18, self.k_on | self.k_off << 8))
        writes.append((0x19, self.min_level))
        writes.append((0x1A, self.prefix_threshold))
        writes.append((0x1B, self.sync_thresholds[0]))
        writes.append((0x1C, self.sync_thresholds[1]))
        writes.append((0x1D, self.sync_thresholds[2]))
        writes += [(0x1000 + w, word) for w, word in enumerate(self.references)]
        writes += [(0x1100 + w, word) for w, word in enumerate(self.tree)]

        # Write CONTROL and REPORT_MASK only when set, so that the cases of release 1.2 keep their files
        if self.array_disable:
            writes.append((0x01, 1))
        if self.report_mask:
            writes.append((0x0B, self.report_mask))
        return writes

    @classmethod
    def from_register_writes(cls, writes):
        config = cls()
        for address, data in writes:
            if address == 0x01:
                config.array_disable = bool(data & 1)
            elif address == 0x0B:
                config.report_mask = data & 0xFF
            elif 0x10 <= address < 0x18:
                sb = address - 0x10
                config.quant_shift[sb] = data & 0xF
                config.prefix_shift[sb] = data >> 4 & 0xF
                config.capture_shift[sb] = data >> 8 & 0xF
            elif address == 0x18:
                config.k_on, config.k_off = data & 0xFF, data >> 8 & 0xFF
            elif address == 0x19:
                config.min_level = data & 0xFFFFFF
            elif address == 0x1A:
                config.prefix_threshold = data & 0xFF
            elif 0x1B <= address <= 0x1D:
                config.sync_thresholds[address - 0x1B] = data & 0xFFFF
            elif 0x1000 <= address < 0x1000 + REFERENCE_WORDS:
                config.references[address - 0x1000] = data
            elif 0x1100 <= address < 0x1100 + TREE_NODES:
                config.tree[address - 0x1100] = data & 0xFFFFFFF
        return config


class Timeline:
    """Cycle estimates of sample arrival, correlator judging and the judge."""

    def __init__(self, beat_cycles, samples, skipped=None):
        self.beat_cycles = np.asarray(beat_cycles, dtype=np.int64)
        self.samples = samples
        self.skipped = skipped or {}
        self.batch_done = self._array_schedule()

    def envelope_cycle(self, subband, n):
        beat = 2 * (4 * n + 3) + (subband >> 2)
        if beat >= len(self.beat_cycles):
            return None
        return int(self.beat_cycles[beat])

    def envelope_index(self, subband, cycle):
        """Latest envelope sample of the sub-band formed by the cycle."""
        beats = int(np.searchsorted(self.beat_cycles, cycle, side="right"))
        group_beats = (beats - (subband >> 2) + 1) // 2
        return (group_beats - 4) // 4 if group_beats >= 4 else -1

    def _array_schedule(self):
        batches = complete_batches(self.samples)
        done = np.zeros((SUBBANDS, batches), dtype=np.int64)
        busy_until = 0
        for batch in range(batches):
            for subband in ARRAY_ORDER:
                ready = self.envelope_cycle(subband, batch * LANES + LANES + 510)

                # Report a skipped batch once its samples are in, without array cycles
                if batch * LANES in self.skipped.get(subband, ()):
                    done[subband, batch] = ready
                    continue
                start = max(ready, busy_until)
                busy_until = start + ARRAY_CYCLES_PER_SUBBAND
                done[subband, batch] = busy_until
        return done

    def judge_ready(self, subband, end):
        prefix = self.envelope_cycle(subband, end + PREFIX_JUDGE_DELAY)
        batch = (end + SYNC_JUDGE_DELAY) // LANES
        if prefix is None or batch >= self.batch_done.shape[1]:
            return None
        return max(prefix, int(self.batch_done[subband, batch]))


@dataclass
class PulseResult:
    descriptor: Descriptor
    order: int
    judged: bool = False
    dropped: bool = False
    stale: bool = False
    descriptor_dropped: bool = False
    marked_by: list = field(default_factory=list)
    ambiguous: list = field(default_factory=list)
    band: int = 0
    pri: int = 0
    label: int = 0
    keep: bool = False
    visits: int = 0
    not_judged: bool = False
    masked: bool = False
    report: int = None
    written_cycle: int = 0
    judge_cycle: int = None


@dataclass
class CapturePacket:
    subband: int
    end_sample: int
    keep_cycle: int
    words: list
    first_sample: int
    last_sample: int
    consecutive: bool


@dataclass
class Ambiguity:
    kind: str
    subband: int
    cycle: int
    text: str

    def __str__(self):
        return f"{self.kind} sb {self.subband} cycle {self.cycle}: {self.text}"


@dataclass
class Result:
    pulses: list
    reports: list
    prefix: list
    sync: list
    sync_outputs: int
    samples: int
    packets: list
    capture_streams: list
    counters: dict
    ambiguities: list


def slot_span(first, last):
    return first // SLOT_SAMPLES, last // SLOT_SAMPLES


def judge_pulse(result, marks):
    descriptor = result.descriptor
    low, high = slot_span(max(descriptor.start, descriptor.end - JUDGE_SPAN), descriptor.end - 1)
    for first, last, source, when in marks:
        slot_first, slot_last = slot_span(first, last)
        if slot_first > high or slot_last < low:
            continue
        if source.startswith("prefix") and when > descriptor.end + PREFIX_JUDGE_DELAY:
            # A prefix detection decided after e + 692 can reach the last slot of the
            # pulse. Whether it arrives before the judge depends on the cycle timing,
            # so it only flags the pulse.
            result.ambiguous.append(f"{source} at {when} may reach slot {high}")
            continue
        result.marked_by.append((source, when, first, last))
    result.dropped = bool(result.marked_by)
    if not result.dropped and result.ambiguous:
        result.ambiguous.insert(0, "survival depends on timing")
    else:
        result.ambiguous.clear()


def run(config, ingress, beat_cycles=None, skipped=None):
    """Model a run. ingress[sb] = (I, Q) integer arrays of equal length."""
    skipped = skipped or {}
    length = min(len(i) for i, _ in ingress)
    samples = length // 4
    if config.array_disable:
        every_batch = range(0, complete_batches(samples) * LANES, LANES)
        skipped = {sb: every_batch for sb in range(SUBBANDS)}
    if beat_cycles is None:
        beat_cycles = [(b * 3125) // 192 for b in range(2 * length)]
    timeline = Timeline(beat_cycles, samples, skipped)

    # Correlators
    prefix_found = []
    sync_found = []
    marks = [[] for _ in range(SUBBANDS)]
    sync_outputs = 0
    taps = reference_taps(config.references)
    for sb, (i, q) in enumerate(ingress):
        pi, pq = prefix_samples(i[:length], q[:length], config.prefix_shift[sb])
        for numerology, detections in prefix_detections(pi, pq, config.prefix_threshold).items():
            name, lag, width, _ = NUMEROLOGIES[numerology]
            for first, last, decided in detections:
                prefix_found.append((sb, last, numerology))
                marks[sb].append((first - lag - width + 1, last, f"prefix {name}", decided))
        si, sq = sync_samples(i[:length], q[:length], config.quant_shift[sb])
        si, sq = si[:samples], sq[:samples]
        found, sync_outputs = sync_detections(si, sq, taps, config.sync_thresholds,
                                              skipped.get(sb, ()))
        for m, reference, metric in found:
            sync_found.append((sb, m, reference, metric))
            marks[sb].append((m, m + REFERENCE_LENGTHS[reference] - 1,
                              f"sync reference {reference}", m))

    # Pulse detection
    envelopes = [envelope(i[:length], q[:length]) for i, q in ingress]
    descriptors, _ = detect_pulses(envelopes, config.k_on, config.k_off, config.min_level)

    # Judge in descriptor order
    pulses = []
    previous_start = [None] * SUBBANDS
    judge_free = 0
    queue = []
    queue_peak = 0
    counters = {"desc_drops": 0, "stale": 0}
    ambiguities = []
    for order, descriptor in enumerate(descriptors):
        result = PulseResult(descriptor, order)
        result.written_cycle = timeline.envelope_cycle(descriptor.subband, descriptor.closed)
        queue = [c for c in queue if c is None or c > result.written_cycle]
        queue_peak = max(queue_peak, len(queue) + 1)
        if len(queue) >= DESCRIPTOR_ENTRIES:
            result.descriptor_dropped = True
            counters["desc_drops"] += 1
            pulses.append(result)
            continue
        ready = timeline.judge_ready(descriptor.subband, descriptor.end)
        if ready is None or judge_free is None:
            judge_free = None
            queue.append(None)
            pulses.append(result)
            continue
        judge_cycle = max(ready, judge_free) + JUDGE_LATENCY
        judge_free = judge_cycle
        queue.append(judge_cycle)
        result.judged = True
        result.judge_cycle = judge_cycle
        seen = timeline.envelope_index(descriptor.subband, judge_cycle)
        if seen > descriptor.end + STALE_DELAY:
            result.stale = True
            result.dropped = True
            counters["stale"] += 1
            pulses.append(result)
            continue
        judge_pulse(result, marks[descriptor.subband])
        if result.ambiguous:
            ambiguities.append(Ambiguity("judge", descriptor.subband, judge_cycle,
                                         f"pulse s {descriptor.start} e {descriptor.end}: "
                                         + "; ".join(result.ambiguous)))
        if not result.dropped:
            sb = descriptor.subband
            if previous_start[sb] is None:
                result.pri = 0
            else:
                result.pri = min((descriptor.start - previous_start[sb]) & INDEX_MASK, 65535)
            previous_start[sb] = descriptor.start
            result.band = bandwidth(descriptor.mask, sb)
            features = tree_features(descriptor.width, result.pri, result.band,
                                     descriptor.peak_field)
            result.label, result.keep, result.visits = walk_tree(config.tree, features)
            result.not_judged = not_judged(skipped.get(sb, ()), descriptor)
            result.report = report_word(result.label, sb, result.not_judged, result.band,
                                        descriptor.width, result.pri, descriptor.start)

            # Leave a masked report out of the queue only, since its pulse is judged as before
            result.masked = bool(config.report_mask >> sb & 1)
        pulses.append(result)

    # Capture
    streams = [capture_samples(i[:length], q[:length], config.capture_shift[sb])
               for sb, (i, q) in enumerate(ingress)]
    packets, capture_notes = simulate_capture(pulses, streams, timeline)
    ambiguities += capture_notes

    reports = [p.report for p in pulses if p.report is not None and not p.masked]
    counters["masked_reports"] = sum(p.masked for p in pulses)
    counters["prefix_detects"] = len(prefix_found)
    counters["prefix_detect_samples"] = len({(sb, n) for sb, n, _ in prefix_found})
    counters["sync_detects"] = len(sync_found)
    counters["descriptors"] = len(descriptors)
    counters["queue_peak"] = queue_peak
    return Result(pulses, reports, prefix_found, sync_found, sync_outputs, samples,
                  packets, streams, counters, ambiguities)


def not_judged(skipped, descriptor):
    """Some output m with s - 512 < m < e lies in a batch skipped under ARRAY_DISABLE."""
    return any(first < descriptor.end and first + LANES - 1 > descriptor.start - 512 for first in skipped)


def simulate_capture(pulses, streams, timeline):
    """Freeze, keep, release and read out the capture rings of all sub-bands."""
    events = []
    for result in pulses:
        if result.descriptor_dropped:
            continue
        sb = result.descriptor.subband
        events.append((result.written_cycle, 0, sb, result))
        if result.judge_cycle is not None:
            events.append((result.judge_cycle, 1, sb, result))
    events.sort(key=lambda event: (event[0], event[1], event[3].order))

    owner = [None] * SUBBANDS
    frozen_until = [0] * SUBBANDS
    armed_from = [0] * SUBBANDS
    recorded = [[] for _ in range(SUBBANDS)]
    next_t = [0] * SUBBANDS
    readout_free = 0
    packets = []
    notes = []
    edges = [[] for _ in range(SUBBANDS)]

    def record(sb, first_t, last_t):
        # A record run starts with a new word, and a descriptor freeze completes
        # the word that holds the closing sample. Samples that reach the writer
        # after the closing sample but before the freeze are not modelled.
        whole = -(-(last_t - first_t + 1) // CAPTURE_WORD_SAMPLES) * CAPTURE_WORD_SAMPLES
        if whole > 0:
            recorded[sb].append((first_t, first_t + whole - 1))

    for cycle, kind, sb, result in events:
        if kind == 0:
            edges[sb].append(("write", cycle, result))
            if owner[sb] is None and cycle >= frozen_until[sb] and cycle >= armed_from[sb]:
                record(sb, next_t[sb], 4 * result.descriptor.closed + 3)
                owner[sb] = result
            continue
        if owner[sb] is not result:
            continue
        edges[sb].append(("label", cycle, result))
        resume = cycle
        if result.keep and not result.dropped:
            start = max(cycle, readout_free)
            readout_free = start + READOUT_CYCLES
            resume = readout_free
            packets.append(make_packet(sb, result, recorded[sb], streams[sb]))
            edges[sb].append(("readout end", resume, result))
        owner[sb] = None
        frozen_until[sb] = resume
        next_t[sb] = first_sample_after(timeline, sb, resume)

        # Hold off the next freeze until the record has refilled
        armed_from[sb] = holdoff_end(timeline, sb, next_t[sb])
        edges[sb].append(("hold-off end", armed_from[sb], result))

    # Flag descriptor writes close to an estimated end of a freeze or hold-off
    for sb in range(SUBBANDS):
        ends = [cycle for kind, cycle, _ in edges[sb] if kind != "write"]
        for kind, cycle, result in edges[sb]:
            if kind != "write":
                continue
            for end in ends:
                if abs(cycle - end) < AMBIGUITY_MARGIN:
                    notes.append(Ambiguity("capture", sb, cycle,
                                           f"descriptor at e {result.descriptor.end} written "
                                           f"{cycle - end:+d} cycles from the end of a freeze"))
    return packets, notes


def holdoff_end(timeline, sb, first_t):
    """Cycle of the last sample of the 128th word written from first_t on."""
    beat = 2 * (first_t + HOLDOFF_WORDS * CAPTURE_WORD_SAMPLES - 1) + (sb >> 2)
    if beat >= len(timeline.beat_cycles):
        return float("inf")
    return int(timeline.beat_cycles[beat])


def first_sample_after(timeline, sb, cycle):
    beats = int(np.searchsorted(timeline.beat_cycles, cycle, side="right"))
    group = sb >> 2
    return (beats - group + 1) // 2


def make_packet(sb, result, runs, stream):
    """Last 128 complete words recorded before the freeze, oldest first."""
    samples = []
    for first, last in runs:
        samples.extend(range(first, last + 1))
    samples = samples[-CAPTURE_WORDS * CAPTURE_WORD_SAMPLES:]
    words = []
    for w in range(len(samples) // CAPTURE_WORD_SAMPLES):
        word = 0
        for j in range(CAPTURE_WORD_SAMPLES):
            word |= int(stream[samples[CAPTURE_WORD_SAMPLES * w + j]]) << (16 * j)
        words.append(word)
    words = [None] * (CAPTURE_WORDS - len(words)) + words
    full = len(samples) == CAPTURE_WORDS * CAPTURE_WORD_SAMPLES
    consecutive = full and samples[-1] - samples[0] == len(samples) - 1
    return CapturePacket(sb, result.descriptor.closed, result.judge_cycle, words,
                         samples[0] if samples else None, samples[-1] if samples else None,
                         consecutive)


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(None if "x" in line.lower() else int(line, 16))
    return values


def load_case(folder):
    writes = [(value >> 32, value & 0xFFFFFFFF) for value in read_hex(os.path.join(folder, "regs.hex"))]
    config = Config.from_register_writes(writes)
    beats = read_hex(os.path.join(folder, "beats.hex"))
    cycles = []
    cycle = 0
    groups = [[], []]
    for value in beats:
        cycle += value >> 129
        cycles.append(cycle)
        groups[value >> 128 & 1].append(value & ((1 << 128) - 1))
    length = min(len(groups[0]), len(groups[1]))
    ingress = []
    for sb in range(SUBBANDS):
        lane = np.array([(data >> (32 * (sb & 3))) & 0xFFFFFFFF
                         for data in groups[sb >> 2][:length]], dtype=np.int64)
        i = lane & 0xFFFF
        q = lane >> 16
        ingress.append((np.where(i >= 32768, i - 65536, i), np.where(q >= 32768, q - 65536, q)))
    return config, ingress, cycles


def describe_report(word):
    return (f"label {word >> 56} sb {word >> 53 & 7} nj {word >> 52 & 1} B {(word >> 49 & 7) + 1} "
            f"w {word >> 37 & 0xFFF} pri {word >> 21 & 0xFFFF} s {word & 0x1FFFFF}")


def main():
    parser = argparse.ArgumentParser(description="Run the model on a case folder")
    parser.add_argument("case")
    parser.add_argument("--pulses", action="store_true", help="list every descriptor")
    args = parser.parse_args()

    print(f"model: loading {args.case}")
    config, ingress, cycles = load_case(args.case)
    result = run(config, ingress, cycles)
    print(f"model: {result.samples} samples per sub-band, {len(result.pulses)} descriptors, "
          f"{len(result.reports)} reports, {len(result.packets)} capture packets")
    if config.report_mask:
        print(f"model: REPORT_MASK {config.report_mask:#04x} leaves out "
              f"{result.counters['masked_reports']} reports")
    if args.pulses:
        for p in result.pulses:
            d = p.descriptor
            state = ("not judged" if not p.judged else "dropped" if p.dropped else f"label {p.label}")
            if p.masked:
                state += ", masked"
            print(f"  sb {d.subband} s {d.start} w {d.width} peak {d.peak_field} "
                  f"mask {d.mask:08b}: {state}")
    expected_path = os.path.join(args.case, "reports.hex")
    status = 0
    if os.path.exists(expected_path):
        expected = read_hex(expected_path)
        if expected != result.reports:
            print("model: reports differ from reports.hex")
            status = 1
        else:
            print(f"model: {len(expected)} reports match reports.hex")
    capture_path = os.path.join(args.case, "capture.hex")
    if os.path.exists(capture_path):
        words = [None if word is None else (packet.subband << 128) | word
                 for packet in result.packets for word in packet.words]
        ends = [4 * packet.end_sample + 3 for packet in result.packets]
        if read_hex(capture_path) != words or read_hex(os.path.join(args.case, "capture_end.hex")) != ends:
            print("model: capture packets differ from capture.hex")
            status = 1
        else:
            print(f"model: {len(result.packets)} capture packets match capture.hex")
    for word in result.reports:
        print("  " + describe_report(word))
    for note in result.ambiguities:
        print(f"  ambiguous: {note}")
    return status


if __name__ == "__main__":
    sys.exit(main())
