"""Bit-exact reference model of ceq_top."""

import operator
import sys
from pathlib import Path

GUARD_LEN = 945
BODY_LEN = 3780
FRAME_LEN = 4725
SEQ_LEN = 511
EXT_LEN = 217
NUM_TAPS = 1024
RING_LEN = 7168
K_MAX = 32
SUPERFRAME_LEN = 200

WINDOW_LEN = EXT_LEN + SEQ_LEN - 1 + NUM_TAPS

CONFIG_RESET = 0x218
THR_MIN_RESET = 64

# Estimator revision 2 is the one the RTL implements. It removes the coupling
# of taps 511 apart, cancels over the whole window, keeps the largest taps and
# lifts the threshold with the peak tap. Revision 1 stays for comparison.
ESTIMATOR_PRESENT = 1
ESTIMATOR_REVISED = 2
ESTIMATOR_REVISION = ESTIMATOR_REVISED

# Iteration 2 keeps taps from 1/32 of the peak while the store admits them
# from 1/16. A dropped echo's tail carries the guard's power into the body,
# so it costs far more than its own power.
PEAK_SHIFT = 4
KEEP_SHIFT = 5
PAIR_DISTANCE = SEQ_LEN

# Iteration 1 decouples each tap from 511 on against its lower partner in the store, and the
# partner's stored value is replaced by its own decoupled value. A partner that keeps less than a
# quarter of its stored magnitude was the coupled image of the tap, and the prune drops it.
IMAGE_SHIFT = 2

# The partner lookup is made this many cycles before a tap is ranked. It does not see the
# ranking of the taps of the same pass that drain in those cycles.
LOOKUP_LEAD = 9
NUM_LANES = 24

COEF_SHIFT = 12
PAIR_MAIN = 4997
PAIR_CROSS = 2122
CHAIN_CENTER = 6407
CHAIN_CROSS = 2721
CHAIN_END = 5251
CHAIN_FAR = 1155

STATUS_KEPT_OVERFLOW = 0x1
STATUS_STREAM_LATE = 0x2
STATUS_MARK_ERR = 0x4

KIND_BODY = 0
KIND_TAP = 1


# Fixed-point helpers

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Local sequence

def lfsr_next(state):
    return ((state << 1) & 0x1FF) | (((state >> 8) ^ (state >> 4)) & 1)


def lfsr_chips(count=SEQ_LEN, state=0x001):
    chips = []
    for _ in range(count):
        chips.append((state >> 8) & 1)
        state = lfsr_next(state)
    return chips


M_SEQUENCE = lfsr_chips()


def chip_sign(chip):
    return 1 - 2 * chip


def guard_sign(phase, position):
    if position < 0 or position >= GUARD_LEN:
        return 0
    return chip_sign(M_SEQUENCE[(position - EXT_LEN + phase) % SEQ_LEN])


def reduce_sfi(value):
    value &= 0xFF
    return value - SUPERFRAME_LEN if value >= SUPERFRAME_LEN else value


# Capture and ring

class Ring:
    """Frame buffer seen as 7,168 slots, each tagged with the sample it holds."""

    def __init__(self):
        self.i = [0] * RING_LEN
        self.q = [0] * RING_LEN
        self.owner = [None] * RING_LEN

    def write_sample(self, number, sample_i, sample_q):
        slot = number % RING_LEN
        self.i[slot] = sample_i
        self.q[slot] = sample_q
        self.owner[slot] = number

    def write_residual(self, number, value_i, value_q):
        slot = number % RING_LEN
        assert self.owner[slot] == number, f"residual for sample {number} lands on a newer sample"
        self.i[slot] = value_i
        self.q[slot] = value_q

    def read(self, number):
        slot = number % RING_LEN
        assert self.owner[slot] == number, f"sample {number} was overwritten before it was read"
        return self.i[slot], self.q[slot]

    def read_span(self, first, count):
        values_i = []
        values_q = []
        for number in range(first, first + count):
            value_i, value_q = self.read(number)
            values_i.append(value_i)
            values_q.append(value_q)
        return values_i, values_q


