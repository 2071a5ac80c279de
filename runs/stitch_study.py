#!/usr/bin/env python3
# Stitch figures of the present arithmetic and of the candidate in
# runs/stitch_candidate.patch, for runs/stitch-candidate.rst.
#
#   python3 runs/stitch_study.py [draws]

import cmath
import importlib.util
import math
import os
import random
import shutil
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPO, "model"))

import csir_model as present  # noqa: E402
import gen_cases  # noqa: E402

CONFIG = {"lambda": 0x7800, "eps": 0x0100, "delta": 0x0040}
HOPS = 12
FIRST_JUDGED = 4


def load_candidate(folder):
    # the model with the candidate patch applied, imported under its own name
    path = os.path.join(folder, "csir_model.py")
    shutil.copy(os.path.join(REPO, "model", "csir_model.py"), path)
    subprocess.run(["patch", "-s", path, os.path.join(REPO, "runs", "stitch_candidate.patch")], check=True)
    spec = importlib.util.spec_from_file_location("candidate_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def one_path(rng, delay):
    return [[gain * cmath.exp(-2j * math.pi * delay * n / present.BINS) for n in range(present.BINS)]
            for gain in gen_cases.antenna_gains(rng)]


def three_paths(rng, delays=(0.0, 2.3, 5.1)):
    return gen_cases.multipath(rng, list(delays), [0.5, 0.3, 0.2], 400)


# name, channel, turns by hop (None for none), judged on coherence
def scenarios(draws):
    cases = []
    for draw in range(draws):
        if draw == 0:
            flat = gen_cases.read_channel("static_flat")
            paths = gen_cases.read_channel("static_multipath")
            early = gen_cases.read_channel("static_early_path")
            turned = gen_cases.read_channel("static_turned")
            turns = gen_cases.read_turns("static_turned")
        else:
            rng = random.Random(1000 + draw)
            flat = gen_cases.flat_channel(rng)
            paths = three_paths(rng)
            early = one_path(rng, -0.5)
            turned = gen_cases.flat_channel(rng)
            turns = [gen_cases.turn_angle(rng.randrange(-32768, 32768)) for _ in range(HOPS)]
        cases += [("flat", flat, None, False), ("three paths", paths, None, False),
                  ("path at -0.5 bins", early, None, False), ("flat, every hop turned", turned, turns, True)]
    rng = random.Random(2000)
    turns = [gen_cases.turn_angle(rng.randrange(-32768, 32768)) for _ in range(HOPS)]
    cases += [("path at 5.5 bins", one_path(rng, 5.5), None, False),
              ("path at 12 bins", one_path(rng, 12.0), None, False),
              ("three paths, first round turned", three_paths(rng, (2.2, 3.4, 4.6)), turns[:4] + [0.0] * 8, True),
              ("three paths, every hop turned", three_paths(rng), turns, True)]
    return cases


def figures(record, channel, hop_index, coherence):
    # angle of the measured bins against the channel (less that of the
    # expanded bins for a turned case), and error of the expanded bins after
    # their best common phase
    measured = range(present.HOP_BINS * hop_index, present.HOP_BINS * (hop_index + 1))
    expanded = [n for n in range(present.BINS) if n not in measured]
    x = [[complex(*value) for value in row] for row in record]
    antennas = range(present.ANTENNAS)
    turn = cmath.phase(sum(channel[a][n].conjugate() * x[a][n] for a in antennas for n in measured))
    spread = cmath.phase(sum(channel[a][n].conjugate() * x[a][n] for a in antennas for n in expanded))
    angle = cmath.phase(cmath.exp(1j * (turn - spread))) if coherence else turn
    rotation = cmath.exp(-1j * spread)
    error = sum(abs(x[a][n] * rotation - channel[a][n]) ** 2 for a in antennas for n in expanded)
    energy = sum(abs(channel[a][n]) ** 2 for a in antennas for n in expanded)
    return angle, 10 * math.log10(error / energy)


def worst(model, channel, turns, coherence):
    channel = [[complex(*gen_cases.quantize(value)) for value in response] for response in channel]
    slice_model = model.SliceModel()
    rng = random.Random(0)
    angles = []
    errors = []
    for step in range(HOPS):
        hop_index = step % 4
        phase = turns[step] if turns else 0.0
        samples = gen_cases.hop_samples(channel, hop_index, rng, phase=phase)
        result = slice_model.process_hop(0, hop_index, 0, samples, CONFIG)
        angle, error = figures(result["X"], channel, hop_index, coherence)
        if step >= FIRST_JUDGED:
            angles.append(abs(angle))
            errors.append(error)
    return max(angles), max(errors)


def main():
    draws = int(sys.argv[1]) if len(sys.argv) > 1 else 5
    with tempfile.TemporaryDirectory() as folder:
        candidate = load_candidate(folder)
        print(f"{'case':34s} {'draw':>4s}  {'present':>16s}  {'candidate':>16s}")
        for index, (name, channel, turns, coherence) in enumerate(scenarios(draws)):
            draw = index // 4 if index < 4 * draws else "-"
            before = worst(present, channel, turns, coherence)
            after = worst(candidate, channel, turns, coherence)
            print(f"{name:34s} {draw!s:>4s}  {before[0]:6.3f} {before[1]:+7.1f}  {after[0]:6.3f} {after[1]:+7.1f}",
                  flush=True)


if __name__ == "__main__":
    main()
