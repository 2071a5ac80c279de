#!/usr/bin/env python3
# Writes the test vectors in tests/cases from the reference model.

import argparse
import cmath
import math
import os
import random
import sys

import csir_model as model

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPO, "tests", "cases")

STIM_SENTINEL = "f" * 27
EXPECT_SENTINEL = "f" * 50


# channel synthesis

def multipath(rng, delays, powers, amplitude):
    channel = []
    for _ in range(model.ANTENNAS):
        gains = [math.sqrt(power / 2) * complex(rng.gauss(0, 1), rng.gauss(0, 1)) for power in powers]
        channel.append([amplitude * sum(gain * cmath.exp(-2j * math.pi * n * delay / model.BINS)
                                        for gain, delay in zip(gains, delays))
                        for n in range(model.BINS)])
    return channel


def rank_one(rng, delays, weights, amplitude):
    # Every antenna sees the same frequency response, so the covariance has rank one.
    response = [sum(weight * cmath.exp(-2j * math.pi * n * delay / model.BINS) for weight, delay in zip(weights, delays))
                for n in range(model.BINS)]
    channel = []
    for _ in range(model.ANTENNAS):
        gain = cmath.rect(amplitude * (0.5 + 0.5 * rng.random()), rng.uniform(0, 2 * math.pi))
        channel.append([gain * value for value in response])
    return channel


def random_multipath(rng, taps, max_delay, amplitude):
    delays = sorted(rng.uniform(0, max_delay) for _ in range(taps))
    powers = [10 ** (-rng.uniform(0, 1.0) * index / max(1, taps - 1)) for index in range(taps)]
    total = sum(powers)
    return multipath(rng, delays, [power / total for power in powers], amplitude), delays


def clip(value, low=-2047, high=2047):
    return max(low, min(high, value))


def quantize(value, low=-2047):
    return (clip(round(value.real), low), clip(round(value.imag), low))


def hop_samples(channel, hop_index, rng, phase=0.0, noise=0.0, low=-2047):
    turn = cmath.exp(1j * phase)
    samples = []
    for response in channel:
        row = []
        for j in range(model.HOP_BINS):
            value = response[model.HOP_BINS * hop_index + j] * turn
            if noise:
                value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
            row.append(quantize(value, low))
        samples.append(row)
    return samples


ZERO_HOP = [[(0, 0)] * model.HOP_BINS for _ in range(model.ANTENNAS)]


# stimulus

class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.beats = []
        self.hops_sent = 0
        self.channel = None
        self.turns = None

    def hop(self, user, hop_index, samples, restart=0, noisy_tuser=False):
        beats = model.hop_beats(user, hop_index, restart, samples)
        if noisy_tuser:
            beats = [beats[0]] + [(data, self.rng.randrange(256), last) for data, _, last in beats[1:]]
        self.hops_sent += 1
        return beats

    def send(self, beats):
        self.beats.extend(beats)


def config_words(overrides=None):
    words = list(model.RESET_CONFIG_WORDS)
    for (slice_index, name), value in (overrides or {}).items():
        words[3 * slice_index + ["lambda", "eps", "delta"].index(name)] = value
    return words


# cases

def case_workload():
    rng = random.Random(101)
    stimulus = Stimulus(rng)
    channels = []
    for user in range(model.USERS):
        channel, _ = random_multipath(rng, rng.randint(2, 4), 8.0, 420)
        channels.append(channel)
        stimulus.send(stimulus.hop(user, 0, hop_samples(channel, 0, rng, noise=12)))
    for user in range(model.SLICES):
        stimulus.send(stimulus.hop(user, 1, hop_samples(channels[user], 1, rng, noise=12)))
    return stimulus, config_words(), ("users 0 to 31 in order with hop index 0, then users 0 to 3 with hop index 1, "
                                      "random multipath of 2 to 4 taps")



# Two users a slice, local users 0 and 4 (one in each basis memory), sent in user order so that
# each round gives every slice two hops. Each user runs hop indices 0 to 3 three times, so from
# its fifth hop on it is tracked on a measured index. The paths' phases drift a little from one
# hop to the next, as for a slowly moving user.
SUSTAINED_USERS = [0, 1, 2, 3, 16, 17, 18, 19]
SUSTAINED_ROUNDS = 12
SUSTAINED_DRIFT = 0.04  # rad a hop, largest


def drifting_multipath(rng, taps, max_delay, amplitude, drift):
    delays = sorted(rng.uniform(0, max_delay) for _ in range(taps))
    powers = [10 ** (-rng.uniform(0, 1.0) * index / max(1, taps - 1)) for index in range(taps)]
    total = sum(powers)
    gains = [[math.sqrt(power / total / 2) * complex(rng.gauss(0, 1), rng.gauss(0, 1)) for power in powers]
             for _ in range(model.ANTENNAS)]
    rates = [rng.uniform(-drift, drift) for _ in range(taps)]

    def at(step):
        return [[amplitude * sum(gain * cmath.exp(1j * rate * step - 2j * math.pi * n * delay / model.BINS)
                                 for gain, rate, delay in zip(antenna, rates, delays))
                 for n in range(model.BINS)]
                for antenna in gains]
    return at