# Correlation

def correlate(window_i, window_q, phase):
    """Taps 0..1023 from window positions 0..1750 of a guard, per rail."""
    signs = [chip_sign(M_SEQUENCE[(c + phase) % SEQ_LEN]) for c in range(SEQ_LEN)]
    taps = []
    for delay in range(NUM_TAPS):
        first = EXT_LEN + delay
        acc_i = sum(map(operator.mul, window_i[first:first + SEQ_LEN], signs))
        acc_q = sum(map(operator.mul, window_q[first:first + SEQ_LEN], signs))
        assert -(1 << 23) <= acc_i < (1 << 23) and -(1 << 23) <= acc_q < (1 << 23)
        taps.append(((acc_i + 256) >> 9, (acc_q + 256) >> 9))
    return taps


# Merge

class History:
    """The two history macros and their valid flop."""

    def __init__(self):
        self.h0 = [(0, 0)] * NUM_TAPS
        self.h1 = [(0, 0)] * NUM_TAPS
        self.valid = False

    def read(self, delay):
        if not self.valid:
            return (0, 0), (0, 0)
        return self.h0[delay], self.h1[delay]


def align(tap, h0, history_valid):
    if not history_valid:
        return tap
    return (h0[0] + tap[0]) >> 1, (h0[1] + tap[1]) >> 1


def average(estimate, h1, avg_shift):
    if h1 == (0, 0):
        return estimate
    return (saturate(h1[0] + ((estimate[0] - h1[0]) >> avg_shift), 16),
            saturate(h1[1] + ((estimate[1] - h1[1]) >> avg_shift), 16))


def magnitude(value):
    return abs(value[0]) + abs(value[1])


def largest(delays, mags):
    """The K_MAX delays of largest magnitude, the lower index first on a tie, returned in index order."""
    ranked = sorted(delays, key=lambda delay: (-mags[delay], delay))
    return sorted(ranked[:K_MAX])


def store_value(value):
    return saturate(value[0], 12), saturate(value[1], 12)


# Coupling of taps 511 apart

def combine(terms):
    """sat16 of (sum of weight * value + 2^11) >>> 12, one rail."""
    total = sum(weight * value for weight, value in terms)
    return saturate((total + (1 << (COEF_SHIFT - 1))) >> COEF_SHIFT, 16)


def decouple_rail(c):
    values = [0] * NUM_TAPS
    for d in range(2, SEQ_LEN):
        partner = d + PAIR_DISTANCE
        values[d] = combine([(PAIR_MAIN, c[d]), (-PAIR_CROSS, c[partner])])
        values[partner] = combine([(PAIR_MAIN, c[partner]), (-PAIR_CROSS, c[d])])

    # taps 0 and 1 reach 1022 and 1023 through 511 and 512
    for near in (0, 1):
        middle = near + PAIR_DISTANCE
        far = middle + PAIR_DISTANCE
        values[near] = combine([(CHAIN_END, c[near]), (-CHAIN_CROSS, c[middle]), (CHAIN_FAR, c[far])])
        values[middle] = combine([(CHAIN_CENTER, c[middle]), (-CHAIN_CROSS, c[near]), (-CHAIN_CROSS, c[far])])
        values[far] = combine([(CHAIN_END, c[far]), (-CHAIN_CROSS, c[middle]), (CHAIN_FAR, c[near])])
    return values


def decouple(taps):
    """Inverse of the extension coupling on taps (d, d + 511), each rail alone."""
    values_i = decouple_rail([tap[0] for tap in taps])
    values_q = decouple_rail([tap[1] for tap in taps])
    return list(zip(values_i, values_q))


