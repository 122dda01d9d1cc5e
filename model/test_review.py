#!/usr/bin/env python3
"""Checks of the estimator against the true channel, run with python3 model/test_review.py [present]."""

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

# The tail of the previous body that an echo beyond the guard brings in is a
# limit of the architecture, so its figure is held to the stated value.
LONG_ECHO_LIMIT_DB = -18.3
LIMIT_MARGIN_DB = 1.0

# Bounds that estimator revision 2 cannot meet, each a stated limit. A listed
# check still runs, and it fails the target once it passes, so the list cannot
# go stale.
LISTED_MISSES = {
    (3, "body"): "32 kept taps are too few for two off-grid paths",
    (4, "body"): "body k-1 reaches body k through an echo beyond the guard",
    (7, "body"): "the side taps of an off-grid echo fall under the threshold",
}

# Cases 1, 2, 5, 6 and 8 depend on the body's leak into the correlation, so
# they run at their own seed and at these as well. The figure checked is the
# worst of all seeds.
SEEDS = (1, 2, 3, 4, 5, 6, 7, 8)

ESTIMATORS = {"present": ceq.ESTIMATOR_PRESENT, "revised": ceq.ESTIMATOR_REVISED}
estimator = ceq.ESTIMATOR_REVISED

failures = []
misses = []
passes = []


def report(case, check, figure, bound, passed):
    listed = (case, check) in LISTED_MISSES
    if listed and not passed:
        verdict = f"MISS (listed), {LISTED_MISSES[case, check]}"
        misses.append(case)
    elif listed:
        verdict = "FAIL, listed as a miss but passes"
        failures.append(case)
    elif passed:
        verdict = "PASS"
        passes.append(case)
    else:
        verdict = "FAIL"
        failures.append(case)
    print(f"case {case}: {figure}, bound {bound}: {verdict}")


# Signal and model

class Channel:
    def __init__(self, echoes, bodies, seed, body_rms=300.0, peak=1850, noise=0.0):
        rng = random.Random(seed)
        self.echoes = echoes
        self.bodies = bodies
        guards, self.payload = gen.transmit(rng, bodies, 0)
        self.samples, self.guard_scale = gen.receive(rng, guards, self.payload, echoes, peak, body_rms, noise)

        # body scale as the builder sets it
        body_part = gen.convolve(self.payload, echoes)
        power = [abs(v) ** 2 for n, v in enumerate(body_part) if n % ceq.FRAME_LEN >= ceq.GUARD_LEN + 1024]
        self.body_scale = body_rms * math.sqrt(2.0 * len(power) / sum(power))

    def tap(self, gain):
        """Tap that the correlation gives for a path, the guard being sent on both rails."""
        return gain * self.guard_scale * ceq.SEQ_LEN / 512 * (1 + 1j)

    def run(self, config=ceq.CONFIG_RESET, thr_min=ceq.THR_MIN_RESET):
        model = ceq.CeqModel(config, thr_min, estimator)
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


def seeds_from(own):
    return (own,) + tuple(seed for seed in SEEDS if seed != own)


def decibels(values):
    return ", ".join(f"{value:+.1f}" for value in values)


def single_path(seed, peak, thr_min=None):
    """One path at delay 0: the channel, its model run, tap 0 of every body, the largest other tap
    sent as (ratio, delay) and the interference of every body."""
    channel = Channel([gen.Echo(0, 1.0, 0)], bodies=3, seed=seed, peak=peak)
    true = channel.tap(1.0)
    if thr_min is None:
        # threshold at 10% of the path, above its partial-correlation sidelobes
        thr_min = round(0.1 * 2 * abs(true.real))
    model = channel.run(thr_min=thr_min)
    main = [ratio(record.taps[0], true) for record in model.frames]
    other = max((ratio(record.taps[delay], true), delay) for record in model.frames
                for delay in range(1, ceq.NUM_TAPS))
    bodies = [interference_db(record.body, channel.cyclic_body(record.index)) for record in model.frames]
    return model, main, other, bodies


