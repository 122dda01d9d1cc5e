#!/usr/bin/env python3
"""Checks of the estimator against the true channel, run with python3 model/test_review.py."""

import cmath
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ceq_model as ceq  # noqa: E402
import gen_cases as gen  # noqa: E402

# A correct estimator on a noise-free signal is off by the body's leak into
# the correlation, about 1% of a full-scale tap here, so we allow 3% on a main
# tap and 5% on a tap of a weaker path. The body must carry 64-QAM, which needs
# about 22 dB of SNR, so the estimator's own interference is held 3 dB under it.
TAP_TOLERANCE = 0.03
ECHO_TOLERANCE = 0.05
INTERFERENCE_DB = -25.0

failures = []


def report(case, figure, bound, passed):
    verdict = "PASS" if passed else "FAIL"
    print(f"case {case}: {figure}, bound {bound}: {verdict}")
    if not passed:
        failures.append(case)


# Signal and model

class Channel:
    def __init__(self, echoes, bodies, seed, body_rms=300.0):
        rng = random.Random(seed)
        self.echoes = echoes
        self.bodies = bodies
        guards, self.payload = gen.transmit(rng, bodies, 0)
        self.samples, self.guard_scale = gen.receive(rng, guards, self.payload, echoes, 1850, body_rms, 0.0)

        # body scale as the builder sets it
        body_part = gen.convolve(self.payload, echoes)
        power = [abs(v) ** 2 for n, v in enumerate(body_part) if n % ceq.FRAME_LEN >= ceq.GUARD_LEN + 1024]
        self.body_scale = body_rms * math.sqrt(2.0 * len(power) / sum(power))

    def tap(self, gain):
        """Tap that the correlation gives for a path, the guard being sent on both rails."""
        return gain * self.guard_scale * ceq.SEQ_LEN / 512 * (1 + 1j)

    def run(self, config=ceq.CONFIG_RESET, thr_min=ceq.THR_MIN_RESET):
        model = ceq.CeqModel(config, thr_min)
        for n, (sample_i, sample_q) in enumerate(self.samples):
            model.push(int(n % ceq.FRAME_LEN == 0), sample_i & 0xFFF, sample_q & 0xFFF)
        assert len(model.frames) == self.bodies
        return model

    def sent(self, body):
        first = ceq.FRAME_LEN + body * ceq.FRAME_LEN + ceq.GUARD_LEN
        return self.payload[first:first + ceq.BODY_LEN]

    def cyclic_body(self, body):
        """Body after a perfect cancel: the sent body convolved cyclically with the channel."""
        sent = self.sent(body)
        out = [0j] * ceq.BODY_LEN
        for echo in self.echoes:
            for j in range(ceq.BODY_LEN):
                out[j] += echo.gain * sent[j - echo.delay]
        return [self.body_scale * value for value in out]

    def spill(self, body):
        """Tail of a body through the echoes, as it lands on the next guard."""
        sent = self.sent(body)
        out = [0j] * ceq.GUARD_LEN
        for echo in self.echoes:
            for q in range(min(echo.delay, ceq.GUARD_LEN)):
                out[q] += self.body_scale * echo.gain * sent[ceq.BODY_LEN + q - echo.delay]
        return out

    def received(self, first, count):
        return [complex(*self.samples[first + n]) for n in range(count)]


def sinc_path(center, span=30):
    """Path half a sample off the grid, band-limited, as taps on whole delays."""
    echoes = []
    for delay in range(max(0, math.floor(center) - span), math.floor(center) + span + 1):
        amplitude = math.sin(math.pi * (delay - center)) / (math.pi * (delay - center))
        echoes.append(gen.Echo(delay, abs(amplitude), 0 if amplitude > 0 else 180))
    return echoes


def as_complex(pair):
    return complex(pair[0], pair[1])


def ratio(measured, true):
    return abs(as_complex(measured)) / abs(true)


def interference_db(produced, wanted, reference=None):
    error = sum(abs(as_complex(p) - w) ** 2 for p, w in zip(produced, wanted))
    return 10 * math.log10(error / sum(abs(w) ** 2 for w in reference or wanted))


def within(value, tolerance):
    return abs(value - 1) <= tolerance


def plan_body(channel, taps, phase, next_phase):
    """Cancel 2 of body 0 by the specification's rule from raw samples, with the given taps."""
    tail_i, tail_q = ceq.rebuild(taps, phase, ceq.GUARD_LEN, ceq.BODY_LEN)
    guard_i, guard_q = ceq.rebuild(taps, next_phase, 0, ceq.GUARD_LEN)
    body = channel.received(ceq.GUARD_LEN, ceq.BODY_LEN)
    guard = channel.received(ceq.FRAME_LEN, ceq.GUARD_LEN)
    out = []
    for j in range(ceq.BODY_LEN):
        value = body[j] - complex(tail_i[j], tail_q[j])
        if j < ceq.GUARD_LEN:
            value += guard[j] - complex(guard_i[j], guard_q[j])
        out.append((value.real, value.imag))
    return out