def decouple_pair(lower, upper):
    """Pair weights on one lower and upper tap, each rail, as the pair path forms them."""
    out_lower = tuple(combine([(PAIR_MAIN, low), (-PAIR_CROSS, high)]) for low, high in zip(lower, upper))
    out_upper = tuple(combine([(PAIR_MAIN, high), (-PAIR_CROSS, low)]) for low, high in zip(lower, upper))
    return out_lower, out_upper


class MergeResult:
    def __init__(self):
        self.taps = []
        self.estimates = []
        self.averaged = []
        self.over_threshold = []
        self.kept = []
        self.noise_sum = 0
        self.threshold = None
        self.peak = None
        self.selected = None
        self.store_values = None

    @property
    def over(self):
        return len(self.kept)

    @property
    def overflow(self):
        return self.over > K_MAX

    @property
    def stored(self):
        return self.kept[:K_MAX] if self.selected is None else self.selected

    def store(self):
        """Kept-tap store of iteration 1: index and the 12-bit kept value."""
        if self.store_values is not None:
            return [(delay, self.store_values[delay]) for delay in self.stored]
        return [(delay, store_value(self.averaged[delay])) for delay in self.stored]


def merge(taps, history, threshold, avg_shift, kept_store=None):
    """One merge pass, with kept_store = None in iteration 1 and the iteration-1 store in iteration 2."""
    result = MergeResult()
    added = dict(kept_store or [])
    for delay, tap in enumerate(taps):
        if kept_store is not None:
            back = added.get(delay, (0, 0))
            tap = (saturate(tap[0] + back[0], 16), saturate(tap[1] + back[1], 16))
        h0, h1 = history.read(delay)
        estimate = align(tap, h0, history.valid)
        value = average(estimate, h1, avg_shift)
        mag = magnitude(value)
        kept = mag >= threshold
        result.taps.append(tap)
        result.estimates.append(estimate)
        result.averaged.append(value)
        result.over_threshold.append(kept)
        if kept:
            result.kept.append(delay)
        elif kept_store is not None:
            result.noise_sum += mag
    assert result.noise_sum < (1 << 27)
    return result


def first_iteration(taps, threshold):
    """Iteration 1 of revision 2 on the fresh correlation, with the store kept as the RTL keeps it.
    Each tap from 511 on whose lower partner is in the store is decoupled against it."""
    result = MergeResult()
    store = {}
    ranked = []
    lookups = {}
    mags = []
    for delay, tap in enumerate(taps):
        # lookups made before this tap is ranked, for the taps of its pass that follow within the lead
        for later in range(delay, min(delay + LOOKUP_LEAD, NUM_TAPS - 1) + 1):
            if later >= PAIR_DISTANCE and later - min(LOOKUP_LEAD, later % NUM_LANES) == delay:
                partner = later - PAIR_DISTANCE
                if partner in store:
                    lookups[later] = store[partner][0]

        value = tap
        partner = delay - PAIR_DISTANCE
        if delay in lookups:
            lower, value = decouple_pair(lookups.pop(delay), tap)
            if partner in store:
                before = store[partner][0]
                after = store_value(lower)
                store[partner] = [after, store[partner][1] or (magnitude(after) << IMAGE_SHIFT) < magnitude(before)]
        mag = magnitude(value)
        result.taps.append(tap)
        result.estimates.append(value)
        result.averaged.append(value)
        mags.append(mag)

        # rank: the 32 largest at or over T, ties to the lower index
        if mag >= threshold:
            key = (mag, -delay)
            if len(ranked) == K_MAX and key < ranked[-1][0]:
                continue
            if len(ranked) == K_MAX:
                del store[ranked.pop()[1]]
            ranked.append((key, delay))
            ranked.sort(reverse=True)
            store[delay] = [store_value(value), False]

    result.peak = max(mags)
    result.threshold = max(threshold, result.peak >> PEAK_SHIFT)
    for delay, mag in enumerate(mags):
        over = mag >= result.threshold
        result.over_threshold.append(over)
        if over:
            result.kept.append(delay)
    result.selected = sorted(delay for delay, (_, marked) in store.items()
                             if mags[delay] >= result.threshold and not marked)
    result.store_values = {delay: store[delay][0] for delay in result.selected}
    return result