def check_single_path(case, label, own_seed, peak, thr_min=None):
    main = []
    other = (0.0, 0)
    worst_db = None
    seeds = seeds_from(own_seed)
    for seed in seeds:
        model, taps, largest, bodies = single_path(seed, peak, thr_min)
        print(f"case {case}, {label}, seed {seed}: tap 0 at {max(taps, key=lambda v: abs(v - 1)):.3f}, largest "
              f"other tap {largest[0]:.3f} (tap {largest[1]}), bodies {decibels(bodies)} dB")
        main.extend(taps)
        other = max(other, largest)
        if worst_db is None or max(bodies) > worst_db[0]:
            worst_db = (max(bodies), seed)
    if case == 5:
        over = max(record.iteration1.over for record in single_path(own_seed, peak, thr_min)[0].frames)
        report(5, "over", f"taps over the threshold in iteration 1, worst body {over}", f"at most {ceq.K_MAX}",
               over <= ceq.K_MAX)

    span = f"worst of {len(seeds)} seeds"
    worst = max(main, key=lambda value: abs(value - 1))
    report(case, f"tap 0 {label}", f"tap 0 sent to the engine is {worst:.3f} of the path with {label} ({span})",
           f"1 +- {TAP_TOLERANCE}", within(worst, TAP_TOLERANCE))
    report(case, f"other {label}", f"largest other tap sent is {other[0]:.3f} of the path (tap {other[1]}) with "
           f"{label} ({span})", f"at most {TAP_TOLERANCE}", other[0] <= TAP_TOLERANCE)
    report(case, f"body {label}", f"interference in the body after cancel 2 {worst_db[0]:+.1f} dB with {label} "
           f"(seed {worst_db[1]}, {span})", f"{INTERFERENCE_DB} dB", worst_db[0] <= INTERFERENCE_DB)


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


# Case 1: false tap 511 samples from a path, at THR_MIN 10% of the path and at
# its reset value

def check_extension_tap():
    check_single_path(1, "THR_MIN at 10%", 21, 1850)
    check_single_path(1, f"THR_MIN {ceq.THR_MIN_RESET}", 21, 1850, ceq.THR_MIN_RESET)


# Case 2: echo whose window lies in the head of the next body

def check_window_head():
    echo = gen.Echo(800, 0.5, 60)
    channel = Channel([gen.Echo(0, 1.0, 0), echo], bodies=1, seed=22)
    true = channel.tap(echo.gain)
    model = channel.run(thr_min=round(0.1 * 2 * abs(channel.tap(1.0).real)))
    record = model.frames[0]

    echo_ratio = ratio(record.taps[800], true)
    report(2, "tap 800", f"tap 800 sent to the engine is {echo_ratio:.3f} of the echo", f"1 +- {ECHO_TOLERANCE}",
           within(echo_ratio, ECHO_TOLERANCE))

    spill_db = interference_db(record.spill, channel.spill(0), channel.cyclic_body(0))
    report(2, "spill", f"spill error against the body {spill_db:+.1f} dB", f"{INTERFERENCE_DB} dB",
           spill_db <= INTERFERENCE_DB)

    body_db = interference_db(record.body, channel.cyclic_body(0))
    report(2, "body", f"interference in the body after cancel 2 {body_db:+.1f} dB", f"{INTERFERENCE_DB} dB",
           body_db <= INTERFERENCE_DB)

    # At THR_MIN 64 the threshold is P / 32, which the body's leak into a
    # window that reaches the next body can pass on its own.
    check_bodies(2, f"THR_MIN {ceq.THR_MIN_RESET}", [gen.Echo(0, 1.0, 0), echo], 22)


