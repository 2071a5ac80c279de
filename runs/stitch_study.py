#!/usr/bin/env python3
# Stitch figures of the present arithmetic and of a candidate patch of the
# model, for runs/stitch-candidate.rst.
#
#   python3 runs/stitch_study.py [draws] [patch]   (default runs/stitch_candidate.patch)

import cmath
import importlib.util
import math
import multiprocessing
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


PATCH = os.path.join(REPO, "runs", "stitch_candidate.patch")


def load_candidate(folder):
    # the model with the candidate patch applied, imported under its own name
    path = os.path.join(folder, "csir_model.py")
    shutil.copy(os.path.join(REPO, "model", "csir_model.py"), path)
    subprocess.run(["patch", "-s", path, PATCH], check=True)
    spec = importlib.util.spec_from_file_location("candidate_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def one_path(rng, delay, level=1.0):
    return [[level * gain * cmath.exp(-2j * math.pi * delay * n / present.BINS) for n in range(present.BINS)]
            for gain in gen_cases.antenna_gains(rng)]


def three_paths(rng, delays=(0.0, 2.3, 5.1), level=1.0):
    return gen_cases.multipath(rng, list(delays), [0.5, 0.3, 0.2], 400 * level)


def random_turns(rng):
    return [gen_cases.turn_angle(rng.randrange(-32768, 32768)) for _ in range(HOPS)]


SWEEP = [0, 1, 2, 3]
ZERO = "zero"


def case(name, channel, turns=None, coherence=False, order=SWEEP, noise=0.0, config=None, zero_at=None):
    return {"name": name, "channel": channel, "turns": turns, "coherence": coherence, "order": order,
            "noise": noise, "config": dict(CONFIG, **(config or {})), "zero_at": zero_at}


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
            turns = random_turns(rng)
        cases += [case("flat", flat), case("three paths", paths), case("path at -0.5 bins", early),
                  case("flat, every hop turned", turned, turns, True)]
    rng = random.Random(2000)
    turns = random_turns(rng)
    cases += [case("path at 5.5 bins", one_path(rng, 5.5)),
              case("path at 12 bins", one_path(rng, 12.0)),
              case("three paths, first round turned", three_paths(rng, (2.2, 3.4, 4.6)), turns[:4] + [0.0] * 8, True),
              case("three paths, every hop turned", three_paths(rng), turns, True),
              case("three paths, half level", three_paths(rng, level=0.5)),
              case("three paths, quarter level", three_paths(rng, level=0.25)),
              case("path at -0.5 bins, quarter level", one_path(rng, -0.5, 0.25)),
              case("paths at 0 and 12 bins", gen_cases.multipath(rng, [0.0, 12.0], [0.5, 0.5], 400)),
              case("four paths", gen_cases.multipath(rng, [0.0, 1.7, 3.9, 6.2], [0.4, 0.3, 0.2, 0.1], 400)),
              case("three paths, noise 4 LSB", three_paths(rng), noise=4.0),
              case("three paths, DELTA 0x100", three_paths(rng), config={"delta": 0x100}),
              case("three paths, DELTA 0x7FFF", three_paths(rng), config={"delta": 0x7FFF}),
              case("three paths, EPS 0x400", three_paths(rng), config={"eps": 0x400}),
              case("flat, all-zero first hop", gen_cases.flat_channel(rng), order=[0, 0, 1, 2, 3], zero_at=0),
              case("flat, all-zero hop on index 1", gen_cases.flat_channel(rng), zero_at=1),
              case("three paths, order 3,2,1,0, turned", three_paths(rng), turns, True, order=[3, 2, 1, 0]),
              case("three paths, order 0,2,1,3", three_paths(rng), order=[0, 2, 1, 3]),
              case("three paths, order 0,2,1,3, turned", three_paths(rng), turns, True, order=[0, 2, 1, 3])]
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


def worst(model, scenario):
    channel = [[complex(*gen_cases.quantize(value)) for value in response] for response in scenario["channel"]]
    order = scenario["order"]
    slice_model = model.SliceModel()
    rng = random.Random(0)
    angles = []
    errors = []
    measured = 0
    for step in range(HOPS):
        hop_index = order[step % len(order)]
        phase = scenario["turns"][step] if scenario["turns"] else 0.0
        samples = gen_cases.hop_samples(channel, hop_index, rng, phase=phase, noise=scenario["noise"])
        if step == scenario["zero_at"]:
            samples = [[(0, 0)] * present.HOP_BINS for _ in range(present.ANTENNAS)]
        result = slice_model.process_hop(0, hop_index, 0, samples, scenario["config"])
        if step == scenario["zero_at"]:
            continue
        measured += 1
        # An all-zero hop measures nothing, so the bound starts at the fifth hop that does.
        if measured > FIRST_JUDGED:
            angle, error = figures(result["X"], channel, hop_index, scenario["coherence"])
            angles.append(abs(angle))
            errors.append(error)
    return max(angles), max(errors)


CANDIDATE = None


def both(scenario):
    global CANDIDATE
    if CANDIDATE is None:
        CANDIDATE = load_candidate(tempfile.mkdtemp())
    return worst(present, scenario), worst(CANDIDATE, scenario)


def main():
    global PATCH
    draws = int(sys.argv[1]) if len(sys.argv) > 1 else 5
    if len(sys.argv) > 2:
        PATCH = os.path.abspath(sys.argv[2])
    cases = scenarios(draws)
    with multiprocessing.Pool(int(os.environ.get("JOBS", "8"))) as pool:
        results = pool.map(both, cases)
    print(f"{'case':36s} {'draw':>4s}  {'present':>16s}  {'candidate':>16s}  bound")
    for index, (scenario, (before, after)) in enumerate(zip(cases, results)):
        draw = index // 4 if index < 4 * draws else "-"
        verdict = "met" if after[0] <= 0.05 and after[1] <= -20.0 else "missed"
        print(f"{scenario['name']:36s} {draw!s:>4s}  {before[0]:6.3f} {before[1]:+7.1f}  "
              f"{after[0]:6.3f} {after[1]:+7.1f}  {verdict}")


if __name__ == "__main__":
    main()