def merge_revised(taps, history, threshold, avg_shift, kept_store):
    """Iteration 2 of revision 2: the store added back, then the merge. A tap without history is
    kept only if the previous guard's raw estimate also reaches the threshold."""
    result = MergeResult()
    added = dict(kept_store)
    mags = []
    for delay, tap in enumerate(taps):
        back = added.get(delay, (0, 0))
        tap = (saturate(tap[0] + back[0], 16), saturate(tap[1] + back[1], 16))
        h0, h1 = history.read(delay)
        estimate = align(tap, h0, history.valid)
        value = average(estimate, h1, avg_shift)
        mag = magnitude(value)
        kept = mag >= threshold and (h1 != (0, 0) or magnitude(h0) >= threshold)
        result.taps.append(tap)
        result.estimates.append(estimate)
        result.averaged.append(value)
        result.over_threshold.append(kept)
        mags.append(mag)
        if kept:
            result.kept.append(delay)
        else:
            result.noise_sum += mag
    result.peak = max(mags)
    result.threshold = threshold
    result.selected = largest(result.kept, mags)
    assert result.noise_sum < (1 << 27)
    return result


def write_history(history, result):
    history.h0 = list(result.taps)
    history.h1 = [value if kept else (0, 0) for value, kept in zip(result.averaged, result.over_threshold)]
    history.valid = True


# Noise tracker and threshold

def update_noise(noise, noise_sum):
    level = min(noise_sum >> 10, 65535)
    return min(max(noise + ((level - noise) >> 2), 0), 65535)


def threshold_from_noise(noise, thr_mult, thr_min):
    return min(max((noise * thr_mult) >> 3, thr_min), 16383)


# Cancel 1

def rebuild(kept, phase, first, count):
    """Sequence of the kept taps at guard positions first..first+count-1."""
    out_i = [0] * count
    out_q = [0] * count
    for delay, (value_i, value_q) in kept:
        for offset in range(count):
            sign = guard_sign(phase, first + offset - delay)
            if sign:
                out_i[offset] += sign * value_i
                out_q[offset] += sign * value_q
    return out_i, out_q


def cancel_guard(ring, guard_start, kept, phase):
    raw_i, raw_q = ring.read_span(guard_start, GUARD_LEN)
    seq_i, seq_q = rebuild(kept, phase, 0, GUARD_LEN)
    for q in range(GUARD_LEN):
        ring.write_residual(guard_start + q, saturate(raw_i[q] - seq_i[q], 14), saturate(raw_q[q] - seq_q[q], 14))


def cancel_window(ring, guard_start, kept, phase):
    """Cancel 1 of revision 2: the residual over window positions 0..1750."""
    raw_i, raw_q = ring.read_span(guard_start, WINDOW_LEN)
    seq_i, seq_q = rebuild(kept, phase, 0, WINDOW_LEN)
    for q in range(WINDOW_LEN):
        ring.write_residual(guard_start + q, saturate(raw_i[q] - seq_i[q], 14), saturate(raw_q[q] - seq_q[q], 14))


def restore_head(ring, guard_start, kept, phase):
    """Puts the cancel-1 sequence back on window positions 945..1750, the head of the next body."""
    count = WINDOW_LEN - GUARD_LEN
    seq_i, seq_q = rebuild(kept, phase, GUARD_LEN, count)
    for offset in range(count):
        number = guard_start + GUARD_LEN + offset
        value_i, value_q = ring.read(number)
        ring.write_residual(number, saturate(value_i + seq_i[offset], 14), saturate(value_q + seq_q[offset], 14))