def case_sustained():
    rng = random.Random(112)
    stimulus = Stimulus(rng)
    channels = [drifting_multipath(rng, rng.randint(2, 4), 8.0, 450, SUSTAINED_DRIFT) for _ in SUSTAINED_USERS]
    for step in range(SUSTAINED_ROUNDS):
        hop_index = step % (model.BINS // model.HOP_BINS)
        for user, channel in zip(SUSTAINED_USERS, channels):
            stimulus.send(stimulus.hop(user, hop_index, hop_samples(channel(step), hop_index, rng, noise=4)))
    return stimulus, config_words(), ("users 0 to 3 and 16 to 19 (local users 0 and 4 of every slice) in order, "
                                      "each with hop indices 0 to 3 three times and no restart, random multipath "
                                      "of 2 to 4 taps whose phases drift by up to 0.04 rad a hop")


def case_extremes():
    rng = random.Random(103)
    stimulus = Stimulus(rng)
    normal = [multipath(rng, [1.5, 3.0, 5.5], [0.5, 0.3, 0.2], 450) for _ in range(4)]
    strong = multipath(rng, [2.0, 4.0], [0.7, 0.3], 2600)
    weak = multipath(rng, [2.5, 4.5], [0.6, 0.4], 3.0)

    full_scale = [[(rng.choice((-2047, 2047)), rng.choice((-2047, 2047))) for _ in range(model.HOP_BINS)]
                  for _ in range(model.ANTENNAS)]
    # one pair of hops per slice, so every slice carries one extreme
    hops = [
        (0, 0, ZERO_HOP),
        (1, 0, full_scale),
        (2, 0, hop_samples(normal[2], 0, rng, noise=4)),
        (7, 0, hop_samples(normal[3], 0, rng, noise=4)),
        (0, 1, hop_samples(normal[0], 1, rng, noise=4)),
        (1, 1, hop_samples(strong, 1, rng, low=-2048)),
        (2, 1, ZERO_HOP),
        (7, 1, hop_samples(weak, 1, rng, noise=0.5)),
    ]
    for user, hop_index, samples in hops:
        stimulus.send(stimulus.hop(user, hop_index, samples))
    # With the tracking case's words, every configuration bit of every slice is seen at 1 and at 0.
    words = config_words({(0, "lambda"): 0x5555, (0, "eps"): 0x7FFF, (0, "delta"): 0x5555,
                          (1, "lambda"): 0x0000, (1, "delta"): 0x7FFF,
                          (2, "lambda"): 0x5555, (2, "eps"): 0x0000, (2, "delta"): 0x7FFF,
                          (3, "lambda"): 0x5555, (3, "eps"): 0x7FFF, (3, "delta"): 0x7FFF})
    return stimulus, words, ("zero hops (first and later), full-scale and -2048 samples, eps written 0 and at "
                             "maximum, lambda written 0, delta at maximum, a weak hop after a normal one")


def case_malformed():
    rng = random.Random(104)
    stimulus = Stimulus(rng)
    channels = [multipath(rng, [1.0, 3.5], [0.7, 0.3], 450) for _ in range(8)]

    def good(user, hop_index, restart=0):
        return stimulus.hop(user, hop_index, hop_samples(channels[user % len(channels)], hop_index, rng, noise=4), restart,
                            noisy_tuser=True)

    def early(beats, length):
        cut = beats[:length]
        data, tuser, _ = cut[-1]
        cut[-1] = (data, tuser, 1)
        return cut

    def missing_last(beats):
        return [(data, tuser, 0) for data, tuser, _ in beats]

    # the first hop of each slice, among malformed ones
    stimulus.send(early(good(1, 0), 64))
    stimulus.send(good(1, 0))
    stimulus.send(missing_last(good(2, 0)))
    stimulus.send([(rng.getrandbits(96), rng.randrange(256), 0), (rng.getrandbits(96), rng.randrange(256), 0),
                   (rng.getrandbits(96), rng.randrange(256), 1)])
    stimulus.send(good(2, 0))
    stimulus.send(early(good(3, 0), 1))
    stimulus.send(missing_last(good(3, 0)))
    stimulus.send(good(7, 1))
    stimulus.send(good(3, 1))
    stimulus.send(early(good(4, 0, restart=1), 127))
    stimulus.send(good(4, 0))

    # A second hop for each slice, then a third, cut short, that must wait until the first gives its half back.
    for user in (5, 6, 11, 8):
        stimulus.send(good(user, 0))
    for user in (9, 10, 15, 12):
        stimulus.send(early(good(user, 0), 100))
    return stimulus, config_words(), ("early tlast at beats 63, 0, 126 and 99, missing tlast with a 3-beat tail, "
                                      "missing tlast that swallows the next whole hop (user 7), three hops in a burst "
                                      "for every slice")


def case_restart():
    rng = random.Random(105)
    stimulus = Stimulus(rng)
    first = multipath(rng, [1.0, 2.5, 4.0], [0.5, 0.3, 0.2], 450)
    second = multipath(rng, [3.0, 6.0], [0.6, 0.4], 450)
    other = [multipath(rng, [2.0, 5.0], [0.6, 0.4], 450) for _ in range(2)]

    stimulus.send(stimulus.hop(5, 0, hop_samples(first, 0, rng, noise=4)))
    stimulus.send(stimulus.hop(0, 0, hop_samples(other[0], 0, rng, noise=4), restart=1))
    stimulus.send(stimulus.hop(2, 0, hop_samples(other[1], 0, rng, noise=4)))
    stimulus.send(stimulus.hop(5, 1, hop_samples(first, 1, rng, noise=4), noisy_tuser=True))
    stimulus.send(stimulus.hop(0, 1, hop_samples(other[0], 1, rng, noise=4)))
    stimulus.send(stimulus.hop(5, 2, hop_samples(second, 2, rng, noise=4), restart=1))
    stimulus.send(stimulus.hop(2, 1, hop_samples(second, 1, rng, noise=4), restart=1))
    stimulus.send(stimulus.hop(5, 3, hop_samples(second, 3, rng, noise=4)))
    return stimulus, config_words(), ("restart of user 5 at its third hop after a channel change, restart on a "
                                      "user's first hop, restart of user 2, tuser bit 7 set on non-first beats")


PHASE_STEPS = [0.9, -1.3, 2.0, 3.0]


# local users 4 to 7 of slices 0 to 3, whose basis lives in the second basis memory
TRACKING_USERS = [16, 21, 26, 31]


# A slice 0 user whose rho reaches 2^29 at its later hops, where the fit's phase takes its widest
# shift. Each pattern
# gives the signs of one hop's samples, bit 2n for the I of bin n and bit 2n + 1 for its Q, 1 for
# 2047 and 0 for -2048, the same at every antenna. They were found by a hill climb on the model
# from the signs of the start basis's singular vector for bins 0 to 7 whose squared singular
# value lies nearest EPS_0, where the fit's gain peaks.
WIDE_RHO_USER = 20
WIDE_RHO_PATTERNS = [0xDF54, 0x8E18, 0x8F5E]


def sign_pattern(bits):
    row = [(2047 if bits >> (2 * n) & 1 else -2048, 2047 if bits >> (2 * n + 1) & 1 else -2048)
           for n in range(model.HOP_BINS)]
    return [list(row) for _ in range(model.ANTENNAS)]


def case_tracking():
    # One user a slice: channels outside the start span (the first two) and of rank one (the last
    # two, so Gram-Schmidt replaces columns), each turned at its second hop.
    rng = random.Random(106)
    stimulus = Stimulus(rng)
    channels = [multipath(rng, [12.3], [1.0], 500), multipath(rng, [16.0, 18.7], [0.5, 0.5], 500),
                rank_one(rng, [0.0, 3.0], [0.3, 1.0], 500), rank_one(rng, [5.0], [1.0], 600)]
    for hop_index in range(2):
        for slot, user in enumerate(TRACKING_USERS):
            noise = 3 if slot < 2 else 0
            samples = hop_samples(channels[slot], hop_index, rng, phase=PHASE_STEPS[slot] * hop_index, noise=noise)
            stimulus.send(stimulus.hop(user, hop_index, samples))

    # hop index 0 three times
    for bits in WIDE_RHO_PATTERNS:
        stimulus.send(stimulus.hop(WIDE_RHO_USER, 0, sign_pattern(bits)))
    # The rank-one users need a small delta, or W keeps full rank.
    words = config_words({(0, "lambda"): 0x6AAA, (0, "eps"): 0x0100, (0, "delta"): 0x2AAA,
                          (1, "lambda"): 0x7FFF, (1, "eps"): 0x7BFF, (1, "delta"): 0x0008,
                          (2, "lambda"): 0x6AAA, (2, "eps"): 0x7FFF, (2, "delta"): 0x0008,
                          (3, "lambda"): 0x6EEE, (3, "eps"): 0x0100, (3, "delta"): 0x0000})
    return stimulus, words, ("users 16, 21, 26 and 31 with hop indices 0 and 1, channels outside the start span "
                             "(users 16 and 21) and of rank one (users 26 and 31), turned by 0.9, -1.3, 2.0 and 3.0 "
                             "rad at the second hop, delta written 0, user 20 with three full-scale hops at index 0 "
                             "whose rho reaches 2^27 and 2^29 at the second and third")


# local users 2 to 5 of slices 0 to 3, each with four hops and no restart
CONTINUATION_USERS = [8, 13, 18, 23]


def scaled(channel, factor):
    return [[value * factor for value in response] for response in channel]


def tone(rng, delay, amplitude):
    # one path at a whole-bin delay inside the start span, the same at every antenna but for its phase
    response = [cmath.exp(-2j * math.pi * n * delay / model.BINS) for n in range(model.BINS)]
    return [[cmath.rect(amplitude, rng.uniform(0, 2 * math.pi)) * value for value in response]
            for _ in range(model.ANTENNAS)]


def case_continuation():
    # A record shows the covariance of the hops before the previous one only from a user's third
    # hop on, so each user sends four. The hop amplitudes move the block exponent up and down, and
    # at user 23's steady amplitude the old covariance holds it.
    rng = random.Random(107)
    stimulus = Stimulus(rng)
    channels = [multipath(rng, [1.5, 3.5, 6.0], [0.5, 0.3, 0.2], 450), tone(rng, 2.0, 2047),
                multipath(rng, [2.0, 4.5], [0.6, 0.4], 450), rank_one(rng, [1.0, 4.0], [1.0, 0.5], 500)]
    factors = [[1.0, 3.0, 0.4, 1.0], [1.0, 1.0, 1.0, 1.0], [0.3, 1.0, 4.0, 0.5], [1.0, 1.0, 1.0, 1.0]]
    for hop_index in range(4):
        for slot, user in enumerate(CONTINUATION_USERS):
            channel = scaled(channels[slot], factors[slot][hop_index])
            noise = 0 if slot == 1 else 3
            stimulus.send(stimulus.hop(user, hop_index, hop_samples(channel, hop_index, rng, noise=noise)))
    words = config_words({(1, "lambda"): 0x4000, (1, "eps"): 0x0000, (1, "delta"): 0x0008,
                          (2, "lambda"): 0x7FFF, (3, "lambda"): 0x6000, (3, "delta"): 0x0100})
    return stimulus, words, ("users 8, 13, 18 and 23 with hop indices 0 to 3 and no restart, hop amplitudes from "
                             "0.3 to 4 times that move the block exponent down by 2 to 4, a steady one "
                             "(user 23) whose exponent the old covariance holds, a full-scale path at delay 2 with "
                             "eps written 0, lambda at 0x7800, 0x4000, 0x7FFF and 0x6000")


# static channels, one user each, as local user 2 of slices 0 to 3 and local user 3 of slices 0 to 2
STATIC_USERS = {"static_flat": 8, "static_multipath": 9, "static_early_path": 10, "static_turned": 11,
                "static_turned_order": 12, "static_four_paths": 13, "static_four_paths_order": 14}
STATIC_HOPS = 12
STATIC_SWEEP = [0, 1, 2, 3]

# the hop indices of a case's twelve hops, where they are not the sweep 0 to 3
STATIC_ORDERS = {"static_turned_order": [0, 2, 1, 3], "static_four_paths_order": [0, 2, 1, 3]}

# The cases whose every hop carries a common phase of its own, judged on each record's coherence
STATIC_TURNED = ["static_turned", "static_turned_order"]


def static_hop_indices(name):
    order = STATIC_ORDERS.get(name, STATIC_SWEEP)
    return [order[step % len(order)] for step in range(STATIC_HOPS)]


# A turn of static_turned is held as a signed 16-bit fraction of a full circle, so that
# turns.hex gives exactly the turn that the hop's samples carry.
def turn_angle(code):
    return 2 * math.pi * code / 65536


def static_case(name, rng, channel, turns=None):
    # The channel is quantized first, so that channel.hex holds exactly the samples sent.
    user = STATIC_USERS[name]
    stimulus = Stimulus(rng)
    stimulus.channel = [[complex(*quantize(value)) for value in response] for response in channel]
    stimulus.turns = turns
    for step, hop_index in enumerate(static_hop_indices(name)):
        phase = turn_angle(turns[step]) if turns else 0.0
        stimulus.send(stimulus.hop(user, hop_index, hop_samples(stimulus.channel, hop_index, rng, phase=phase)))
    words = config_words({(user % model.SLICES, "lambda"): 0x7800, (user % model.SLICES, "eps"): 0x0100,
                          (user % model.SLICES, "delta"): 0x0040})
    return stimulus, words


def antenna_gains(rng):
    return [complex(rng.gauss(0, 400), rng.gauss(0, 400)) for _ in range(model.ANTENNAS)]


def flat_channel(rng):
    return [[gain] * model.BINS for gain in antenna_gains(rng)]


def case_static_flat():
    rng = random.Random(108)
    stimulus, words = static_case("static_flat", rng, flat_channel(rng))
    return stimulus, words, ("user 8 with hop indices 0 to 3 three times and no restart, the same value at every "
                             "bin of an antenna (I and Q of 400 LSB rms), eps written 0x0100")


def case_static_multipath():
    rng = random.Random(109)
    channel = multipath(rng, [0.0, 2.3, 5.1], [0.5, 0.3, 0.2], 566)
    stimulus, words = static_case("static_multipath", rng, channel)
    return stimulus, words, ("user 9 with hop indices 0 to 3 three times and no restart, three paths at delays 0, "
                             "2.3 and 5.1 bins with powers 0.5, 0.3 and 0.2 (I and Q of about 400 LSB rms), the "
                             "same in every hop, eps written 0x0100")


# A path at a delay of -0.5 bins keeps only 49% of its energy in the start span, whose columns
# are the delays 0 to 7.
STATIC_EARLY_PATH_DELAY = -0.5


def case_static_early_path():
    rng = random.Random(112)
    channel = [[gain * cmath.exp(-2j * math.pi * STATIC_EARLY_PATH_DELAY * n / model.BINS) for n in range(model.BINS)]
               for gain in antenna_gains(rng)]
    stimulus, words = static_case("static_early_path", rng, channel)
    return stimulus, words, ("user 10 with hop indices 0 to 3 three times and no restart, one path half a bin early "
                             "(delay -0.5 bins) with a gain an antenna (I and Q of 400 LSB rms), the same in every "
                             "hop, eps written 0x0100")


# the flat channel with every hop turned by a common phase of its own
def case_static_turned():
    rng = random.Random(113)
    channel = flat_channel(rng)
    turns = [rng.randrange(-32768, 32768) for _ in range(STATIC_HOPS)]
    stimulus, words = static_case("static_turned", rng, channel, turns)
    return stimulus, words, ("user 11 with hop indices 0 to 3 three times and no restart, the same value at every "
                             "bin of an antenna (I and Q of 400 LSB rms), every hop turned by a common phase of "
                             "its own drawn from -pi to pi (turns.hex), eps written 0x0100")


# The three paths of static_multipath, every hop turned by a common phase of its own, and the hop
# indices in the order 0, 2, 1, 3, so that index 2 is first measured with no measured neighbour.
def case_static_turned_order():
    rng = random.Random(114)
    channel = multipath(rng, [0.0, 2.3, 5.1], [0.5, 0.3, 0.2], 566)
    turns = [rng.randrange(-32768, 32768) for _ in range(STATIC_HOPS)]
    stimulus, words = static_case("static_turned_order", rng, channel, turns)
    return stimulus, words, ("user 12 with hop indices 0, 2, 1 and 3 three times and no restart, the three paths "
                             "of ``static_multipath``, every hop turned by a common phase of its own drawn from "
                             "-pi to pi (turns.hex), eps written 0x0100; its third hop, on index 1, joins index 2 "
                             "to index 0")


# Four paths at delays 0, 1.7, 3.9 and 6.2 bins with powers 0.4, 0.3, 0.2 and 0.1, the same
# channel in hop order 0 to 3 and in hop order 0, 2, 1, 3. In the second, index 2 is measured
# before index 1, so the first record that pairs indices 0 and 2 expands index 0's bins.
STATIC_FOUR_PATHS_DELAYS = [0.0, 1.7, 3.9, 6.2]
STATIC_FOUR_PATHS_POWERS = [0.4, 0.3, 0.2, 0.1]


def four_paths_channel():
    rng = random.Random(115)
    return rng, multipath(rng, STATIC_FOUR_PATHS_DELAYS, STATIC_FOUR_PATHS_POWERS, 566)


def case_static_four_paths():
    rng, channel = four_paths_channel()
    stimulus, words = static_case("static_four_paths", rng, channel)
    return stimulus, words, ("user 13 with hop indices 0 to 3 three times and no restart, four paths at delays 0, "
                             "1.7, 3.9 and 6.2 bins with powers 0.4, 0.3, 0.2 and 0.1 (I and Q of about 400 LSB "
                             "rms), the same in every hop, eps written 0x0100")


def case_static_four_paths_order():
    rng, channel = four_paths_channel()
    stimulus, words = static_case("static_four_paths_order", rng, channel)
    return stimulus, words, ("user 14 with hop indices 0, 2, 1 and 3 three times and no restart, the four paths "
                             "of ``static_four_paths``, the same in every hop, eps written 0x0100; its third hop, "
                             "on index 1, joins index 2 to index 0")


# Every hop restarts at hop index 0, so every record is the same first record, and its own
# samples stand as the channel. The stitch bounds are then met whatever the tracking does.
STATIC_BOUND_MET_USER = 8


def case_static_bound_met():
    rng = random.Random(110)
    samples = hop_samples(flat_channel(rng), 0, rng)
    words = config_words({(STATIC_BOUND_MET_USER % model.SLICES, "eps"): 0x0100})
    first = model.TopModel(words)
    first.feed(model.hop_beats(STATIC_BOUND_MET_USER, 0, 1, samples))
    stimulus = Stimulus(rng)
    stimulus.channel = [[complex(*value) for value in row] for row in first.records[STATIC_BOUND_MET_USER][0]["X"]]
    for _ in range(STATIC_HOPS):
        stimulus.send(stimulus.hop(STATIC_BOUND_MET_USER, 0, samples, restart=1))
    return stimulus, words, ("user 8 with twelve hops at hop index 0, each with restart, on a flat channel, and "
                             "the first record's own samples in channel.hex, so that every record meets the stitch "
                             "bounds")


# The flat case's hops against a channel turned by 0.1 rad at hop index 2's bins, so that its
# records miss the turn bound there, which check-static must fail on.
STATIC_BOUND_MISSED_TURN = 0.1


def case_static_bound_missed():
    stimulus, words, _ = case_static_flat()
    turn = cmath.exp(1j * STATIC_BOUND_MISSED_TURN)
    second = 2 * model.HOP_BINS
    turned = [[value * turn if second <= n < second + model.HOP_BINS else value for n, value in enumerate(response)]
              for response in stimulus.channel]
    stimulus.channel = [[complex(round(value.real), round(value.imag)) for value in response] for response in turned]
    return stimulus, words, ("the hops of ``static_flat`` with a channel.hex turned by 0.1 rad at hop index 2's "
                             "bins, so that its records miss the stitch bounds (``make check-static "
                             "STATIC_CASES=static_bound_missed`` must fail)")


# On every slice, a user on a static three-path channel whose hops arrive turned by a common phase
# from the second round on, so that the turns from one hop to the next, which p takes back on a
# measured hop index, reach every quadrant: rho.I and rho.Q both take either sign, far beyond the
# 16 bits to which the fit's phase shifts rho. The other seven local users of each slice send one
# round and a fifth hop, turned, at amplitudes from a quarter to 1.4 times the first user's, so that
# every local user's exponent, MR and covariance reach a record through a tracked basis. Local user
# 0, the first user's neighbour in the user state, starts only after the first user's sixth hop, so
# that the first user's records 1 to 6 are made while its neighbour holds no state.
PHASE_TURNS_USER = 4
PHASE_TURNS = [0.0, 0.0, 0.0, 0.0, 2.4, -1.9, 3.0, -2.6, 1.3, -0.7, -2.2, 2.8]
PHASE_TURNS_OTHERS = [0, 8, 12, 16, 20, 24, 28]
PHASE_TURNS_LEVELS = [0.25, 0.5, 1.4, 1.2, 0.35, 0.7, 0.9]
PHASE_TURNS_FIFTH = [2.1, -2.5, 1.7, -1.1, 2.9, -2.0, 0.6]
PHASE_TURNS_LATE_FROM = 6

# After its five hops, user 0 (slice 0, where the slice level plants its mutants) restarts and
# sends hop index 0 and then index 1, so that the second hop runs the junction towards bin 7. Its
# samples grow by -1.5 from bin to bin towards that edge at every antenna, which makes the first
# target sum v0 about -1.5 times G00 and the largest of the junction's sums. The scale is set by
# bisection and the last antenna carries the remainder, so v0 is exactly -2^27 with a small
# imaginary part. The normalizer then holds -2^15 after twelve places with no set bit shifted
# out, and only its sticky bit tells it that the sum still reaches 2^15.
EXACT_SUM_USER = 0
EXACT_SUM_MSB = 27
EXACT_SUM_GROWTH = -1.5


def exact_sum_hop(rng):
    order = list(range(model.HOP_BINS - 1, -1, -1))
    target = -(1 << EXACT_SUM_MSB)
    zeros = [[(0, 0)] * model.RANK for _ in range(model.ANTENNAS)]

    def first_sum(samples):
        return model.junction(model.START_BASIS, samples, 1, zeros, (0,))["target_sums"][0][0]

    def grown(gains, scale):
        return [[quantize(scale * gain * EXACT_SUM_GROWTH ** order[n]) for n in range(model.HOP_BINS)]
                for gain in gains]

    while True:
        gains = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(model.ANTENNAS - 1)]
        low, high = 10.0, 200.0
        for _ in range(60):
            middle = (low + high) / 2
            if first_sum(grown(gains, middle) + [[(0, 0)] * model.HOP_BINS]) > target:
                low = middle
            else:
                high = middle
        for scale in (low, high):
            samples = grown(gains, scale)
            remainder = target - first_sum(samples + [[(0, 0)] * model.HOP_BINS])
            if abs(remainder) <= 2047:
                # v0 gains conj(1) * remainder from bins 9 and 8 of the last antenna
                last = [(0, 0)] * model.HOP_BINS
                last[0] = (remainder, 0)
                last[1] = (1, 0)
                return samples + [last]