def check_bodies(case, label, echoes, own_seed):
    """Three bodies of a channel with noise of rms 1 and the reset CONFIG and THR_MIN, at every seed."""
    worst = None
    seeds = seeds_from(own_seed)
    for seed in seeds:
        channel = Channel(echoes, bodies=3, seed=seed, noise=1.0)
        model = channel.run()
        bodies = [interference_db(record.body, channel.cyclic_body(record.index)) for record in model.frames]
        print(f"case {case}, {label}, seed {seed}: bodies {decibels(bodies)} dB")
        if worst is None or max(bodies) > worst[0]:
            worst = (max(bodies), seed)
    report(case, f"body {label}", f"interference in the bodies after cancel 2 {worst[0]:+.1f} dB with {label} "
           f"(seed {worst[1]}, worst of {len(seeds)} seeds)", f"{INTERFERENCE_DB} dB", worst[0] <= INTERFERENCE_DB)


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
    report(3, "kept", f"main taps 10, 11, 900 and 901: {in_store} in the kept-tap store and {in_list} in the "
           "index list", "4 in each", in_store == 4 and in_list == 4)

    echo_taps = [ratio(record.taps[delay], true) for delay in (900, 901)]
    worst = max(echo_taps, key=lambda value: abs(value - 1))
    report(3, "tap 900", f"taps 900 and 901 sent to the engine, worst {worst:.3f} of the path",
           f"1 +- {ECHO_TOLERANCE}", within(worst, ECHO_TOLERANCE))

    # Each path spreads over about 60 taps, so even the 32 largest true taps
    # leave about -16.5 dB, and -25 dB needs about 76 taps.
    body_db = interference_db(record.body, channel.cyclic_body(0))
    report(3, "body", f"interference in the body after cancel 2 {body_db:+.1f} dB with "
           f"{len(record.iteration2.stored)} of {record.iteration2.over} taps over the threshold cancelled",
           f"{INTERFERENCE_DB} dB", body_db <= INTERFERENCE_DB)


# Case 4: echo longer than the guard

def check_long_echo():
    echoes = [gen.Echo(0, 1.0, 0), gen.Echo(1000, 1.0, 0)]
    channel = Channel(echoes, bodies=1, seed=24)
    model = channel.run(thr_min=round(0.1 * 2 * abs(channel.tap(1.0).real)))
    record = model.frames[0]
    wanted = channel.cyclic_body(0)

    model_db = interference_db(record.body, wanted)

    # the true taps, rounded as cancel taps, through the same rule
    taps = []
    for echo in echoes:
        value = channel.tap(echo.gain)
        taps.append((echo.delay, (round(value.real), round(value.imag))))
    perfect_db = interference_db(plan_body(channel, taps, record.phase, record.next_phase), wanted)

    # The stated limit is held to within a decibel, so that a change in either
    # figure shows up. The -25 dB bound is a listed miss.
    bound = f"the stated limit {LONG_ECHO_LIMIT_DB} dB +- {LIMIT_MARGIN_DB}"
    report(4, "limit", f"interference in the body after cancel 2 {model_db:+.1f} dB", bound,
           abs(model_db - LONG_ECHO_LIMIT_DB) <= LIMIT_MARGIN_DB)
    report(4, "true taps", f"interference with the true taps {perfect_db:+.1f} dB", bound,
           abs(perfect_db - LONG_ECHO_LIMIT_DB) <= LIMIT_MARGIN_DB)
    report(4, "body", f"interference in the body after cancel 2 {model_db:+.1f} dB", f"{INTERFERENCE_DB} dB",
           model_db <= INTERFERENCE_DB)


# Case 5: one full-scale path with THR_MIN at its reset value

def check_full_scale():
    check_single_path(5, f"THR_MIN {ceq.THR_MIN_RESET}", 25, 2040, ceq.THR_MIN_RESET)


# Case 6: an echo just under 1/16 of the main tap