def guard_spill(ring, guard_start, kept, cancel_taps, phase):
    """Residual of the final taps over the guard: cancel-1 residual plus the store's sequence less the list's."""
    first_i, first_q = rebuild(kept, phase, 0, GUARD_LEN)
    final_i, final_q = rebuild(cancel_taps, phase, 0, GUARD_LEN)
    spill = []
    for q in range(GUARD_LEN):
        value_i, value_q = ring.read(guard_start + q)
        spill.append((value_i + first_i[q] - final_i[q], value_q + first_q[q] - final_q[q]))
    return spill


# Cancel 2 and the body stream

def body_stream(ring, body_start, guard_start, cancel_taps, phase, spill=None):
    """Body samples b[0..3779] with the tail of the frame's own sequence removed and the spill added."""
    tail_i, tail_q = rebuild(cancel_taps, phase, GUARD_LEN, BODY_LEN)
    if spill is None:
        spill = [ring.read(guard_start + j) for j in range(GUARD_LEN)]
    out = []
    for j in range(BODY_LEN):
        raw_i, raw_q = ring.read(body_start + j)
        spill_i, spill_q = spill[j] if j < GUARD_LEN else (0, 0)
        out.append((saturate(raw_i - tail_i[j] + spill_i, 14),
                    saturate(raw_q - tail_q[j] + spill_q, 14)))
    return out


def tap_stream(history):
    return [(saturate(value[0], 14), saturate(value[1], 14)) for value in history.h1]


# Equalizer

