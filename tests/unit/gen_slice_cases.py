#!/usr/bin/env python3
# Writes the slice bench's cases into tests/cases/slice_*/ from the reference model.
#
# Files of a case, all for $readmemh:
#   cfg.hex     3 lines of 4 hex digits: cfg_lambda, cfg_eps, cfg_delta as the
#               slice receives them (already clamped)
#   stim.hex    one line per beat, 26 hex digits: {last, good, restart,
#               hop[1:0], user[2:0]} then the 96-bit beat; the fields other
#               than last count on a hop's first beat only; then 26 'f'
#   expect.hex  one line per record beat, 50 hex digits: {3'b000, hop[1:0],
#               user[2:0]} then the 192-bit beat, in hop order; then 50 'f'
#   status.hex  one line per good hop, 2 hex digits: the number of replaced
#               Gram-Schmidt columns; then 'ff'

import cmath
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import csir_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"


def channel(rng, paths, amplitude):
    taps = []
    for _ in range(paths):
        delay = rng.uniform(0, 32)
        angle = rng.uniform(-1, 1)
        gain = amplitude * rng.uniform(0.3, 1.0) * cmath.exp(1j * rng.uniform(0, 2 * math.pi))
        taps.append((delay, angle, gain))
    return taps


def hop_samples(taps, hop_index, phase, noise, rng):
    Y = []
    for a in range(model.ANTENNAS):
        row = []
        for j in range(model.HOP_BINS):
            n = model.HOP_BINS * hop_index + j
            value = sum(g * cmath.exp(-2j * math.pi * n * d / 32) * cmath.exp(1j * math.pi * a * s) for d, s, g in taps)
            value = value * cmath.exp(1j * phase) + complex(rng.gauss(0, noise), rng.gauss(0, noise))
            row.append((quantize(value.real), quantize(value.imag)))
        Y.append(row)
    return Y


def quantize(value):
    return max(-2047, min(2047, int(round(value * 2048))))


def constant_hop(value):
    return [[value] * model.HOP_BINS for _ in range(model.ANTENNAS)]


def write_case(name, config, hops):
    # hops: list of (user, hop_index, restart, good, Y or beat count)
    slice_model = model.SliceModel()
    directory = CASES / name
    directory.mkdir(parents=True, exist_ok=True)
    stim = []
    expect = []
    status = []
    for user, hop_index, restart, good, samples in hops:
        header = (good << 6) | (restart << 5) | (hop_index << 3) | user
        if good:
            beats = model.hop_beats(user, hop_index, restart, samples)
            result = slice_model.process_hop(user, hop_index, restart, samples, config)
            for _, data in model.record_beats(user, hop_index, result["X"]):
                expect.append(f"{(hop_index << 3) | user:02x}{data:048x}")
            # an all-zero hop runs no Gram-Schmidt pass
            replaced = len(result["gs"]["degenerate"]) if result["gs"] else 0
            status.append(f"{replaced:02x}")
        else:
            rng = random.Random(len(stim))
            beats = [(rng.getrandbits(96), 0, 0) for _ in range(samples)]
        for position, (data, _, _) in enumerate(beats):
            last = int(position == len(beats) - 1)
            stim.append(f"{(last << 7) | header:02x}{data:024x}")
    stim.append("f" * 26)
    expect.append("f" * 50)
    status.append("ff")
    (directory / "stim.hex").write_text("\n".join(stim) + "\n")
    (directory / "expect.hex").write_text("\n".join(expect) + "\n")
    (directory / "status.hex").write_text("\n".join(status) + "\n")
    words = [config["lambda"], config["eps"], config["delta"]]
    (directory / "cfg.hex").write_text("\n".join(f"{word:04x}" for word in words) + "\n")


def tracking_case():
    # Three users in turn, each moving through its four hop indices and then
    # two of them again, with a phase step between hops, one discarded hop, a
    # restart that clears a user's measured hop indices, and a short
    # discarded hop. The last two rounds find their hop index measured before.
    rng = random.Random(11)
    users = {user: channel(rng, 12, 0.12) for user in (0, 3, 6)}
    hops = []
    for round_index in range(6):
        for user in (0, 3, 6):
            phase = 0.7 * round_index + 0.4 * user
            hop_index = round_index % 4
            samples = hop_samples(users[user], hop_index, phase, 0.01, rng)
            restart = int(user == 3 and round_index == 3)
            hops.append((user, hop_index, restart, 1, samples))
        if round_index == 1:
            hops.append((5, 2, 0, 0, model.HOP_BEATS))
        if round_index == 2:
            hops.append((6, 0, 0, 0, 57))
    config = {"lambda": 0x7000, "eps": 0x0400, "delta": 0x0040}
    write_case("slice_track", config, hops)


def extremes_case():
    # A zero hop, a full-scale hop, a weak user and eps and delta at their
    # floors. An all-zero hop leaves its user as it was, so user 1's later
    # hop on index 0 is on a new index and is joined to index 1 above it
    # (rho shifted 10 places), and user 5's two zero hops are both first hops
    # whose p stays 1. The weak user's junction and revisit take rho
    # unshifted, and the full-scale user's junction and revisit shift it 14
    # and 17 places. The last four hops leave a measured user's state as it
    # was with an all-zero hop, and clear another's with an all-zero hop that
    # carries a restart.
    rng = random.Random(23)
    weak = channel(rng, 2, 0.002)
    strong = channel(rng, 3, 0.3)
    hops = [
        (1, 0, 0, 1, constant_hop((0, 0))),
        (2, 1, 0, 1, constant_hop((2047, -2047))),
        (4, 2, 0, 1, hop_samples(weak, 2, 0.0, 0.0005, rng)),
        (1, 1, 0, 1, hop_samples(strong, 1, 1.0, 0.002, rng)),
        (4, 3, 0, 1, hop_samples(weak, 3, 2.0, 0.0005, rng)),
        (2, 2, 0, 1, constant_hop((-2047, 2047))),
        (4, 2, 0, 1, hop_samples(weak, 2, 2.5, 0.0005, rng)),
        (2, 1, 0, 1, constant_hop((2047, -2047))),
        (1, 0, 0, 1, hop_samples(strong, 0, 1.5, 0.002, rng)),
        (5, 3, 0, 1, constant_hop((0, 0))),
        (5, 3, 0, 1, constant_hop((0, 0))),
        (4, 0, 0, 1, constant_hop((0, 0))),
        (2, 3, 1, 1, constant_hop((0, 0))),
        (2, 0, 0, 1, hop_samples(strong, 0, 0.5, 0.002, rng)),
        (4, 1, 0, 1, hop_samples(weak, 1, 3.0, 0.0005, rng)),
    ]
    config = {"lambda": model.clamp_lambda(0x4000), "eps": model.clamp_eps(0), "delta": model.clamp_delta(0)}
    write_case("slice_extremes", config, hops)


def main():
    tracking_case()
    extremes_case()


if __name__ == "__main__":
    main()