# Case 1: false tap 511 samples from a path

def check_extension_tap():
    channel = Channel([gen.Echo(0, 1.0, 0)], bodies=3, seed=21)
    true = channel.tap(1.0)

    # threshold at 10% of the path, above its partial-correlation sidelobes
    model = channel.run(thr_min=round(0.1 * 2 * abs(true.real)))

    main = [ratio(record.taps[0], true) for record in model.frames]
    worst = max(main, key=lambda value: abs(value - 1))
    report(1, f"tap 0 after iteration 2 is {worst:.3f} of the path (worst of {len(main)} bodies)",
           f"1 +- {TAP_TOLERANCE}", within(worst, TAP_TOLERANCE))

    false = max(ratio(record.taps[511], true) for record in model.frames)
    report(1, f"tap 511 sent to the engine is {false:.3f} of the path", f"at most {TAP_TOLERANCE}",
           false <= TAP_TOLERANCE)

    worst_db = max(interference_db(record.body, channel.cyclic_body(record.index)) for record in model.frames)
    report(1, f"interference in the body after cancel 2 {worst_db:+.1f} dB", f"{INTERFERENCE_DB} dB",
           worst_db <= INTERFERENCE_DB)


# Case 2: echo whose window lies in the head of the next body

def check_window_head():
    echo = gen.Echo(800, 0.5, 60)
    channel = Channel([gen.Echo(0, 1.0, 0), echo], bodies=1, seed=22)
    true = channel.tap(echo.gain)
    model = channel.run(thr_min=round(0.1 * 2 * abs(channel.tap(1.0).real)))
    record = model.frames[0]

    echo_ratio = ratio(record.taps[800], true)
    report(2, f"tap 800 sent to the engine is {echo_ratio:.3f} of the echo", f"1 +- {ECHO_TOLERANCE}",
           within(echo_ratio, ECHO_TOLERANCE))

    # the ring still holds the residual of guard 1, which cancel 2 added as spill
    residual = [model.ring.read(ceq.FRAME_LEN + q) for q in range(ceq.GUARD_LEN)]
    spill_db = interference_db(residual, channel.spill(0), channel.cyclic_body(0))
    report(2, f"spill error against the body {spill_db:+.1f} dB", f"{INTERFERENCE_DB} dB",
           spill_db <= INTERFERENCE_DB)


# Case 3: two 0 dB paths half a sample off the grid

def check_kept_order():
    channel = Channel(sinc_path(10.5) + sinc_path(900.5), bodies=1, seed=23)
    true = channel.tap(2 / math.pi)

    # threshold at 3% of a path, from THR_MIN alone
    model = channel.run(config=0x200, thr_min=round(0.03 * 2 * abs(channel.tap(1.0).real)))
    record = model.frames[0]

    main = (10, 11, 900, 901)
    store = [delay for delay, _ in record.iteration1.store()]
    in_store = sum(delay in store for delay in main)
    in_list = sum(delay in record.iteration2.stored for delay in main)
    report(3, f"main taps 10, 11, 900 and 901: {in_store} in the kept-tap store and {in_list} in the index list",
           "4 in each", in_store == 4 and in_list == 4)

    echo_taps = [ratio(record.taps[delay], true) for delay in (900, 901)]
    worst = max(echo_taps, key=lambda value: abs(value - 1))
    report(3, f"taps 900 and 901 sent to the engine, worst {worst:.3f} of the path", f"1 +- {ECHO_TOLERANCE}",
           within(worst, ECHO_TOLERANCE))


# Case 4: echo longer than the guard

def check_long_echo():
    echoes = [gen.Echo(0, 1.0, 0), gen.Echo(1000, 1.0, 0)]
    channel = Channel(echoes, bodies=1, seed=24)
    model = channel.run(thr_min=round(0.1 * 2 * abs(channel.tap(1.0).real)))
    record = model.frames[0]
    wanted = channel.cyclic_body(0)

    model_db = interference_db(record.body, wanted)
    report(4, f"interference in the body after cancel 2 {model_db:+.1f} dB", f"{INTERFERENCE_DB} dB",
           model_db <= INTERFERENCE_DB)

    # the true taps, rounded as cancel taps, through the same rule
    taps = []
    for echo in echoes:
        value = channel.tap(echo.gain)
        taps.append((echo.delay, (round(value.real), round(value.imag))))
    perfect_db = interference_db(plan_body(channel, taps, record.phase, record.next_phase), wanted)
    report(4, f"interference with the true taps {perfect_db:+.1f} dB", f"{INTERFERENCE_DB} dB",
           perfect_db <= INTERFERENCE_DB)


CHECKS = [check_extension_tap, check_window_head, check_kept_order, check_long_echo]


if __name__ == "__main__":
    for check in CHECKS:
        check()
    print(f"{len(failures)} checks fail" if failures else "all review checks pass")
    sys.exit(1 if failures else 0)