RECIPROCAL_SEED = [(2 * (1 << 19) + (129 + 2 * idx)) // (2 * (129 + 2 * idx)) for idx in range(64)]


def equalize(x_i, x_q, h_i, h_q):
    """Returns (sym_i, sym_q, csi) for one subcarrier pair."""
    power = h_i * h_i + h_q * h_q
    if power == 0:
        return 0, 0, 0
    exponent = power.bit_length() - 1
    mantissa = (power << (31 - exponent)) >> 16
    csi = 8 * exponent + ((mantissa >> 12) & 0x7)

    # reciprocal of the 12-bit mantissa
    short = mantissa >> 4
    seed = RECIPROCAL_SEED[(short >> 5) & 0x3F]
    product = (short * seed) >> 11
    recip = (seed * ((1 << 13) - product)) >> 12

    # H scaled to 12 bits, then its conjugate over |H|^2
    shift = (exponent >> 1) - 10
    if shift >= 0:
        scaled_i = h_i >> shift
        scaled_q = h_q >> shift
    else:
        scaled_i = h_i << -shift
        scaled_q = h_q << -shift
    inverse_i = (scaled_i * recip) >> 10
    inverse_q = (-scaled_q * recip) >> 10

    # X times the inverse
    full_i = x_i * inverse_i - x_q * inverse_q
    full_q = x_i * inverse_q + x_q * inverse_i
    right = (exponent + 1) // 2 + 4
    rounding = 1 << (right - 1)
    sym_i = saturate((full_i + rounding) >> right, 12)
    sym_q = saturate((full_q + rounding) >> right, 12)
    return sym_i, sym_q, csi


# Top level

class FrameRecord:
    """What the model saw and did for one body, for the summary and for debug."""

    def __init__(self, index):
        self.index = index
        self.phase = None
        self.next_phase = None
        self.threshold_used = None
        self.iteration1 = None
        self.iteration2 = None
        self.noise = None
        self.threshold = None
        self.body = None
        self.taps = None
        self.spill = None
        self.cancel_taps = None

    @property
    def k1(self):
        return len(self.iteration1.stored)

    @property
    def k2(self):
        return len(self.iteration2.stored)

    def describe(self):
        first = self.iteration1.over
        second = self.iteration2.over
        lifted = ""
        if self.iteration1.threshold is not None:
            lifted = f" T_frame {self.iteration1.threshold} T_keep {self.iteration2.threshold}"
        return (f"body {self.index}: phase {self.phase} next {self.next_phase} T_used {self.threshold_used}{lifted} "
                f"over1 {first} K1 {self.k1} over2 {second} K2 {self.k2} "
                f"noise_sum {self.iteration2.noise_sum} N {self.noise} T {self.threshold}")


class CeqModel:
    def __init__(self, config=CONFIG_RESET, thr_min=THR_MIN_RESET, estimator=None):
        self.estimator = ESTIMATOR_REVISION if estimator is None else estimator
        assert self.estimator in (ESTIMATOR_PRESENT, ESTIMATOR_REVISED)
        self.thr_mult = config & 0xFF
        self.avg_shift = (config >> 8) & 0x3
        self.thr_min = thr_min & 0x3FFF
        self.ring = Ring()
        self.history = History()
        self.noise = 0
        self.threshold = self.thr_min
        self.status = 0
        self.sfi_pending = None
        self.sfi = 0
        self.phases = []
        self.count = None
        self.frames = []
        self.first = None
        self.last = None
        self.requests = []

    def load_sfi(self, value):
        self.sfi_pending = reduce_sfi(value)

    def push(self, frame_start, sample_i, sample_q):
        if self.count is None:
            if not frame_start:
                return
            self.count = 0
        number = self.count
        self.count += 1

        # frame counter
        position = number % FRAME_LEN
        if frame_start and position != 0:
            self.status |= STATUS_MARK_ERR
        if position == 0:
            if self.sfi_pending is not None:
                self.sfi = self.sfi_pending
                self.sfi_pending = None
            elif self.phases:
                self.sfi = (self.sfi + 1) % SUPERFRAME_LEN
            self.phases.append(self.sfi)

        self.ring.write_sample(number, to_signed(sample_i, 12), to_signed(sample_q, 12))

        if position == WINDOW_LEN - 1 and number < FRAME_LEN and self.estimator == ESTIMATOR_REVISED:
            self.first_guard()
        elif position == WINDOW_LEN - 1 and number >= FRAME_LEN:
            self.process(number // FRAME_LEN - 1)

    def process(self, frame):
        record = FrameRecord(frame)
        record.phase = self.phases[frame]
        record.next_phase = self.phases[frame + 1]
        record.threshold_used = self.threshold
        guard_start = (frame + 1) * FRAME_LEN
        body_start = frame * FRAME_LEN + GUARD_LEN
        if self.estimator == ESTIMATOR_REVISED:
            self.estimate_revised(record, guard_start)
        else:
            self.estimate_present(record, guard_start)

        # noise and threshold
        self.noise = update_noise(self.noise, record.iteration2.noise_sum)
        self.threshold = threshold_from_noise(self.noise, self.thr_mult, self.thr_min)
        record.noise = self.noise
        record.threshold = self.threshold

        # cancel 2 and stream
        record.body = body_stream(self.ring, body_start, guard_start, record.cancel_taps, record.phase, record.spill)
        record.taps = tap_stream(self.history)
        if self.estimator == ESTIMATOR_REVISED:
            restore_head(self.ring, guard_start, record.iteration1.store(), record.next_phase)
        for j, (value_i, value_q) in enumerate(record.body):
            self.requests.append((KIND_BODY, int(j == BODY_LEN - 1), value_i, value_q))
        for delay, (value_i, value_q) in enumerate(record.taps):
            self.requests.append((KIND_TAP, int(delay == NUM_TAPS - 1), value_i, value_q))
        self.frames.append(record)
        self.last = record

    def first_guard(self):
        """Guard 0 after a reset, estimated as a frame without a body: its history serves frame 0."""
        record = FrameRecord(-1)
        record.next_phase = self.phases[0]
        record.threshold_used = self.threshold
        self.estimate_revised(record, 0)
        self.noise = update_noise(self.noise, record.iteration2.noise_sum)
        self.threshold = threshold_from_noise(self.noise, self.thr_mult, self.thr_min)
        record.noise = self.noise
        record.threshold = self.threshold
        restore_head(self.ring, 0, record.iteration1.store(), record.next_phase)
        self.first = record
        self.last = record

    def final_taps(self, second):
        return [(delay, (saturate(self.history.h1[delay][0], 12), saturate(self.history.h1[delay][1], 12)))
                for delay in second.stored]

    def estimate_present(self, record, guard_start):
        # iteration 1
        window = self.ring.read_span(guard_start, WINDOW_LEN)
        taps = correlate(*window, record.next_phase)
        first = merge(taps, self.history, self.threshold, self.avg_shift)
        record.iteration1 = first
        store = first.store()

        # cancel 1
        cancel_guard(self.ring, guard_start, store, record.next_phase)

        # iteration 2
        window = self.ring.read_span(guard_start, WINDOW_LEN)
        taps = correlate(*window, record.next_phase)
        second = merge(taps, self.history, self.threshold, self.avg_shift, kept_store=store)
        record.iteration2 = second
        write_history(self.history, second)
        if first.overflow or second.overflow:
            self.status |= STATUS_KEPT_OVERFLOW
        record.cancel_taps = self.final_taps(second)
        record.spill = [self.ring.read(guard_start + q) for q in range(GUARD_LEN)]

    def estimate_revised(self, record, guard_start):
        # iteration 1, threshold lifted to the peak
        window = self.ring.read_span(guard_start, WINDOW_LEN)
        taps = correlate(*window, record.next_phase)
        first = first_iteration(taps, self.threshold)
        record.iteration1 = first
        store = first.store()

        # cancel 1 over the whole window
        cancel_window(self.ring, guard_start, store, record.next_phase)

        # iteration 2 on decoupled taps
        window = self.ring.read_span(guard_start, WINDOW_LEN)
        taps = decouple(correlate(*window, record.next_phase))
        keep_threshold = max(self.threshold, first.peak >> KEEP_SHIFT)
        second = merge_revised(taps, self.history, keep_threshold, self.avg_shift, kept_store=store)
        record.iteration2 = second
        write_history(self.history, second)
        if first.overflow or second.overflow:
            self.status |= STATUS_KEPT_OVERFLOW
        record.cancel_taps = self.final_taps(second)

        # spill from the final taps
        record.spill = guard_spill(self.ring, guard_start, store, record.cancel_taps, record.next_phase)

    @property
    def kept_register(self):
        if self.last is None:
            return 0
        return (self.last.k1 << 16) | self.last.k2


# Case files

def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            words.append(int(line, 16))
    return words


def run_case(folder):
    """Runs the model on a case folder and returns the model."""
    folder = Path(folder)
    config, thr_min, sfi, _bodies = read_hex(folder / "config.hex")
    model = CeqModel(config, thr_min)
    if sfi != 0xFFFFFFFF:
        model.load_sfi(sfi)
    for word in read_hex(folder / "samples.hex"):
        model.push((word >> 24) & 1, (word >> 12) & 0xFFF, word & 0xFFF)
    return model


def request_word(kind, last, value_i, value_q):
    return (kind << 29) | (last << 28) | ((value_i & 0x3FFF) << 14) | (value_q & 0x3FFF)


def main(argv):
    if len(argv) != 2:
        print("usage: ceq_model.py tests/cases/NAME")
        return 2
    folder = Path(argv[1])
    model = run_case(folder)
    for record in model.frames:
        print(record.describe())
        print("  kept 1:", " ".join(f"{d}:{v[0]},{v[1]}" for d, v in record.iteration1.store()))
        print("  kept 2:", " ".join(str(d) for d in record.iteration2.stored))
    print(f"STATUS {model.status:#x}")

    expected = read_hex(folder / "request.hex")
    produced = [request_word(*request) for request in model.requests]
    if expected != produced:
        mismatch = next((n for n, (a, b) in enumerate(zip(expected, produced)) if a != b), None)
        print(f"request.hex differs (first word {mismatch}, lengths {len(expected)} {len(produced)})")
        return 1
    print("request.hex matches")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
