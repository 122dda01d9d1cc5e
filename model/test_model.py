#!/usr/bin/env python3
"""Self-checks of the reference model, run with python3 model/test_model.py."""

import cmath
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ceq_model as ceq  # noqa: E402


def test_sequence():
    chips = ceq.lfsr_chips(20)
    assert chips == [0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 1, 0, 0, 0, 1, 1, 0], chips

    state = ceq.lfsr_next(0x001)
    period = 1
    while state != 0x001 and period < 600:
        state = ceq.lfsr_next(state)
        period += 1
    assert period == 511, f"LFSR period {period}"
    assert sum(ceq.M_SEQUENCE) == 256
    assert ceq.lfsr_chips(1022) == ceq.M_SEQUENCE * 2

    # guard positions 217 and 0 of phase 0, and the extension
    assert ceq.guard_sign(0, 217) == 1 and ceq.guard_sign(0, 225) == -1
    assert all(ceq.guard_sign(5, q) == ceq.guard_sign(5, q + 511) for q in range(0, 434))
    assert ceq.guard_sign(0, -1) == 0 and ceq.guard_sign(0, 945) == 0


def test_equalizer():
    assert ceq.RECIPROCAL_SEED[0] == 4064 and ceq.RECIPROCAL_SEED[63] == 2056

    # H = 256 gives p = 2^16, e = 16, m = 32768, y0 = 4064, y1 = 4095
    assert ceq.equalize(256, 0, 256, 0) == (256, 0, 128)
    assert ceq.equalize(0, 256, 0, 256) == (256, 0, 128)
    assert ceq.equalize(256, 0, 0, 256) == (0, -256, 128)
    assert ceq.equalize(512, -512, 256, 0) == (512, -512, 128)
    for h_i, h_q in ((1, 0), (-3, 7), (1000, -2000), (-32768, 12345), (32767, 32767), (-32768, -32768)):
        sym_i, sym_q, _ = ceq.equalize(h_i, h_q, h_i, h_q)
        assert (sym_i, sym_q) == (256, 0), (h_i, h_q, sym_i, sym_q)

    assert ceq.equalize(1234, -4321, 0, 0) == (0, 0, 0)
    assert ceq.equalize(-32768, 0, 1, 0) == (-2048, 0, 0)
    assert ceq.equalize(-32768, -32768, -32768, -32768) == (256, 0, 248)
    assert ceq.equalize(1, 0, 181, 181)[2] == 8 * 15 + 7


def random_pairs(rng, count):
    """Pairs (x_i, x_q, h_i, h_q) from four distributions, count of each."""
    def rail():
        return rng.randint(-32768, 32767)

    def spread_h():
        h = cmath.rect(math.exp(rng.uniform(0.0, math.log(32767))), rng.uniform(0.0, 2 * math.pi))
        return int(h.real), int(h.imag)

    def carried():
        h_i, h_q = spread_h()
        x = complex(h_i, h_q) * complex(rng.uniform(-8, 8), rng.uniform(-8, 8))
        return min(max(int(x.real), -32768), 32767), min(max(int(x.imag), -32768), 32767), h_i, h_q

    makers = [
        lambda: (rail(), rail(), rail(), rail()),
        lambda: (rail(), rail()) + spread_h(),
        carried,
        lambda: (rail(), rail(), rng.randint(-300, 300), rng.randint(-300, 300)),
    ]
    return [maker() for maker in makers for _ in range(count)]


def test_equalizer_error():
    # Truncating the scaled H, the reciprocal and the inverse costs at most 0.26% of |256 X / H|,
    # and the rounding of the symbol half a step.
    pairs = random_pairs(random.Random(1), 5000)
    pairs += [(-4492, 22220, -4122, -1500), (-30092, -14538, -3981, -1045)]
    assert ceq.equalize(-4492, 22220, -4122, -1500)[:2] == (-197, -1310)
    checked = 0
    for x_i, x_q, h_i, h_q in pairs:
        if h_i == 0 and h_q == 0:
            continue
        sym_i, sym_q, _ = ceq.equalize(x_i, x_q, h_i, h_q)
        if -2048 in (sym_i, sym_q) or 2047 in (sym_i, sym_q):
            continue
        exact = 256 * complex(x_i, x_q) / complex(h_i, h_q)
        bound = 0.5 + 0.0026 * abs(exact)
        assert abs(sym_i - exact.real) <= bound and abs(sym_q - exact.imag) <= bound, \
            (x_i, x_q, h_i, h_q, sym_i, sym_q, exact)
        checked += 1
    assert checked > 10000, checked