def case_phase_turns():
    rng = random.Random(111)
    channels = []
    for _ in range(model.SLICES):
        channel = multipath(rng, [0.0, 1.7, 4.2], [0.5, 0.3, 0.2], 566)
        others = [scaled(multipath(rng, [0.0, 1.1 + 0.4 * slot, 3.6], [0.5, 0.3, 0.2], 566), level)
                  for slot, level in enumerate(PHASE_TURNS_LEVELS)]
        channels.append((channel, others))
    stimulus = Stimulus(rng)
    for step, turn in enumerate(PHASE_TURNS):
        for slice_index, (channel, others) in enumerate(channels):
            hop_index = step % (model.BINS // model.HOP_BINS)
            stimulus.send(stimulus.hop(PHASE_TURNS_USER + slice_index, hop_index,
                                       hop_samples(channel, hop_index, rng, phase=turn, noise=3)))
            for slot, user in enumerate(PHASE_TURNS_OTHERS):
                first = PHASE_TURNS_LATE_FROM if user == 0 else 0
                if first <= step < first + 5:
                    other_index = (step - first) % (model.BINS // model.HOP_BINS)
                    turn_other = PHASE_TURNS_FIFTH[slot] if step == first + 4 else 0.0
                    stimulus.send(stimulus.hop(user + slice_index, other_index,
                                               hop_samples(others[slot], other_index, rng, phase=turn_other,
                                                           noise=3)))
    slice_others = channels[EXACT_SUM_USER % model.SLICES][1]
    own = slice_others[PHASE_TURNS_OTHERS.index(EXACT_SUM_USER - EXACT_SUM_USER % model.SLICES)]
    stimulus.send(stimulus.hop(EXACT_SUM_USER, 0, hop_samples(own, 0, rng, noise=3), restart=1))
    stimulus.send(stimulus.hop(EXACT_SUM_USER, 1, exact_sum_hop(rng)))
    words = config_words({(slice_index, name): value for slice_index in range(model.SLICES)
                          for name, value in (("lambda", 0x7800), ("eps", 0x0100), ("delta", 0x0040))})
    return stimulus, words, ("on every slice, local user 1 (users 4 to 7) with hop indices 0 to 3 three times and "
                             "no restart, three paths at delays 0, 1.7 and 4.2 bins, the hops from the fifth on "
                             "turned by 2.4, -1.9, 3.0, -2.6, 1.3, -0.7, -2.2 and 2.8 rad, so that the turns that "
                             "p takes back reach every quadrant; the other local users with five hops each, at "
                             "0.25 to 1.4 times the level, the fifth turned, so that each reaches a tracked "
                             "basis; local user 0 starts after local user 1's sixth hop, and user 0 then restarts "
                             "and sends hop indices 0 and 1, the second growing by -1.5 a bin towards index 0, so "
                             "that its junction's first target sum is exactly -2^27 and the largest sum")


CASES = {
    "workload": case_workload,
    "sustained": case_sustained,
    "extremes": case_extremes,
    "malformed": case_malformed,
    "restart": case_restart,
    "tracking": case_tracking,
    "continuation": case_continuation,
    "static_flat": case_static_flat,
    "static_multipath": case_static_multipath,
    "static_early_path": case_static_early_path,
    "static_turned": case_static_turned,
    "static_turned_order": case_static_turned_order,
    "static_four_paths": case_static_four_paths,
    "static_four_paths_order": case_static_four_paths_order,
    "static_bound_met": case_static_bound_met,
    "static_bound_missed": case_static_bound_missed,
    "phase_turns": case_phase_turns,
}


# coverage checks on the model's results

def check_case(name, top):
    results = {user: [record["result"] for record in records] for user, records in top.records.items()}
    counts = {user: len(records) for user, records in top.records.items() if records}

    # Only the third hop of the cases in hop order 0, 2, 1, 3 joins: index 1 turns index 2, which
    # was measured with no measured neighbour, onto index 0.
    joins = [(user, step) for user, user_results in results.items()
             for step, result in enumerate(user_results) if result["join"] is not None]
    if name in ("static_turned_order", "static_four_paths_order"):
        user = STATIC_USERS[name]
        assert joins == [(user, 2)], joins
        assert results[user][2]["hop_index"] == 1 and results[user][2]["join"]["run"] == (2,)
    else:
        assert not joins, joins

    if name == "workload":
        assert counts == {user: 2 if user < model.SLICES else 1 for user in range(model.USERS)}
    elif name == "sustained":
        assert counts == {user: SUSTAINED_ROUNDS for user in SUSTAINED_USERS}
        assert sorted(user % model.SLICES for user in SUSTAINED_USERS) == sorted(2 * list(range(model.SLICES)))
        assert {(user >> 2) >> 2 for user in SUSTAINED_USERS} == {0, 1}
        # From the fifth hop on, every hop is on a measured index with all four measured, and is
        # aligned to its prediction.
        for user in SUSTAINED_USERS:
            for result in results[user][4:]:
                assert result["before"]["seen"] == (0, 1, 2, 3) and not result["empty"], user
                assert result["align"]["rho"] != (0, 0), user
    elif name == "extremes":
        assert top.configs[2]["eps"] == 0x0100 and top.configs[0]["eps"] == 0x7FFF
        assert top.configs[1]["lambda"] == 0x4000 and top.configs[1]["delta"] == 0x7FFF
        assert counts == {0: 2, 1: 2, 2: 2, 7: 2}
        # An all-zero hop leaves its user's state as it was, so user 0's second hop is its first
        # measured one.
        assert results[0][0]["empty"] and results[0][1]["before"]["valid"] == 0
        assert results[2][1]["empty"] and results[2][1]["align"]["rho"] == (0, 0)
        assert results[2][1]["before"]["valid"] == 1
        assert any(abs(value[0]) == 2047 for row in results[1][0]["X"] for value in row)
        # The weak hop of user 7 measures new bins, and the held block of its
        # first hop keeps the exponent where that block fits.
        exponents = [result["cov"]["Enew"] for result in results[7]]
        assert exponents[1] == exponents[0] and results[7][1]["cov"]["new"], exponents
    elif name == "malformed":
        assert top.malformed_count == 9
        assert counts == {user: 1 for user in (1, 2, 3, 4, 5, 6, 8, 11)}
        assert results[4][0]["restart"] == 0
    elif name == "restart":
        assert [result["restart"] for result in results[5]] == [0, 0, 1, 0]
        assert results[5][2]["before"]["valid"] == 0 and results[2][1]["before"]["valid"] == 0
    elif name == "tracking":
        assert counts == {**{user: 2 for user in TRACKING_USERS}, WIDE_RHO_USER: 3}
        # The slice level's mutants are planted in slice 0 alone.
        assert WIDE_RHO_USER % model.SLICES == 0
        tops = [model.msb(max(abs(part) for part in result["align"]["rho"])) for result in results[WIDE_RHO_USER]]
        assert tops[0] == -1 and min(tops[1:]) >= 27, tops
        # a second hop on a new index is turned onto its measured neighbour
        assert all(results[user][1]["align"]["rho"] != (0, 0) for user in TRACKING_USERS)
    elif name == "continuation":
        assert counts == {user: 4 for user in CONTINUATION_USERS}
        assert all(result["before"]["valid"] == (hop > 0) for user in CONTINUATION_USERS
                   for hop, result in enumerate(results[user]))
        changes = {result["cov"]["dE"] for user in CONTINUATION_USERS for result in results[user][1:]}
        assert {-2, 0} <= changes and min(changes) <= -3, changes
        # A later hop of every user but the tone's starts from a block exponent above 0, which the
        # neighbouring local users, who send nothing, do not hold.
        for user in (8, 18, 23):
            assert any(result["before"]["E"] > 0 for result in results[user][1:3]), user
    elif name in STATIC_USERS:
        user = STATIC_USERS[name]
        assert counts == {user: STATIC_HOPS}
        assert user >> 2 in (2, 3) and top.configs[user % model.SLICES]["eps"] == 0x0100
        assert [result["hop_index"] for result in results[user]] == static_hop_indices(name)
        assert all(result["restart"] == 0 and result["before"]["valid"] == (step > 0)
                   for step, result in enumerate(results[user]))
    elif name == "phase_turns":
        firsts = [PHASE_TURNS_USER + s for s in range(model.SLICES)]
        everyone = [user + s for s in range(model.SLICES) for user in [PHASE_TURNS_USER] + PHASE_TURNS_OTHERS]
        assert counts == {user: len(PHASE_TURNS) if user in firsts else 7 if user == EXACT_SUM_USER else 5
                          for user in everyone}
        assert len(everyone) == model.USERS and all(user >> 2 == 1 for user in firsts)
        # every user has measured all four hop indices before its fifth hop
        assert all(results[user][4]["before"]["seen"] == (0, 1, 2, 3) for user in everyone)
        for s in range(model.SLICES):
            exponents = {results[user + s][0]["cov"]["Enew"] for user in [PHASE_TURNS_USER] + PHASE_TURNS_OTHERS}
            assert len(exponents) >= 3 and min(exponents) > 0, (s, exponents)
        for user in firsts:
            rhos = [result["align"]["rho"] for result in results[user][4:]]
            far = 1 << 24
            assert min(rho[0] for rho in rhos) < -far and max(rho[0] for rho in rhos) > far, (user, rhos)
            assert min(rho[1] for rho in rhos) < -far and max(rho[1] for rho in rhos) > far, (user, rhos)
        # The junction's v0 is exactly -2^27 and every other part of its sums lies below 2^27, so
        # the sum alone sets the shift, in slice 0.
        assert EXACT_SUM_USER % model.SLICES == 0
        first, second = results[EXACT_SUM_USER][5:]
        assert first["restart"] == 1 and first["hop_index"] == 0 and second["hop_index"] == 1
        assert second["before"]["seen"] == (0,)
        junction = model.junction(second["before"]["B"], second["Y"], 1, second["before"]["cref"], (0,))
        bound = 1 << EXACT_SUM_MSB
        exact = junction["target_sums"][0]
        others = [part for pair in list(junction["gram_sums"].values()) + junction["target_sums"][1:] for part in pair]
        assert junction["edge"] == model.HOP_BINS - 1 and exact[0] == -bound and abs(exact[1]) < bound, exact
        assert max(abs(part) for part in others) < bound, others
        assert junction["rho"] == second["align"]["rho"] != (0, 0)
    elif name == "static_bound_missed":
        assert counts == {STATIC_USERS["static_flat"]: STATIC_HOPS}
    elif name == "static_bound_met":
        records = top.records[STATIC_BOUND_MET_USER]
        assert counts == {STATIC_BOUND_MET_USER: STATIC_HOPS}
        assert all(record["restart"] == 1 and record["X"] == records[0]["X"] for record in records)


# files

def write_case(name, stimulus, words, top):
    folder = os.path.join(CASES_DIR, name)
    os.makedirs(folder, exist_ok=True)

    with open(os.path.join(folder, "cfg.hex"), "w") as handle:
        for word in words:
            handle.write(f"{word:08x}\n")

    with open(os.path.join(folder, "stim.hex"), "w") as handle:
        for data, tuser, last in stimulus.beats:
            handle.write(f"{(last << 104) | (tuser << 96) | data:027x}\n")
        handle.write(STIM_SENTINEL + "\n")

    first = 0
    index_lines = []
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        for user in range(model.USERS):
            records = top.records[user]
            for record in records:
                for tuser, data in record["beats"]:
                    handle.write(f"{(tuser << 192) | data:050x}\n")
            index_lines.append(f"{(first << 16) | len(records):08x}\n")
            first += len(records)
        handle.write(EXPECT_SENTINEL + "\n")

    with open(os.path.join(folder, "expect_index.hex"), "w") as handle:
        handle.writelines(index_lines)

    if stimulus.channel is not None:
        with open(os.path.join(folder, "channel.hex"), "w") as handle:
            for response in stimulus.channel:
                for value in response:
                    handle.write(f"{model.pack_sample((int(value.real), int(value.imag))):06x}\n")

    if stimulus.turns is not None:
        with open(os.path.join(folder, "turns.hex"), "w") as handle:
            for code in stimulus.turns:
                handle.write(f"{code & 0xFFFF:04x}\n")


def read_channel(name):
    with open(os.path.join(CASES_DIR, name, "channel.hex")) as handle:
        samples = [model.unpack_sample(int(line, 16)) for line in handle if line.strip()]
    assert len(samples) == model.ANTENNAS * model.BINS, len(samples)
    return [[complex(*samples[model.BINS * a + n]) for n in range(model.BINS)] for a in range(model.ANTENNAS)]


def read_turns(name):
    with open(os.path.join(CASES_DIR, name, "turns.hex")) as handle:
        codes = [int(line, 16) for line in handle if line.strip()]
    assert len(codes) == STATIC_HOPS, len(codes)
    return [turn_angle(code - 65536 if code >= 32768 else code) for code in codes]


def read_case(name):
    folder = os.path.join(CASES_DIR, name)
    with open(os.path.join(folder, "cfg.hex")) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    beats = []
    with open(os.path.join(folder, "stim.hex")) as handle:
        for line in handle:
            line = line.strip()
            if not line or line == STIM_SENTINEL:
                continue
            value = int(line, 16)
            beats.append((value & ((1 << 96) - 1), (value >> 96) & 0xFF, (value >> 104) & 1))
    return words, beats


def slice_hops(beats_top):
    return [sum(len(beats_top.records[user]) for user in range(s, model.USERS, model.SLICES)) for s in range(model.SLICES)]


def write_readme(summaries):
    lines = [
        "Test vectors",
        "============",
        "",
        "The cases in the table below are generated by ``model/gen_cases.py`` from the bit-exact",
        "reference model ``model/csir_model.py``, together with this file, and must not be edited by",
        "hand. Run ``python3 model/gen_cases.py`` to write them again. The generator uses fixed seeds,",
        "so a second run gives identical files. The folders named ``slice_*`` hold the slice bench's",
        "own cases, written by ``tests/unit/gen_slice_cases.py``, and ``negative_select``, ``selects``",
        "and ``equiv_rtl`` are described at the end.",
        "",
        "Each case starts from one joint reset. The testbench writes the twelve configuration words,",
        "sets CTRL.ENABLE, sends the stimulus and checks the records of each user in order. Records of",
        "different users may arrive in any order.",
        "",
        "File format",
        "-----------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - contents",
        "   * - ``cfg.hex``",
        "     - 12 lines of 8 hex digits, the words written to LAMBDA, EPS and DELTA of slices 0 to 3 in",
        "       that order. The model applies the register clamps to them.",
        "   * - ``stim.hex``",
        "     - one line per ingest beat, 27 hex digits: ``{3'b000, tlast, tuser[7:0], tdata[95:0]}``, then",
        "       a line of 27 ``f``.",
        "   * - ``expect.hex``",
        "     - one line per egress beat, 50 hex digits: ``{tuser[7:0], tdata[191:0]}``. Records (256",
        "       lines each) are grouped by global user 0 to 31, in hop order within a user, then a line of",
        "       50 ``f``.",
        "   * - ``expect_index.hex``",
        "     - 32 lines of 8 hex digits, ``{first_record[15:0], count[15:0]}`` per global user. The first",
        "       record is counted in records from the start of ``expect.hex``. A user without records has",
        "       the count 0 and the index where its records would start.",
        "   * - ``channel.hex``",
        "     - The static cases only: the channel that every hop samples, 2048 lines of 6 hex digits,",
        "       ``{Q[11:0], I[11:0]}`` of antenna *a* and bin *n* on line 32 *a* + *n* (counted from 0).",
        "       The model tests and the testbench compare each record of the case's user with it.",
        "       ``static_bound_met`` holds its records' own samples instead, and ``static_bound_missed``",
        "       the flat case's channel turned by 0.1 rad at hop index 2's bins.",
        "   * - ``turns.hex``",
        "     - ``static_turned`` and ``static_turned_order`` only: one line per hop of the case's user, in",
        "       hop order, of 4 hex digits, the hop's common phase *m* as a signed 16-bit fraction of a full",
        "       circle (2 pi *m* / 65536 rad). The case's channel.hex holds the channel before the turns,",
        "       and each hop samples it turned by its own.",
        "",
        "Cases",
        "-----",
        "",
        "Hops counts the hops sent, records the records expected, and the slice hops give the records",
        "that each slice computes, which sets the simulation length (about 20,500 cycles per hop and",
        "slice at four lanes).",
        "",
        "The testbench's workload run, which measures the throughput and gives the activity for power,",
        "sends ``sustained``. From its fifth hop on, every user of that case sends hop indices that it",
        "has measured, with all four measured, and the throughput is taken over those hops. The reset,",
        "restart and merge-order runs send hops of ``workload``.",
        "",
        "``make check-static`` holds the records of the seven static cases to the plan's stitch bound.",
        "The model and the RTL meet it on all seven.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - hops",
        "     - records",
        "     - malformed",
        "     - slice hops",
        "     - contents",
    ]
    for name, hops, records, malformed, per_slice, description in summaries:
        lines += [
            f"   * - {name}",
            f"     - {hops}",
            f"     - {records}",
            f"     - {malformed}",
            f"     - {' '.join(str(count) for count in per_slice)}",
            f"     - {description}",
        ]
    lines += [
        "",
        "Negative part-select",
        "--------------------",
        "",
        "``negative_select`` is not a model case. It holds a small module that loads one half of a",
        "192-bit register through an indexed part-select (``samples[96*half +: 96] <= data``), as the",
        "align engine loads its hop samples, with its own bench. ``scripts/negative_select.sh`` writes",
        "the module out through Yosys as the mutant flow of sign-off does and runs the bench three",
        "times. ``half_load_constant.v`` loads the halves by constant ranges, so Yosys writes no",
        "negative offset, and the script fails on it.",
        "",
        "``selects`` holds ``field_write.v``, which writes one byte of a word at a variable index.",
        "``scripts/check_selects.py --rtl tests/cases/selects --design",
        "field_write=tests/cases/selects/field_write.v`` fails on it twice, once for the source line and",
        "once for the negative offset in its written Verilog.",
        "",
        "``equiv_rtl/since_9f39ff6.patch`` is the change of the RTL since release 1.1, written by",
        "``git diff 9f39ff6 -- rtl``. ``make equiv-rtl`` takes it back from a copy of ``rtl/`` to",
        "rebuild the release RTL, and ``scripts/rtl_equal.sh`` proves each changed unit equal to it",
        "with the clock gates held open. ``rtl_equal_changed/since_9f39ff6.patch`` is the same patch",
        "with the release's write enable of the estimates memory inverted in the router, on which",
        "the router's proof must fail.",
        "",
        "Lane equivalence",
        "----------------",
        "",
        "``lane_shift_carry`` holds one sed script for ``rtl/csir_mac_lane.v`` that drops the carry-in",
        "of the subtracted I term. ``scripts/lane_shift_equiv.sh`` applies it to a copy and proves",
        "the lane against the release 1.1 lane (``formal/csir_mac_lane_release.v``) there, which must",
        "leave unproven pairs.",
        "",
        "Survivor proofs",
        "---------------",
        "",
        "``survivor_compare_constant``, ``survivor_pending_end_twice``,",
        "``survivor_pending_release_twice``, ``survivor_pending_no_reset``,",
        "``survivor_release_no_reset``, ``survivor_start_no_reset``,",
        "``survivor_start_no_wait``, ``survivor_row_no_reset``,",
        "``survivor_row_late_write``, ``survivor_row_field_2``,",
        "``survivor_record_index_field_1``, ``survivor_record_index_stride_2``,",
        "``survivor_record_write_field_6`` and ``survivor_record_write_stride_3`` each hold",
        "one sed script named after the file in ``rtl/`` or ``formal/`` that it",
        "changes. ``scripts/survivor_proofs.sh`` applies it to a copy and runs the",
        "proof named in ``checks.mk``, which must end in FAIL. The first sets the",
        "Gram-Schmidt upper saturation at 32,766, the next three each drop one assumption",
        "of the hop writer's proof, and the fifth drops the power-up reset of the align",
        "engine's proof. The next two belong to the fit start proof: one drops its",
        "power-up reset, and the other lets the sequencer leave its fit phase without",
        "waiting for ``fit_done``. The next three belong to the covariance row proof:",
        "one drops its power-up reset, one writes the row back a cycle later, and one",
        "claims the same for field 2 of the row. The last four belong to the align",
        "engine's record row proofs. ``survivor_record_index_field_1`` plants the index",
        "proof's mutant in lane 1's write into field 1, and ``survivor_record_index_stride_2``",
        "sets the hop passes two fields apart, so that the sum without its constant",
        "reaches field 2. ``survivor_record_write_field_6`` and",
        "``survivor_record_write_stride_3`` do the same for the write term proof, with",
        "lane 2's write into field 6 and the passes three fields apart.",
        "",
        "Power record",
        "------------",
        "",
        "``power_record`` holds a toy sign-off folder for ``scripts/power_record.py``,",
        "once complete and once without a column of ``instances.tsv``, on which the",
        "script must fail. Its own ``README.rst`` gives the commands.",
    ]
    with open(os.path.join(CASES_DIR, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    names = arguments.cases or list(CASES)

    summaries = []
    for name in names:
        stimulus, words, description = CASES[name]()
        top = model.TopModel(words, keep_intermediates=True)
        top.feed(stimulus.beats)
        check_case(name, top)
        write_case(name, stimulus, words, top)
        records = sum(len(records) for records in top.records.values())
        summaries.append((name, stimulus.hops_sent, records, top.malformed_count, slice_hops(top), description))
        print(f"{name}: {stimulus.hops_sent} hops, {records} records, {top.malformed_count} malformed, "
              f"{top.degenerate_count} replaced columns")
    if not arguments.cases:
        write_readme(summaries)


if __name__ == "__main__":
    sys.exit(main())