def check_weak_echo():
    # The echo stays out of the store, and iteration 2 keeps it from 1/32 of the
    # peak tap. Its tail carries the guard's power, about 16 dB over the body's
    # here, so an echo left in the body costs far more than its own power.
    echo = gen.Echo(800, 0.06, 60)
    worst = None
    seeds = seeds_from(31)
    for seed in seeds:
        channel = Channel([gen.Echo(0, 1.0, 0), echo], bodies=2, seed=seed)
        model = channel.run()
        sent = ", ".join(f"{ratio(record.taps[800], channel.tap(echo.gain)):.3f}" for record in model.frames)
        bodies = [interference_db(record.body, channel.cyclic_body(record.index)) for record in model.frames]
        print(f"case 6, seed {seed}: echo sent at {sent} of its size, bodies {decibels(bodies)} dB")
        if worst is None or max(bodies) > worst[0]:
            worst = (max(bodies), seed)
    report(6, "body", f"echo of 0.06 at delay 800, interference in the body after cancel 2 {worst[0]:+.1f} dB "
           f"(seed {worst[1]}, worst of {len(seeds)} seeds)", f"{INTERFERENCE_DB} dB", worst[0] <= INTERFERENCE_DB)


# Case 7: an echo half a sample off the grid

def largest_true_taps(channel, count):
    taps = []
    for echo in sorted(channel.echoes, key=lambda echo: -abs(echo.gain))[:count]:
        value = channel.tap(echo.gain)
        taps.append((echo.delay, (round(value.real), round(value.imag))))
    return taps


def check_half_sample_echo():
    echoes = [gen.Echo(0, 1.0, 0)]
    for tap in sinc_path(300.5):
        phase = math.degrees(math.atan2(tap.gain.imag, tap.gain.real))
        echoes.append(gen.Echo(tap.delay, 0.5 * abs(tap.gain), phase))
    channel = Channel(echoes, bodies=2, seed=50)
    model = channel.run()
    record = model.frames[0]

    # 32 true taps meet the bound here, so the miss is not the size of the store
    stored_db = interference_db(plan_body(channel, largest_true_taps(channel, ceq.K_MAX), record.phase,
                                          record.next_phase), channel.cyclic_body(0))
    bodies = [interference_db(item.body, channel.cyclic_body(item.index)) for item in model.frames]
    figures = ", ".join(f"{value:+.1f}" for value in bodies)
    cancelled = ", ".join(str(item.k2) for item in model.frames)
    report(7, "body", f"interference in the bodies {figures} dB with {cancelled} taps cancelled, "
           f"{stored_db:+.1f} dB with the {ceq.K_MAX} largest true taps", f"{INTERFERENCE_DB} dB",
           max(bodies) <= INTERFERENCE_DB)


# Case 8: an echo 511 samples from the path, where the coupled image of each
# lands on the other's tap

def check_partner_echo():
    for label, phase in (("g = -0.3", 180), ("g = +0.3", 0), ("g = 0.3j", 90)):
        check_bodies(8, label, [gen.Echo(0, 1.0, 0), gen.Echo(ceq.SEQ_LEN, 0.3, phase)], 81)


CHECKS = [check_extension_tap, check_window_head, check_kept_order, check_long_echo, check_full_scale,
          check_weak_echo, check_half_sample_echo, check_partner_echo]


if __name__ == "__main__":
    name = sys.argv[1] if len(sys.argv) > 1 else "revised"
    if name not in ESTIMATORS:
        print(f"usage: test_review.py [{' | '.join(ESTIMATORS)}]")
        sys.exit(2)
    estimator = ESTIMATORS[name]
    print(f"estimator revision {estimator} ({name})")
    for check in CHECKS:
        check()

    print(f"passed {len(passes)}, listed misses {len(misses)}, failed {len(failures)}")
    if failures:
        print(f"review checks fail in cases {', '.join(str(case) for case in sorted(set(failures)))}")
    else:
        print("review checks pass apart from the listed misses")
    sys.exit(1 if failures else 0)