def feed_paths(model, paths, frames, first_phase=0):
    """Frames whose guard arrives through the paths (delay, amplitude) and whose bodies are zero."""
    total = frames * ceq.FRAME_LEN + ceq.WINDOW_LEN
    for n in range(total):
        value_i = value_q = 0
        for delay, amplitude in paths:
            frame, position = divmod(n - delay, ceq.FRAME_LEN)
            sign = ceq.guard_sign((first_phase + frame) % ceq.SUPERFRAME_LEN, position) if n >= delay else 0
            value_i += sign * amplitude[0]
            value_q += sign * amplitude[1]
        model.push(int(n % ceq.FRAME_LEN == 0), value_i & 0xFFF, value_q & 0xFFF)


def feed_guards(model, amplitude, delay, frames, first_phase=0):
    feed_paths(model, [(delay, amplitude)], frames, first_phase)


def test_single_echo_cancel():
    amplitude = (300, -200)
    delay = 37
    model = ceq.CeqModel(thr_min=300)
    feed_guards(model, amplitude, delay, 1)
    record = model.frames[0]
    # (300 * 511 + 256) >> 9 = 299 and (-200 * 511 + 256) >> 9 = -200
    assert record.iteration1.store() == [(delay, (299, -200))]
    assert record.iteration2.stored == [delay]

    guard_start = ceq.FRAME_LEN
    residual = [model.ring.read(guard_start + q) for q in range(ceq.GUARD_LEN)]
    assert max(max(abs(i), abs(q)) for i, q in residual) <= 1, "residual of a clean echo"

    # iteration 2 adds the kept value back to the residual's own tap of 1
    assert record.taps[delay] == amplitude
    assert max(max(abs(i), abs(q)) for i, q in record.body) <= 1


def test_decouple():
    # a path of 1000 shows 217/511 of it, 425, on the tap 511 away
    taps = [(0, 0)] * ceq.NUM_TAPS
    taps[100] = (1000, -1000)
    taps[611] = (425, -425)
    out = ceq.decouple(taps)
    assert out[100] == (1000, -1000) and out[611] == (0, 0), (out[100], out[611])
    assert sum(1 for value in out if value != (0, 0)) == 1

    # the chain 0, 511, 1022 with its path in the middle
    taps = [(0, 0)] * ceq.NUM_TAPS
    taps[0] = taps[1022] = (425, 0)
    taps[511] = (1000, 0)
    out = ceq.decouple(taps)
    assert (out[0], out[511], out[1022]) == ((0, 0), (1000, 0), (0, 0)), (out[0], out[511], out[1022])

    # (4997 * 32767 + 2122 * 32768 + 2048) >> 12 saturates
    taps = [(0, 0)] * ceq.NUM_TAPS
    taps[5] = (32767, 0)
    taps[516] = (-32768, 0)
    assert ceq.decouple(taps)[5] == (32767, 0)


def test_largest_kept():
    mags = [0] * ceq.NUM_TAPS
    for delay in range(40):
        mags[3 * delay] = 100 + delay
    mags[600] = mags[603] = 100
    kept = [delay for delay in range(ceq.NUM_TAPS) if mags[delay] >= 100]
    chosen = ceq.largest(kept, mags)
    assert chosen == [3 * delay for delay in range(8, 40)], chosen

    # taps 200 and 500 tie with tap 24 for the last entry, which the lowest index takes
    mags[500] = mags[200] = 108
    chosen = ceq.largest(sorted(kept + [200, 500]), mags)
    assert 24 in chosen and 200 not in chosen and 500 not in chosen, chosen


