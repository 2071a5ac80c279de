#!/usr/bin/env python3
# Stitch figures of the committed model and of the model with a patch applied.
#
#   python3 runs/stitch_study.py [--orders | --four-paths] [draws] [patch]

import argparse
import cmath
import importlib.util
import itertools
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

import csir_model as committed  # noqa: E402
import gen_cases  # noqa: E402

CONFIG = {"lambda": 0x7800, "eps": 0x0100, "delta": 0x0040}
HOPS = 12
FIRST_JUDGED = 4
ANGLE_BOUND = 0.05
ERROR_BOUND = -20.0
ORDER_DRAWS = 3


# models

def patched_copy(patch, folder):
    path = os.path.join(folder, "csir_model.py")
    shutil.copy(os.path.join(REPO, "model", "csir_model.py"), path)

    # No fuzz and no reversed guess, so a patch made for another model fails
    # here instead of landing somewhere near.
    run = subprocess.run(["patch", "--forward", "--batch", "--fuzz=0", "--no-backup-if-mismatch",
                          "--reject-file=-", path, patch],
                         stdin=subprocess.DEVNULL, capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"{patch} does not apply to model/csir_model.py:\n{run.stdout}{run.stderr}")
    with open(path) as patched, open(os.path.join(REPO, "model", "csir_model.py")) as model:
        if patched.read() == model.read():
            sys.exit(f"{patch} leaves model/csir_model.py as it is")
    return path


def load(path):
    spec = importlib.util.spec_from_file_location("patched_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


MODELS = [committed]


def start_worker(path):
    if path:
        MODELS.append(load(path))


# channels

def one_path(rng, delay, level=1.0):
    return [[level * gain * cmath.exp(-2j * math.pi * delay * n / committed.BINS) for n in range(committed.BINS)]
            for gain in gen_cases.antenna_gains(rng)]


def three_paths(rng, delays=(0.0, 2.3, 5.1), level=1.0):
    return gen_cases.multipath(rng, list(delays), [0.5, 0.3, 0.2], 400 * level)


def random_turns(rng):
    return [gen_cases.turn_angle(rng.randrange(-32768, 32768)) for _ in range(HOPS)]


SWEEP = [0, 1, 2, 3]


def case(name, channel, turns=None, coherence=False, order=SWEEP, noise=0.0, config=None, zero_at=None, draw="-"):
    return {"name": name, "channel": channel, "turns": turns, "coherence": coherence, "order": order,
            "noise": noise, "config": dict(CONFIG, **(config or {})), "zero_at": zero_at, "draw": draw}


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
        cases += [case("flat", flat, draw=draw), case("three paths", paths, draw=draw),
                  case("path at -0.5 bins", early, draw=draw),
                  case("flat, every hop turned", turned, turns, True, draw=draw)]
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


def every_order(draws):
    # Each order and draw seeds its own generator, so the sweep does not
    # depend on how many draws are taken.
    cases = []
    for order in itertools.permutations(range(4)):
        label = ",".join(str(index) for index in order)
        for draw in range(draws):
            rng = random.Random(5000 + 31 * draw + sum(index * 4 ** k for k, index in enumerate(order)))
            turns = random_turns(rng)
            cases.append(case(f"three paths, order {label}", three_paths(rng), turns, True, list(order), draw=draw))
            cases.append(case(f"flat, order {label}", gen_cases.flat_channel(rng), turns, True, list(order),
                              draw=draw))
    return cases


def four_paths(draws):
    # the channel of the static cases static_four_paths and
    # static_four_paths_order, drawn again, in both orders, turned and not
    cases = []
    for draw in range(draws):
        rng = random.Random(7000 + draw)
        channel = gen_cases.multipath(rng, gen_cases.STATIC_FOUR_PATHS_DELAYS, gen_cases.STATIC_FOUR_PATHS_POWERS, 566)
        turns = random_turns(rng)
        for order in ([0, 1, 2, 3], [0, 2, 1, 3]):
            label = ",".join(str(index) for index in order)
            cases.append(case(f"four paths, order {label}", channel, order=order, draw=draw))
            cases.append(case(f"four paths, order {label}, turned", channel, turns, True, order, draw=draw))
    return cases


# figures

def figures(record, channel, hop_index, coherence):
    # angle of the measured bins against the channel (less that of the
    # expanded bins for a turned case), and error of the expanded bins after
    # their best common phase
    measured = range(committed.HOP_BINS * hop_index, committed.HOP_BINS * (hop_index + 1))
    expanded = [n for n in range(committed.BINS) if n not in measured]
    x = [[complex(*value) for value in row] for row in record]
    antennas = range(committed.ANTENNAS)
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
            samples = [[(0, 0)] * committed.HOP_BINS for _ in range(committed.ANTENNAS)]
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


def every_model(scenario):
    return [worst(model, scenario) for model in MODELS]


def met(figure):
    return figure[0] <= ANGLE_BOUND and figure[1] <= ERROR_BOUND


# report

def entry(figure):
    return f"{figure[0]:6.3f} {figure[1]:+6.1f} {'met' if met(figure) else 'missed':6s}"


def report(cases, results, titles):
    print(f"{'case':36s} {'draw':>4s}" + "".join(f"  {title:>20s}" for title in titles))
    for scenario, figures_of in zip(cases, results):
        print(f"{scenario['name']:36s} {scenario['draw']!s:>4s}" + "".join(f"  {entry(f)}" for f in figures_of))


def worst_of_draws(cases, results, titles):
    groups = {}
    for scenario, figures_of in zip(cases, results):
        if scenario["draw"] == "-":
            continue
        group = groups.setdefault(scenario["name"], [(0.0, -math.inf)] * len(titles))
        groups[scenario["name"]] = [(max(a[0], b[0]), max(a[1], b[1])) for a, b in zip(group, figures_of)]
    print("\nworst over the draws")
    for name, group in groups.items():
        print(f"{name:36s} {'all':>4s}" + "".join(f"  {entry(f)}" for f in group))


def misses(cases, results, titles):
    print()
    for column, title in enumerate(titles):
        count = sum(not met(figures_of[column]) for figures_of in results)
        print(f"{title}: {count} of {len(cases)} miss the bound")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--orders", action="store_true", help="every hop order, turned, instead of the rows")
    parser.add_argument("--four-paths", action="store_true",
                        help="draws of the four-path static channel in orders 0,1,2,3 and 0,2,1,3 instead of the rows")
    parser.add_argument("draws", nargs="?", type=int)
    parser.add_argument("patch", nargs="?")
    arguments = parser.parse_args()

    titles = ["committed"]
    if arguments.orders:
        cases = every_order(arguments.draws or ORDER_DRAWS)
    elif arguments.four_paths:
        cases = four_paths(arguments.draws or 10)
    else:
        cases = scenarios(arguments.draws or 5)

    with tempfile.TemporaryDirectory() as folder:
        path = None
        if arguments.patch:
            path = patched_copy(os.path.abspath(arguments.patch), folder)
            titles.append(os.path.basename(arguments.patch))
        jobs = int(os.environ.get("JOBS", "4"))
        with multiprocessing.Pool(jobs, initializer=start_worker, initargs=(path,)) as pool:
            results = pool.map(every_model, cases, chunksize=1)

    report(cases, results, titles)
    if not arguments.orders:
        worst_of_draws(cases, results, titles)
    misses(cases, results, titles)


if __name__ == "__main__":
    main()