def test_revised_single_echo():
    amplitude = (300, -200)
    delay = 37
    model = ceq.CeqModel(thr_min=300, estimator=ceq.ESTIMATOR_REVISED)
    feed_guards(model, amplitude, delay, 1)
    record = model.frames[0]
    assert record.iteration1.store() == [(delay, (299, -200))]
    assert record.iteration1.threshold == 300 and record.iteration1.peak == 499
    assert record.iteration2.stored == [delay]
    assert record.taps[delay] == amplitude
    assert max(max(abs(i), abs(q)) for i, q in record.body) <= 1
    assert max(max(abs(i), abs(q)) for i, q in record.spill) <= 1

    # the head of body 1 is back to its raw samples after the stream
    guard_start = ceq.FRAME_LEN
    for q in range(ceq.GUARD_LEN, ceq.WINDOW_LEN):
        sign = ceq.guard_sign(1, q - delay)
        assert model.ring.read(guard_start + q) == (sign * amplitude[0], sign * amplitude[1]), q


def test_revised_weak_echo():
    model = ceq.CeqModel(thr_min=16, estimator=ceq.ESTIMATOR_REVISED)
    feed_paths(model, [(0, (1000, 0)), (100, (60, 0))], 1)
    record = model.frames[0]
    peak = record.iteration1.peak
    assert peak == 998 and record.iteration1.threshold == peak >> 4 and record.iteration2.threshold == peak >> 5

    # the echo is under the store's 62 but over the keep threshold of 31
    assert [delay for delay, _ in record.iteration1.store()] == [0]
    assert record.iteration2.stored == [0, 100]
    assert record.taps[100] != (0, 0) and record.taps[511] == (0, 0)


def test_partner_decoupling():
    def first_record(paths):
        model = ceq.CeqModel(thr_min=16, estimator=ceq.ESTIMATOR_REVISED)
        feed_paths(model, paths, 1)
        return model.frames[0]

    # the image of a path at 0 on tap 511 decouples to nothing, and tap 0 keeps its size
    record = first_record([(0, (1000, 0))])
    assert record.iteration1.over == 1 and record.iteration1.store() == [(0, (998, 0))]
    assert record.taps[0] == (1000, 0) and record.taps[511] == (0, 0)

    # a path at 511 leaves both images: tap 0 is marked, tap 1022 decouples to nothing
    record = first_record([(511, (1000, 0))])
    assert [delay for delay, _ in record.iteration1.store()] == [511]

    # an echo of 0.3 on tap 511 is stored at its own size, and one of 0.05 is measured in iteration 2
    record = first_record([(0, (1000, 0)), (511, (300, 0))])
    assert record.iteration1.store() == [(0, (998, 0)), (511, (299, 0))] and record.taps[511] == (301, 0)
    record = first_record([(0, (1000, 0)), (511, (50, 0))])
    assert [delay for delay, _ in record.iteration1.store()] == [0] and record.taps[511] == (51, 0)

    # an echo of -0.3 cancels the image on tap 511, and tap 1022 is its own image
    record = first_record([(0, (1000, 0)), (511, (-300, 0))])
    assert [delay for delay, _ in record.iteration1.store()] == [0, 511]
    assert record.iteration1.store()[1][1] == (-300, 0) and record.taps[1022] == (0, 0)

    # the partner is marked when it keeps under a quarter of its stored magnitude, not exactly a quarter
    taps = [(0, 0)] * ceq.NUM_TAPS
    taps[100] = (400, 0)
    taps[611] = (748, 0)
    first = ceq.first_iteration(taps, 16)
    assert first.store() == [(100, (100, 0)), (611, (705, 0))]
    taps[611] = (750, 0)
    first = ceq.first_iteration(taps, 16)
    assert first.store() == [(611, (708, 0))]

    # a partner missing from the store leaves the tap as it is
    taps[100] = (15, 0)
    first = ceq.first_iteration(taps, 16)
    assert first.estimates[611] == (750, 0)

    # the lookup does not see the taps of the same pass ranked within the lead
    upper = 24 * 22 - 1
    partner = upper - ceq.PAIR_DISTANCE
    assert upper % ceq.NUM_LANES > ceq.LOOKUP_LEAD
    for gap, decoupled in ((ceq.LOOKUP_LEAD, True), (ceq.LOOKUP_LEAD + 1, False)):
        taps = [(0, 0)] * ceq.NUM_TAPS
        for delay in range(200, 231):
            taps[delay] = (1000, 0)
        taps[partner] = (100, 0)
        taps[upper - gap] = (500, 0)
        taps[upper] = (300, 0)
        first = ceq.first_iteration(taps, 16)
        assert partner not in first.stored
        expected = ceq.decouple_pair((100, 0), (300, 0))[1] if decoupled else (300, 0)
        assert first.estimates[upper] == expected, gap


def test_first_guard():
    # guard 0 is estimated without a body, so that frame 0 aligns two guards
    model = ceq.CeqModel(thr_min=16, estimator=ceq.ESTIMATOR_REVISED)
    feed_paths(model, [(0, (1000, 0)), (100, (60, 0))], 1)
    assert model.first is not None and model.first.iteration2.stored == []
    assert len(model.frames) == 1 and len(model.requests) == ceq.BODY_LEN + ceq.NUM_TAPS
    assert model.frames[0].iteration2.stored == [0, 100]
    assert model.kept_register == (1 << 16) | 2

    # a tap without history is kept only if the previous guard's estimate also reaches T_k
    taps = [(0, 0)] * ceq.NUM_TAPS
    taps[300] = (40, 0)
    history = ceq.History()
    history.valid = True
    history.h0 = [(0, 0)] * ceq.NUM_TAPS
    history.h0[300] = (30, 0)
    second = ceq.merge_revised(taps, history, 31, 2, [])
    assert second.averaged[300] == (35, 0) and second.stored == []
    history.h0[300] = (31, 0)
    second = ceq.merge_revised(taps, history, 31, 2, [])
    assert second.stored == [300]
    history.h0[300] = (0, 0)
    history.h1 = [(0, 0)] * ceq.NUM_TAPS
    history.h1[300] = (40, 0)
    second = ceq.merge_revised(taps, history, 31, 2, [])
    assert second.stored == [300]


def test_superframe_index():
    assert ceq.reduce_sfi(199) == 199
    assert ceq.reduce_sfi(200) == 0
    assert ceq.reduce_sfi(0xC9) == 1
    assert ceq.reduce_sfi(255) == 55
    assert ceq.reduce_sfi(0x1C8) == 0

    for load, expected in ((None, [0, 1, 2]), (199, [199, 0, 1]), (237, [37, 38, 39]), (0xC9, [1, 2, 3])):
        model = ceq.CeqModel()
        if load is not None:
            model.load_sfi(load)
        for _ in range(5):
            model.push(0, 0, 0)
        for n in range(2 * ceq.FRAME_LEN + 1):
            model.push(int(n % ceq.FRAME_LEN == 0), 0, 0)
        assert model.phases == expected, (load, model.phases)
        assert model.status == 0


def test_marker_error():
    model = ceq.CeqModel()
    for n in range(ceq.FRAME_LEN + 10):
        model.push(int(n in (0, 100)), 0, 0)
    assert model.status == ceq.STATUS_MARK_ERR
    assert model.phases == [0, 1]


def test_committed_case():
    folder = Path(__file__).resolve().parent.parent / "tests" / "cases" / "sfi"
    model = ceq.run_case(folder)
    produced = [ceq.request_word(*request) for request in model.requests]
    assert produced == ceq.read_hex(folder / "request.hex"), "request.hex of case sfi"
    assert [model.status] == ceq.read_hex(folder / "status.hex")


TESTS = [test_sequence, test_equalizer, test_equalizer_error, test_single_echo_cancel, test_decouple, test_largest_kept,
         test_revised_single_echo, test_revised_weak_echo, test_partner_decoupling, test_first_guard,
         test_superframe_index,
         test_marker_error, test_committed_case]


if __name__ == "__main__":
    for test in TESTS:
        test()
        print(f"{test.__name__}: pass")
    print("all model checks pass")
