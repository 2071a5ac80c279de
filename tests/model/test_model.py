# Property tests of the reference model against the channels it is fed.

import cmath
import copy
import functools
import math
import os
import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import csir_model as model  # noqa: E402
import gen_cases  # noqa: E402

CONFIG = {"lambda": 0x7800, "eps": 0x0400, "delta": 0x0040}
ONE = 1 << 30


# wrong variants

# CSIR_MODEL_VARIANT swaps one step of the model for a wrong one, so that a run
# can show which tests catch it: "rho" turns the hop by p's conjugate, as if
# the fit took p from rho instead of conj(rho), "no_transform" keeps the
# reference in the old basis, "no_stitch" writes the expansion at the measured
# bins too, and "no_junction" leaves a hop on a new index in its own phase.
VARIANT = os.environ.get("CSIR_MODEL_VARIANT", "")
ORIGINAL_PHASE = model.phase
ORIGINAL_REF_UPDATE = model.ref_update


def phase_from_rho(rho):
    s_r, rho16, P, p = ORIGINAL_PHASE(rho)
    if p != (32767, 0):
        p = (p[0], -p[1])
    return s_r, rho16, P, p


def ref_update_without_transform(Bnew, Bold, cref, X, h, seen=()):
    result = ORIGINAL_REF_UPDATE(Bnew, Bold, cref, X, h, seen)
    return result if cref is None else dict(result, cref=cref)


def expansion_only(B, p, Y, cprime, h, cref=None, from_reference=()):
    return [[model.cround(*sum_products(B[n], row), 11, 12) for n in range(model.BINS)] for row in cprime]


def no_junction(B, Y, h, cref, seen):
    return {"edge": None, "rho": (0, 0)}


def sum_products(basis_row, coefficients):
    real = 0
    imag = 0
    for k in range(model.RANK):
        product = model.cmul(basis_row[k], coefficients[k])
        real += product[0]
        imag += product[1]
    return real, imag


@pytest.fixture(autouse=True)
def variant(monkeypatch):
    if VARIANT == "rho":
        monkeypatch.setattr(model, "phase", phase_from_rho)
    elif VARIANT == "no_transform":
        monkeypatch.setattr(model, "ref_update", ref_update_without_transform)
    elif VARIANT == "no_stitch":
        monkeypatch.setattr(model, "stitch", expansion_only)
    elif VARIANT == "no_junction":
        monkeypatch.setattr(model, "junction", no_junction)
    elif VARIANT:
        raise ValueError(f"unknown variant {VARIANT}")


# float helpers

def as_complex(value):
    return complex(value[0], value[1])


def columns(B):
    return [[as_complex(B[n][k]) for n in range(model.BINS)] for k in range(model.RANK)]


def inner(a, b):
    return sum(x.conjugate() * y for x, y in zip(a, b))


def orthonormal(vectors):
    basis = []
    for vector in vectors:
        v = list(vector)
        for q in basis:
            projection = inner(q, v)
            v = [x - projection * y for x, y in zip(v, q)]
        norm = math.sqrt(abs(inner(v, v)))
        if norm > 1e-9:
            basis.append([x / norm for x in v])
    return basis


def captured_energy(B, channel):
    basis = orthonormal(columns(B))
    captured = 0.0
    total = 0.0
    for response in channel:
        captured += sum(abs(inner(q, response)) ** 2 for q in basis)
        total += sum(abs(value) ** 2 for value in response)
    return captured / total


def measured_error(record, channel, hop_index):
    # phase and relative error of the record against the channel at the hop's bins
    correlation = 0
    error = 0.0
    energy = 0.0
    for row, response in zip(record, channel):
        for n in range(model.HOP_BINS * hop_index, model.HOP_BINS * hop_index + model.HOP_BINS):
            x = as_complex(row[n])
            correlation += response[n].conjugate() * x
            error += abs(x - response[n]) ** 2
            energy += abs(response[n]) ** 2
    return cmath.phase(correlation), math.sqrt(error / energy)


def record_error_up_to_phase(record, channel, bins):
    correlation = sum(as_complex(record[a][n]).conjugate() * channel[a][n] for a in range(model.ANTENNAS) for n in bins)
    turn = correlation / abs(correlation)
    error = sum(abs(as_complex(record[a][n]) * turn - channel[a][n]) ** 2 for a in range(model.ANTENNAS) for n in bins)
    energy = sum(abs(channel[a][n]) ** 2 for a in range(model.ANTENNAS) for n in bins)
    return math.sqrt(error / energy)


# A column is accepted with a norm of 128 LSB, so a few LSB of rounding in
# the projections leave a few percent of overlap with earlier columns.
ORTHOGONALITY_BOUND = 0.03


def gram_errors(B):
    vectors = columns(B)
    worst_cross = 0.0
    worst_norm = 0.0
    for i in range(model.RANK):
        worst_norm = max(worst_norm, abs(abs(inner(vectors[i], vectors[i])) / ONE - 1))
        for j in range(i):
            worst_cross = max(worst_cross, abs(inner(vectors[i], vectors[j])) / ONE)
    return worst_cross, worst_norm


def p_angle(result):
    return cmath.phase(as_complex(result["align"]["p"]))


def basis_distance(B, other):
    return max(abs(value[part] - reference[part]) for row, other_row in zip(B, other)
               for value, reference in zip(row, other_row) for part in range(2))


# integer primitives and tables

def test_rounding_and_saturation():
    assert model.asr(-5, 1) == -3
    assert model.asr(3, -2) == 12
    assert model.rnd(5, 1) == 3
    assert model.rnd(-5, 1) == -2
    assert model.rnd(-6, 2) == -1
    assert model.rnd(7, 0) == 7
    assert model.rnd(7, -1) == 14
    assert model.sat16(40000) == 32767
    assert model.sat16(-40000) == -32767
    assert model.sat12(-2048) == -2047
    with pytest.raises(OverflowError):
        model.accumulate(1 << 39)


RSQRT_BOUND = 1e-4


def test_rsqrt_accuracy():
    rng = random.Random(1)
    inputs = list(range(1, 1 << 16)) + [xq << shift for xq in range(1 << 14, 1 << 16, 7) for shift in (1, 9, 16, 23)]
    inputs += [rng.randrange(1, 1 << 40) for _ in range(20000)] + [(1 << 40) - 1]
    worst = 0.0
    for x in inputs:
        m, k, zero = model.rsqrt(x)
        assert zero == 0 and (1 << 14) <= m <= 32767
        worst = max(worst, abs(m * 2.0 ** (-15 - k) * math.sqrt(x) - 1))
    assert worst < RSQRT_BOUND
    assert model.rsqrt(0) == (0, 0, 1)


def test_dft_basis_orthonormal():
    table = [[model.DFT[n][k] for n in range(model.BINS)] for k in range(model.BINS)]
    vectors = [[as_complex(value) for value in column] for column in table]
    for i in range(model.BINS):
        assert abs(abs(inner(vectors[i], vectors[i])) / ONE - 1) < 2e-4
        for j in range(i):
            assert abs(inner(vectors[i], vectors[j])) / ONE < 2e-4
    assert model.START_BASIS[0][0] == (5793, 0)
    assert model.DFT[1][8] == (0, -5793)


def test_block_storage_layout():
    assert len(model.STORED_ENTRIES) == 640
    R = {(i, j): (i, j) for i, j in model.STORED_ENTRIES}
    rows = model.covariance_rows(R, None)
    seen = set()
    for (i, j) in model.STORED_ENTRIES:
        block = model.BLOCKS.index((i >> 3, j >> 3))
        row = 16 * block + 2 * (i & 7) + ((j & 7) >> 2)
        assert row < 160 and (row, j & 3) not in seen
        seen.add((row, j & 3))
        assert (rows[row] >> (32 * (j & 3))) & 0xFFFFFFFF == (j << 16) | i
    assert all(rows[row] == 0 for row in range(160, 256))


# tracking from the first hop

def subspace_reference(R, B, E, delta):
    # W from every stored entry of R, each entry under the diagonal blocks
    # being the conjugate of its mirror, and the load on the diagonal
    load = min(delta << E, 32767)
    W = []
    for i in range(model.BINS):
        row = []
        for k in range(model.RANK):
            real = 0
            imag = 0
            for j in range(model.BINS):
                value = R[(i, j)] if (i, j) in R else model.conj(R[(j, i)])
                if i == j:
                    value = (model.sat16(value[0] + load), value[1])
                product = model.cmul(value, B[j][k])
                real += product[0]
                imag += product[1]
            row.append((model.sat16(model.rnd(real, 20)), model.sat16(model.rnd(imag, 20))))
        W.append(row)
    return W


# A basis further than this from the start basis has moved by more than its rounding.
START_DISTANCE = 1000

# Each hop index of the first round brings about a quarter of a path's energy
# into the basis.
FIRST_HOP_GAIN = 0.2


def test_subspace_runs_from_first_hop():
    # paths outside the start span
    first_bases = []
    for seed, delays in ((37, [12.3]), (38, [20.0, 27.5])):
        rng = random.Random(seed)
        channel = gen_cases.multipath(rng, delays, [1.0 / len(delays)] * len(delays), 500)
        start = captured_energy(model.START_BASIS, channel)
        slice_model = model.SliceModel()
        captured = []
        for hop_index in range(4):
            samples = gen_cases.hop_samples(channel, hop_index, rng, noise=3)
            result = slice_model.process_hop(0, hop_index, 0, samples, CONFIG)
            cov = result["cov"]
            assert result["W"] == subspace_reference(cov["R"], held_basis(result), cov["Enew"], CONFIG["delta"])
            captured.append(captured_energy(result["gs"]["Q"], channel))
            if hop_index == 0:
                assert basis_distance(result["gs"]["Q"], model.START_BASIS) > START_DISTANCE
                first_bases.append(result["gs"]["Q"])
        print(f"delays {delays}: captured energy {start:.3f} at the start, then " +
              " ".join(f"{value:.3f}" for value in captured))
        assert start < 0.05
        assert captured[0] > start + FIRST_HOP_GAIN and captured[3] > 0.5
    # the covariance enters the first pass
    assert first_bases[0] != first_bases[1]


def test_subspace_leaves_start_span():
    rng = random.Random(21)
    channel = gen_cases.multipath(rng, [12.3], [1.0], 500)
    start = captured_energy(model.START_BASIS, channel)
    fast = model.SliceModel()
    slow = model.SliceModel()
    captured_fast = []
    captured_slow = []
    for step in range(8):
        hop_index = step % 4
        samples = gen_cases.hop_samples(channel, hop_index, rng, noise=3)
        fast.process_hop(0, hop_index, 0, samples, dict(CONFIG, **{"lambda": 0x6000}))
        slow.process_hop(0, hop_index, 0, samples, CONFIG)
        captured_fast.append(captured_energy(fast.users[0]["B"], channel))
        captured_slow.append(captured_energy(slow.users[0]["B"], channel))
    assert start < 0.02
    # Every block of the first round is new, so lambda has not entered yet.
    assert captured_fast[:4] == captured_slow[:4]
    assert captured_slow[0] > start + FIRST_HOP_GAIN
    assert min(captured_fast[3:] + captured_slow[3:]) > 0.9


def test_basis_keeps_channel_outside_start_span():
    # a static path at 12.3 bins over 40 hops at lambda 0x6000
    rng = random.Random(21)
    channel = gen_cases.multipath(rng, [12.3], [1.0], 500)
    slice_model = model.SliceModel()
    captured = []
    for step in range(40):
        hop_index = step % 4
        samples = gen_cases.hop_samples(channel, hop_index, rng, noise=3)
        slice_model.process_hop(0, hop_index, 0, samples, dict(CONFIG, **{"lambda": 0x6000}))
        captured.append(captured_energy(slice_model.users[0]["B"], channel))
    print("captured energy " + " ".join(f"{value:.3f}" for value in captured))
    assert min(captured[3:]) > 0.9


# alignment

PHASE_STEP_BOUND = 0.15
JUNCTION_BOUND = 0.05


def turned(channel, angle):
    rotation = cmath.exp(1j * angle)
    return [[value * rotation for value in response] for response in channel]


def test_phase_step_removed_against_channel():
    # Delays sit inside the start span, where the prediction of the next hop's
    # bins is good enough to carry the phase. After a first round in phase each
    # hop comes turned by one more step. The reference holds the records, so
    # every record comes back in the first round's phase.
    rng = random.Random(22)
    for user, step in enumerate(gen_cases.PHASE_STEPS):
        channel = gen_cases.multipath(rng, [2.2 + 0.3 * user, 3.4, 4.6 - 0.2 * user], [0.6, 0.3, 0.1], 450)
        slice_model = model.SliceModel()
        for k in range(12):
            hop_index = k % 4
            turn = step * max(0, k - 3)
            samples = gen_cases.hop_samples(channel, hop_index, rng, phase=turn, noise=4)
            result = slice_model.process_hop(0, hop_index, 0, samples, CONFIG)
            phase, error = measured_error(result["X"], channel, hop_index)
            assert abs(phase) < PHASE_STEP_BOUND, (step, k, phase)
            assert error < PHASE_STEP_BOUND, (step, k, error)


def test_new_index_joined_to_measured_neighbour():
    rng = random.Random(36)
    channel = gen_cases.multipath(rng, [2.2, 3.4, 4.6], [0.6, 0.3, 0.1], 450)
    slice_model = model.SliceModel()

    # A sweep: the first hop keeps its own phase, and each later one is turned
    # onto the index below it, so the whole round takes the first hop's phase.
    turns = [0.7, -2.1, 2.9, 1.4]
    for hop_index, turn in enumerate(turns):
        samples = gen_cases.hop_samples(channel, hop_index, rng, phase=turn, noise=4)
        result = slice_model.process_hop(0, hop_index, 0, samples, CONFIG)
        if hop_index == 0:
            assert result["fit"]["rho"] == (0, 0) and result["align"]["p"] == (32767, 0)
            assert [row[:model.HOP_BINS] for row in result["X"]] == samples
        else:
            assert result["fit"]["rho"] != (0, 0)
        phase, _ = measured_error(result["X"], turned(channel, turns[0]), hop_index)
        print(f"sweep, index {hop_index}: {phase:+.4f} rad against the first hop")
        assert abs(phase) < JUNCTION_BOUND, (hop_index, phase)

    # After a restart, in the order 2, 0, 3, 1. Index 0 has no measured
    # neighbour and keeps its own phase, index 3 is turned onto index 2, and
    # index 1, with both neighbours measured, onto index 0 below it.
    order = [2, 0, 3, 1]
    turns = [-0.4, 2.5, -1.7, 0.2]
    own = {2: turns[0], 0: turns[1]}
    joined = {3: 2, 1: 0}
    for position, (hop_index, turn) in enumerate(zip(order, turns)):
        samples = gen_cases.hop_samples(channel, hop_index, rng, phase=turn, noise=4)
        result = slice_model.process_hop(0, hop_index, int(position == 0), samples, CONFIG)
        assert (result["fit"]["rho"] == (0, 0)) == (hop_index in own)
        reference = own[hop_index] if hop_index in own else own[joined[hop_index]]
        phase, _ = measured_error(result["X"], turned(channel, reference), hop_index)
        print(f"order 2, 0, 3, 1, index {hop_index}: {phase:+.4f} rad against its group")
        assert abs(phase) < JUNCTION_BOUND, (hop_index, phase)
    assert slice_model.users[0]["seen"] == (0, 1, 2, 3)


def test_join_turns_run_above_onto_hop():
    # Order 0, 2, 1, 3 with every hop turned: index 2 keeps its own phase, and
    # index 1, turned onto index 0, turns index 2's basis rows and the
    # covariance blocks that cross to it onto itself.
    rng = random.Random(41)
    channel = gen_cases.multipath(rng, [0.0, 2.3, 5.1], [0.5, 0.3, 0.2], 566)
    config = dict(CONFIG, eps=0x0100)
    slice_model = model.SliceModel()
    turns = [2.6, -1.2, 0.4, -2.8]
    joins = 0
    for position, hop_index in enumerate([0, 2, 1, 3, 0, 2, 1, 3]):
        turn = turns[position % 4]
        samples = gen_cases.hop_samples(channel, hop_index, rng, phase=turn, noise=2)
        result = slice_model.process_hop(0, hop_index, 0, samples, config)
        join = result["join"]
        if position != 2:
            assert join is None
            continue
        joins += 1
        assert join["run"] == (2,)
        before = result["before"]
        for n in range(model.BINS):
            for k in range(model.RANK):
                value = before["B"][n][k]
                if n // model.HOP_BINS == 2:
                    product = model.cmul(join["w"], value)
                    value = model.cround(product[0], product[1], 15, 16)
                assert join["B"][n][k] == value
        changed = 0
        for i, j in model.STORED_ENTRIES:
            value = before["R"][(i, j)]
            if i // model.HOP_BINS == 0 and j // model.HOP_BINS == 2:
                product = model.cmul_conj(join["w"], value)
                value = model.cround(product[0], product[1], 15, 16)
                changed += value != before["R"][(i, j)]
            assert join["R"][(i, j)] == value
        assert changed > 32
        # the record's index 2 bins now carry index 0's phase
        bins = range(2 * model.HOP_BINS, 3 * model.HOP_BINS)
        correlation = sum(channel[a][n].conjugate() * as_complex(result["X"][a][n])
                          for a in range(model.ANTENNAS) for n in bins)
        angle = math.remainder(cmath.phase(correlation) - turns[0], 2 * math.pi)
        print(f"join: index 2 at {angle:+.4f} rad against index 0's phase")
        assert abs(angle) < JUNCTION_BOUND
    assert joins == 1


# Three paths are exactly predicted by three taps along the bins, so the
# prediction meets the channel to within the samples' rounding.
PREDICTION_BOUND = 0.02


def test_junction_predicts_neighbour_bin():
    rng = random.Random(39)
    channel = gen_cases.multipath(rng, [0.0, 2.3, 5.1], [0.5, 0.3, 0.2], 566)
    turn = 1.9
    # measured index, hop index, the neighbour's nearest bin and the hop's
    # three bins at that edge, nearest first
    for measured, hop_index, edge, taps in ((0, 1, 7, [8, 9, 10]), (2, 1, 16, [15, 14, 13]),
                                            (2, 3, 23, [24, 25, 26])):
        slice_model = model.SliceModel()
        slice_model.process_hop(0, measured, 0, gen_cases.hop_samples(channel, measured, rng), CONFIG)
        state = slice_model.users[0]
        samples = gen_cases.hop_samples(channel, hop_index, rng, phase=turn)
        result = model.junction(state["B"], samples, hop_index, state["cref"], state["seen"])
        assert result["edge"] == edge

        # The taps come at 4096 for 1.0.
        error = 0.0
        energy = 0.0
        for a in range(model.ANTENNAS):
            predicted = sum(as_complex(tap) / 4096 * as_complex(samples[a][n - model.HOP_BINS * hop_index])
                            for tap, n in zip(result["predictor"], taps))
            wanted = channel[a][edge] * cmath.exp(1j * turn)
            error += abs(predicted - wanted) ** 2
            energy += abs(wanted) ** 2
        relative = math.sqrt(error / energy)
        angle = math.remainder(cmath.phase(as_complex(result["rho"])) - turn, 2 * math.pi)
        print(f"index {hop_index} from {measured}: prediction error {relative:.4f}, rho at {angle:+.4f} rad")
        assert relative < PREDICTION_BOUND
        # rho carries the hop's turn against the reference there
        assert abs(angle) < JUNCTION_BOUND

    # no measured neighbour
    slice_model = model.SliceModel()
    slice_model.process_hop(0, 0, 0, gen_cases.hop_samples(channel, 0, rng), CONFIG)
    state = slice_model.users[0]
    samples = gen_cases.hop_samples(channel, 2, rng, phase=turn)
    assert model.junction(state["B"], samples, 2, state["cref"], state["seen"]) == {"edge": None, "rho": (0, 0)}


def test_same_channel_after_basis_change():
    # Gram-Schmidt replaces columns that keep less than 1/1024 of their
    # energy, and the reference follows the basis.
    rng = random.Random(23)
    for delays in ([3.0], [2.6, 3.9], [4.0]):
        channel = gen_cases.multipath(rng, delays, [1.0 / len(delays)] * len(delays), 500)
        slice_model = model.SliceModel()
        replaced = 0
        for k in range(8):
            hop_index = k % 4
            samples = gen_cases.hop_samples(channel, hop_index, rng, noise=3)
            result = slice_model.process_hop(0, hop_index, 0, samples, CONFIG)
            replaced += len(result["gs"]["degenerate"])
            if k >= 4:
                assert basis_distance(result["before"]["B"], model.START_BASIS) > START_DISTANCE
                assert abs(p_angle(result)) < PHASE_STEP_BOUND, (delays, k, p_angle(result))
        assert replaced > 0, delays


def test_phase_holds_for_flat_channel():
    # at the reset EPS
    rng = random.Random(24)
    channel = gen_cases.multipath(rng, [0.0], [1.0], 500)
    slice_model = model.SliceModel()
    phases = []
    for k in range(16):
        hop_index = k % 4
        samples = gen_cases.hop_samples(channel, hop_index, rng, noise=3)
        result = slice_model.process_hop(0, hop_index, 0, samples, CONFIG)
        phase, _ = measured_error(result["X"], channel, hop_index)
        phases.append(phase)
    print("phases " + " ".join(f"{phase:+.3f}" for phase in phases))
    assert max(abs(phase) for phase in phases) < STATIC_TURN_LIMIT, phases


def test_record_close_to_channel_at_all_bins():
    rng = random.Random(25)
    channel = gen_cases.multipath(rng, [3.0], [1.0], 500)
    slice_model = model.SliceModel()
    for step in range(8):
        result = slice_model.process_hop(0, step % 4, 0, gen_cases.hop_samples(channel, step % 4, rng, noise=3), CONFIG)
        if step >= 4:
            assert record_error_up_to_phase(result["X"], channel, range(model.BINS)) < 0.1, step


# static channels

# A static case stitches when every record from the fifth on meets both bounds.
STATIC_TURN_LIMIT = 0.05  # rad
STATIC_ERROR_LIMIT = -20.0  # dB
STATIC_FIRST_JUDGED = 4


@functools.lru_cache(maxsize=None)
def static_records(name):
    words, beats = gen_cases.read_case(name)
    top = model.TopModel(words)
    top.feed(beats)
    return top.records[gen_cases.STATIC_USERS[name]]


def stitch_figures(record, channel, hop_index):
    # turn of the measured bins against the channel, and error of the other
    # 24 bins after their best common phase
    measured = range(model.HOP_BINS * hop_index, model.HOP_BINS * (hop_index + 1))
    expanded = [n for n in range(model.BINS) if n not in measured]
    x = [[as_complex(value) for value in row] for row in record]
    turn = cmath.phase(sum(channel[a][n].conjugate() * x[a][n] for a in range(model.ANTENNAS) for n in measured))
    rotation = cmath.exp(1j * cmath.phase(sum(x[a][n].conjugate() * channel[a][n]
                                              for a in range(model.ANTENNAS) for n in expanded)))
    error = sum(abs(x[a][n] * rotation - channel[a][n]) ** 2 for a in range(model.ANTENNAS) for n in expanded)
    energy = sum(abs(channel[a][n]) ** 2 for a in range(model.ANTENNAS) for n in expanded)
    assert energy > 0
    return turn, 10 * math.log10(error / energy) if error else -math.inf


@pytest.mark.parametrize("name", list(gen_cases.STATIC_USERS))
def test_static_records_are_the_case_records(name):
    records = static_records(name)
    user = gen_cases.STATIC_USERS[name]
    assert [record["hop_index"] for record in records] == gen_cases.static_hop_indices(name)
    assert len(gen_cases.read_channel(name)) == model.ANTENNAS
    folder = gen_cases.CASES_DIR + "/" + name
    with open(folder + "/expect_index.hex") as handle:
        first = int(handle.read().split()[user], 16) >> 16
    with open(folder + "/expect.hex") as handle:
        lines = handle.read().split()
    case_lines = lines[first * model.RECORD_BEATS:(first + len(records)) * model.RECORD_BEATS]
    assert case_lines == [f"{(tuser << 192) | data:050x}" for record in records for tuser, data in record["beats"]]


# Static cases that miss the stitch bound with the present arithmetic;
# tb/pending lists the miss under check-static. strict makes a pass fail
# here, so a mark goes once its case stitches.
STATIC_MISSES = {}


def static_cases(names):
    return [pytest.param(name, marks=STATIC_MISSES[name]) if name in STATIC_MISSES else name for name in names]


@pytest.mark.parametrize("name", static_cases(name for name in gen_cases.STATIC_USERS
                                              if name not in gen_cases.STATIC_TURNED))
def test_static_channel_stitches(name):
    channel = gen_cases.read_channel(name)
    misses = []
    for k, record in enumerate(static_records(name)):
        turn, error = stitch_figures(record["X"], channel, record["hop_index"])
        print(f"{name} record {k} hop {record['hop_index']}: turn {turn:+.3f} rad, error {error:+.2f} dB")
        if k >= STATIC_FIRST_JUDGED and (abs(turn) > STATIC_TURN_LIMIT or error > STATIC_ERROR_LIMIT):
            misses.append(k)
    assert not misses, f"records {misses} miss {STATIC_TURN_LIMIT} rad or {STATIC_ERROR_LIMIT} dB"


def coherence_figures(record, channel, hop_index, turn):
    # Both parts of the record against the channel as turned for the hop: the
    # measured bins' angle less the expanded bins' angle, and the error of the
    # expanded bins after their best common phase.
    turned_channel = turned(channel, turn)
    measured, error = stitch_figures(record, turned_channel, hop_index)
    bins = range(model.HOP_BINS * hop_index, model.HOP_BINS * (hop_index + 1))
    expanded = cmath.phase(sum(turned_channel[a][n].conjugate() * as_complex(record[a][n])
                               for a in range(model.ANTENNAS) for n in range(model.BINS) if n not in bins))
    return measured, expanded, math.remainder(measured - expanded, 2 * math.pi), error


# Every hop of a turned case carries its own common phase, so each record is
# judged on its own coherence.
@pytest.mark.parametrize("name", static_cases(gen_cases.STATIC_TURNED))
def test_static_turned_records_coherent(name):
    channel = gen_cases.read_channel(name)
    turns = gen_cases.read_turns(name)
    misses = []
    for k, record in enumerate(static_records(name)):
        measured, expanded, coherence, error = coherence_figures(record["X"], channel, record["hop_index"], turns[k])
        print(f"{name} record {k} hop {record['hop_index']}: measured {measured:+.3f} rad, expanded "
              f"{expanded:+.3f} rad, coherence {coherence:+.3f} rad, error {error:+.2f} dB")
        if k >= STATIC_FIRST_JUDGED and (abs(coherence) > STATIC_TURN_LIMIT or error > STATIC_ERROR_LIMIT):
            misses.append(k)
    assert not misses, f"records {misses} miss {STATIC_TURN_LIMIT} rad or {STATIC_ERROR_LIMIT} dB"


def test_turned_first_round_stitches_later():
    # Each hop of the first round is turned by a phase of its own and joined
    # to the index below, so the reference takes the first hop's phase, and
    # the later hops, which are not turned, are turned onto it.
    rng = random.Random(36)
    channel = gen_cases.multipath(rng, [2.2, 3.4, 4.6], [0.6, 0.3, 0.1], 450)
    slice_model = model.SliceModel()
    turns = [0.7, -2.1, 2.9, 1.4]
    reference = turned(channel, turns[0])
    misses = []
    for k in range(40):
        hop_index = k % 4
        samples = gen_cases.hop_samples(channel, hop_index, rng, phase=turns[k] if k < 4 else 0.0, noise=4)
        result = slice_model.process_hop(0, hop_index, 0, samples, CONFIG)
        turn, error = stitch_figures(result["X"], reference, hop_index)
        print(f"hop {k} index {hop_index}: p at {p_angle(result):+.3f} rad, record at {turn:+.3f} rad, "
              f"error {error:+.2f} dB")
        if k >= STATIC_FIRST_JUDGED and (abs(turn) > STATIC_TURN_LIMIT or error > STATIC_ERROR_LIMIT):
            misses.append(k)
    assert not misses, f"hops {misses} miss {STATIC_TURN_LIMIT} rad or {STATIC_ERROR_LIMIT} dB"


# covariance blocks

def held_basis(result):
    # the basis that the hop's stitch and later phases read
    if result["join"] is not None:
        return result["join"]["B"]
    return result["before"]["B"]


def held_covariance(result):
    # the covariance that the hop updates: turned first where the hop joins a run
    if result["join"] is not None:
        return result["join"]["R"]
    return result["before"]["R"]


def test_covariance_updates_only_measured_blocks():
    rng = random.Random(35)
    channel = gen_cases.multipath(rng, [2.5, 4.0], [0.7, 0.3], 450)
    config = dict(CONFIG, **{"lambda": 0x4000})
    # hop index, amplitude, restart and the blocks that the hop updates
    plan = [(0, 1.0, 0, [(0, 0)]),
            (2, 4.0, 0, [(0, 2), (2, 2)]),
            (0, 0.5, 0, [(0, 0), (0, 2)]),
            (3, 0.25, 0, [(0, 3), (2, 3), (3, 3)]),
            (1, 1.0, 0, [(0, 1), (1, 1), (1, 2), (1, 3)]),
            (2, 0.05, 0, [(0, 2), (1, 2), (2, 2), (2, 3)]),
            (2, 0.05, 0, [(0, 2), (1, 2), (2, 2), (2, 3)]),
            (3, 0.05, 0, [(0, 3), (1, 3), (2, 3), (3, 3)]),
            (1, 1.0, 1, [(1, 1)])]
    lam = config["lambda"]
    slice_model = model.SliceModel()
    changes = []
    blended = 0
    for hop_index, amplitude, restart, blocks in plan:
        samples = gen_cases.hop_samples(gen_cases.scaled(channel, amplitude), hop_index, rng, noise=1)
        written = slice_model.users[0]["R"]
        result = slice_model.process_hop(0, hop_index, restart, samples, config)
        cov = result["cov"]
        first = not result["before"]["valid"]
        if restart:
            assert sum(value != (0, 0) for value in written.values()) > 64
        new = hop_index not in result["before"]["seen"]
        assert cov["blocks"] == blocks and cov["new"] == new
        for i, j in model.STORED_ENTRIES:
            value = cov["R"][(i, j)]
            if (i >> 3, j >> 3) not in blocks:
                if first:
                    assert value == (0, 0)
                else:
                    old = held_covariance(result)[(i, j)]
                    assert value == tuple(model.sat16(model.rnd(part, -cov["dE"])) for part in old)
            elif new:
                assert value == cov["S"][(i, j)]
            elif cov["dE"] == 0:
                old = held_covariance(result)[(i, j)]
                sample = cov["S"][(i, j)]
                assert value == tuple(model.sat16(model.rnd(((lam * o) << 1) + (((32768 - lam) * t) << 1), 16))
                                      for o, t in zip(old, sample))
                blended += 1
        changes.append(cov["dE"])
    # held entries shifted both ways, and three revisits at a steady exponent
    assert min(changes) <= -2 and max(changes) >= 1, changes
    assert blended == (2 + 4 + 4) * 64


# numerical extremes

def test_all_zero_hop_leaves_state_unchanged():
    rng = random.Random(26)
    channel = gen_cases.multipath(rng, [2.5, 4.0], [0.7, 0.3], 450)
    sweep = [gen_cases.hop_samples(channel, k % 4, rng, noise=3) for k in range(8)]
    # an all-zero hop first, on a new index, and on a measured one
    for position, zero_index in ((0, 0), (1, 1), (5, 3)):
        plain = model.SliceModel()
        zeroed = model.SliceModel()
        for k, samples in enumerate(sweep):
            if k == position:
                before = copy.deepcopy(zeroed.users[0])
                zero = zeroed.process_hop(0, zero_index, 0, gen_cases.ZERO_HOP, CONFIG)
                assert zero["empty"] and zero["cov"] is None and zero["gs"] is None and zero["ref"] is None
                assert zeroed.users[0] == before
                # the record still leaves, with zeros at the hop's bins
                first = model.HOP_BINS * zero_index
                assert len(zero["X"]) == model.ANTENNAS and all(len(row) == model.BINS for row in zero["X"])
                assert all(value == (0, 0) for row in zero["X"] for value in row[first:first + model.HOP_BINS])
            expected = plain.process_hop(0, k % 4, 0, samples, CONFIG)
            result = zeroed.process_hop(0, k % 4, 0, samples, CONFIG)
            assert not result["empty"] and result["X"] == expected["X"], (position, k)
        assert zeroed.users[0] == plain.users[0]

    # A restart on an all-zero hop still clears the user.
    restarted = model.SliceModel()
    for k, samples in enumerate(sweep[:5]):
        restarted.process_hop(0, k % 4, 0, samples, CONFIG)
    restarted.process_hop(0, 2, 1, gen_cases.ZERO_HOP, CONFIG)
    assert restarted.users[0]["valid"] == 0
    result = restarted.process_hop(0, 1, 0, sweep[1], CONFIG)
    expected = model.SliceModel().process_hop(0, 1, 0, sweep[1], CONFIG)
    assert result["before"]["valid"] == 0 and result["X"] == expected["X"]


def test_strong_hop_after_weak_hop_unsaturated():
    # A weak first hop leaves the exponent at 15, and a hop at normal level
    # takes it down in one step.
    rng = random.Random(30)
    weak = gen_cases.multipath(rng, [2.5, 4.0], [0.7, 0.3], 3.0)
    channel = gen_cases.multipath(rng, [2.5, 4.0], [0.7, 0.3], 450)
    slice_model = model.SliceModel()
    first = slice_model.process_hop(0, 0, 0, gen_cases.hop_samples(weak, 0, rng, noise=0.5), CONFIG)
    assert first["cov"]["Enew"] == 15
    result = slice_model.process_hop(0, 1, 0, gen_cases.hop_samples(channel, 1, rng, noise=3), CONFIG)
    S = result["cov"]["S"]
    peak = max(abs(part) for sample in S.values() for part in sample)
    assert result["cov"]["dE"] <= -2
    assert 16384 <= peak < 32767, peak


def test_exponent_recovers_after_zero_hop():
    # An all-zero first hop leaves nothing behind.
    rng = random.Random(27)
    channel = gen_cases.multipath(rng, [2.5, 4.0], [0.7, 0.3], 450)
    fresh = model.SliceModel()
    recovering = model.SliceModel()
    recovering.process_hop(0, 0, 0, gen_cases.ZERO_HOP, CONFIG)
    for step in range(16):
        samples = gen_cases.hop_samples(channel, step % 4, rng, noise=3)
        fresh.process_hop(0, step % 4, 0, samples, CONFIG)
        recovering.process_hop(0, step % 4, 0, samples, CONFIG)
    assert recovering.users[0] == fresh.users[0]


def test_weak_user():
    rng = random.Random(28)
    weak = gen_cases.multipath(rng, [2.5, 4.5], [0.6, 0.4], 3.0)
    strong = gen_cases.multipath(rng, [2.5, 4.5], [0.6, 0.4], 450)

    first_weak = model.SliceModel()
    result = first_weak.process_hop(0, 0, 0, gen_cases.hop_samples(weak, 0, rng, noise=0.5), CONFIG)
    assert result["cov"]["Enew"] == 15 and result["cov"]["MR"] > 1000
    cross, norm = gram_errors(first_weak.users[0]["B"])
    assert cross < ORTHOGONALITY_BOUND and norm < 0.01

    # One strong hop at index 0, then weak ones. The strong block is held
    # while the first round measures new bins, and each revisit of index 0
    # halves it, so the exponent rises by one a round.
    fading = model.SliceModel()
    config = dict(CONFIG, **{"lambda": 0x4000})
    exponents = [fading.process_hop(0, 0, 0, gen_cases.hop_samples(strong, 0, rng, noise=3), config)["cov"]["Enew"]]
    for step in range(1, 21):
        result = fading.process_hop(0, step % 4, 0, gen_cases.hop_samples(weak, step % 4, rng, noise=0.5), config)
        exponents.append(result["cov"]["Enew"])
        cross, norm = gram_errors(fading.users[0]["B"])
        assert cross < ORTHOGONALITY_BOUND and norm < 0.01
    assert exponents[:4] == [exponents[0]] * 4, exponents
    assert all(later in (earlier, earlier + 1) for earlier, later in zip(exponents, exponents[1:]))
    rises = [step for step in range(1, len(exponents)) if exponents[step] > exponents[step - 1]]
    assert rises and all(step % 4 == 1 for step in rises), exponents
    assert exponents[-1] >= exponents[0] + 4, exponents


def test_full_scale_hop_saturates_without_wrap():
    rng = random.Random(29)
    slice_model = model.SliceModel()
    # The hop on index 1 is joined to index 0, and the revisits are turned
    # onto the prediction.
    for step, hop_index in enumerate((0, 1, 0, 1)):
        samples = [[(rng.choice((-2047, 2047, -2048)), rng.choice((-2047, 2047))) for _ in range(model.HOP_BINS)]
                   for _ in range(model.ANTENNAS)]
        result = slice_model.process_hop(0, hop_index, 0, samples, CONFIG)
        assert (result["align"]["p"] != (32767, 0)) == (step >= 1)
        p = as_complex(result["align"]["p"]) / 32768
        clipped = 0
        for a in range(model.ANTENNAS):
            for j in range(model.HOP_BINS):
                ideal = p * as_complex(samples[a][j])
                actual = result["X"][a][model.HOP_BINS * hop_index + j]
                for want, got in ((ideal.real, actual[0]), (ideal.imag, actual[1])):
                    if abs(want) > 2047.5:
                        assert got == math.copysign(2047, want)
                        clipped += 1
                    else:
                        assert abs(got - want) <= 1.0
        assert all(abs(value[0]) <= 2047 and abs(value[1]) <= 2047 for row in result["X"] for value in row)
        assert max(abs(value[0]) for row in result["fit"]["c"] for value in row) <= 32767
        assert 0 <= result["cov"]["Enew"] <= 15
        assert clipped > 0
    cross, norm = gram_errors(slice_model.users[0]["B"])
    assert cross < ORTHOGONALITY_BOUND and norm < 0.01


def test_degenerate_columns_replaced_by_orthonormal_ones():
    # The first hop's covariance is the rank-one block of its own bins, so W
    # keeps one direction and seven columns are replaced. Later passes keep
    # more of the basis through the load.
    rng = random.Random(30)
    channel = gen_cases.rank_one(rng, [5.0], [1.0], 600)
    slice_model = model.SliceModel()
    replaced = []
    for hop_index in range(4):
        result = slice_model.process_hop(0, hop_index, 0, gen_cases.hop_samples(channel, hop_index, rng),
                                         dict(CONFIG, delta=8))
        gs = result["gs"]
        assert gs["degenerate"] == sorted(gs["replacement"])
        check_tails(gs)
        cross, norm = gram_errors(gs["Q"])
        assert cross < ORTHOGONALITY_BOUND and norm < 0.01
        replaced.append(len(gs["degenerate"]))
    print(f"replaced columns by hop {replaced}")
    assert replaced[0] == model.RANK - 1 and min(replaced) >= 1, replaced


def low_rank_w(rng):
    # A few random directions mixed into eight columns, some columns copies
    # of earlier ones or scaled DFT columns, and every column shorter than
    # 2^15 so that no coefficient saturates.
    rank = rng.randint(0, 6)
    directions = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(model.BINS)] for _ in range(rank)]
    mix = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(model.RANK)] for _ in range(rank)]
    noise = rng.choice([0.0, 0.0, 0.5, 2.0])
    columns_w = []
    for k in range(model.RANK):
        column = [sum(mix[r][k] * directions[r][n] for r in range(rank)) for n in range(model.BINS)]
        if rng.random() < 0.25 and k:
            column = list(columns_w[rng.randrange(k)])
        if rng.random() < 0.15:
            source = rng.randrange(model.BINS)
            column = [as_complex(model.DFT[n][source]) for n in range(model.BINS)]
        length = math.sqrt(sum(abs(value) ** 2 for value in column))
        scale = rng.uniform(0.2, 0.95) * 32767 / length if length else 0.0
        if rng.random() < 0.3:
            scale *= 10 ** rng.uniform(-4, 0)
        columns_w.append([value * scale + complex(rng.gauss(0, noise), rng.gauss(0, noise)) for value in column])
    return [[(round(columns_w[k][n].real), round(columns_w[k][n].imag)) for k in range(model.RANK)]
            for n in range(model.BINS)]


def check_tails(result):
    # every replacement was ready before its tail, so each tail holds one
    # update pass and fits the schedule
    for k in range(1, model.RANK):
        assert model.tail_cycles(k in result["degenerate"]) <= GAP_LIMIT
    for k, info in result["replacement"].items():
        assert info["level"] == max(k - 1, 0)
        assert result["N"][k] >= model.TAKE_FLOOR // 2, (k, info, result["N"][k])


GAP_LIMIT = 40
LOW_RANK_TYPICAL_OVERLAP = 0.02


def column(W, k):
    return [W[n][k] for n in range(model.BINS)]


def arrived(values):
    # shifted up until the largest part reaches 2^11
    top = max(max(abs(value[0]), abs(value[1])) for value in values)
    shift = 0
    while top and top << shift < 1 << 11:
        shift += 1
    return [(value[0] << shift, value[1] << shift) for value in values]


def test_weak_columns_shifted_up_on_arrival():
    # Columns of independent random entries from 2 to 2^9 LSB at most. Each
    # arrives shifted up to a largest part of 2^11 to 2^12, so the pass gives
    # the same basis as for the shifted columns, and none is replaced, though
    # the weakest holds less than the absolute floor of 2^14.
    rng = random.Random(40)
    W = [[None] * model.RANK for _ in range(model.BINS)]
    for k in range(model.RANK):
        size = 2 << k
        for n in range(model.BINS):
            W[n][k] = (rng.randint(-size, size), rng.randint(-size, size))
    assert model.energy(column(W, 0)) < model.DEGENERATE_FLOOR
    shifted = [list(row) for row in W]
    for k in range(model.RANK):
        for n, value in enumerate(arrived(column(W, k))):
            shifted[n][k] = value
    assert shifted != W
    result = model.gram_schmidt(W)
    assert result["degenerate"] == []
    assert result["Q"] == model.gram_schmidt(shifted)["Q"]
    cross, norm = gram_errors(result["Q"])
    assert cross < ORTHOGONALITY_BOUND and norm < 0.01


def test_relative_floor():
    # Column 1 is column 0 plus a random part. A column is regular while what
    # is left of it before its last update keeps 2^14 + N0 / 1024, where N0 is
    # its norm as it arrives.
    rng = random.Random(41)
    base = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(model.BINS)]
    start = model.energy(arrived(base))
    for fraction, regular in ((1 / 600, True), (1 / 2000, False)):
        size = math.sqrt(3 * start * fraction / (2 * model.BINS))
        W = [[(0, 0)] * model.RANK for _ in range(model.BINS)]
        for n in range(model.BINS):
            part = (round(rng.uniform(-size, size)), round(rng.uniform(-size, size)))
            W[n][0] = base[n]
            W[n][1] = (base[n][0] + part[0], base[n][1] + part[1])
            for k in range(2, model.RANK):
                W[n][k] = model.DFT[n][k + 8]
        result = model.gram_schmidt(W)
        norm_start = model.energy(arrived(column(W, 1)))
        floor = model.DEGENERATE_FLOOR + (norm_start >> 10)
        estimate = result["estimate"][1]
        print(f"fraction {fraction:.5f}: estimate {estimate}, floor {floor}, N0 / 256 {norm_start >> 8}")
        # each case is decided by the relative part alone
        assert model.DEGENERATE_FLOOR < estimate < model.DEGENERATE_FLOOR + (norm_start >> 8)
        assert (estimate >= floor) == regular
        assert (1 in result["degenerate"]) == (not regular)


def test_late_degenerate_column_with_rejected_first_candidate():
    # Column 3 copies column 2, which points along F[:,3], so column 3 falls
    # under the floor only at its last projection, and there q2 takes nearly
    # all of its primary candidate F[:,3]. Column 2 is F[:,3] / 2, so that
    # no coefficient saturates.
    rng = random.Random(31)
    W = [[(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(model.RANK)] for _ in range(model.BINS)]
    for n in range(model.BINS):
        W[n][2] = (model.DFT[n][3][0] // 2, model.DFT[n][3][1] // 2)
        W[n][3] = W[n][2]
    result = model.gram_schmidt(W)
    assert result["degenerate"] == [3]
    assert result["replacement"][3]["candidate"] == "backup"
    accepted = [[result["Q"][n][j] for n in range(model.BINS)] for j in range(2)]
    before_last, _ = model.project_out(arrived(column(W, 3)), accepted)
    assert model.energy(before_last) > 1 << 20
    start = model.energy(arrived(column(W, 3)))
    assert result["estimate"][3] < model.DEGENERATE_FLOOR + (start >> 10)
    check_tails(result)
    assert max(model.tail_cycles(k in result["degenerate"]) for k in range(1, model.RANK)) == 40
    cross, norm = gram_errors(result["Q"])
    assert cross < ORTHOGONALITY_BOUND and norm < 0.01


@functools.lru_cache(maxsize=None)
def low_rank_results():
    rng = random.Random(32)
    return [model.gram_schmidt(low_rank_w(rng)) for _ in range(1000)]


def test_random_low_rank_bases_orthonormal():
    # Every column arrives with its largest part at 2^11 or more, so the
    # rounding of its projections stays small against it. Every basis must be
    # within ORTHOGONALITY_BOUND (next test), and 99% of them, and every basis
    # whose columns all kept 2^18 or more, within LOW_RANK_TYPICAL_OVERLAP.
    paths = {"regular": 0, "primary": 0, "backup": 0}
    overlaps = []
    for result in low_rank_results():
        check_tails(result)
        cross, norm = gram_errors(result["Q"])
        overlaps.append(cross)
        assert norm < 0.01, (cross, norm, result["degenerate"])
        if min(result["N"]) >= 1 << 18:
            assert cross < LOW_RANK_TYPICAL_OVERLAP
        paths["regular"] += model.RANK - len(result["degenerate"])
        for info in result["replacement"].values():
            paths[info["candidate"]] += 1
    overlaps.sort()
    misses = sum(overlap >= ORTHOGONALITY_BOUND for overlap in overlaps)
    print(f"overlap worst {overlaps[-1]:.4f}, 99th percentile {overlaps[-10]:.4f}, {misses} at "
          f"{ORTHOGONALITY_BOUND} or more, columns by path {paths}")
    assert overlaps[-10] < LOW_RANK_TYPICAL_OVERLAP
    assert paths["primary"] > 100 and paths["backup"] > 0


def test_low_rank_bases_within_orthogonality_bound():
    misses = [(draw, round(gram_errors(result["Q"])[0], 4)) for draw, result in enumerate(low_rank_results())
              if gram_errors(result["Q"])[0] >= ORTHOGONALITY_BOUND]
    assert not misses, misses


def test_workload_bases_orthonormal():
    # Every basis of the workload case moves from the start basis in the
    # user's first pass.
    words, beats = gen_cases.read_case("workload")
    top = model.TopModel(words, keep_intermediates=True)
    top.feed(beats)
    worst = (0.0, 0.0)
    for user in range(model.USERS):
        for record in top.records[user]:
            result = record["result"]
            assert not result["empty"]
            assert basis_distance(result["gs"]["Q"], model.START_BASIS) > START_DISTANCE
            cross, norm = gram_errors(result["gs"]["Q"])
            worst = (max(worst[0], cross), max(worst[1], norm))
            assert cross < ORTHOGONALITY_BOUND and norm < 0.01, user
    print(f"workload: overlap {worst[0]:.4f}, norm error {worst[1]:.4f} at worst")


# reference transform

REFERENCE_LOAD = 16


def reference_target(Bnew, Bold, cref, X, hop_index, seen):
    # M' over the bins measured before, not the hop's own, and T at 2^19 for 1.0
    earlier = [n for n in range(model.BINS) if n // model.HOP_BINS in seen and n // model.HOP_BINS != hop_index]
    bins = range(model.HOP_BINS * hop_index, model.HOP_BINS * (hop_index + 1))
    M = []
    for k in range(model.RANK):
        row = []
        for j in range(model.RANK):
            total = sum(as_complex(Bnew[n][k]).conjugate() * as_complex(Bold[n][j]) for n in earlier)
            row.append(model.cround(int(total.real), int(total.imag), 15, 16))
        M.append(row)
    T = []
    for a, record in enumerate(X):
        row = []
        for k in range(model.RANK):
            old = sum(as_complex(M[k][j]) * as_complex(cref[a][j]) for j in range(model.RANK)) if cref else 0
            new = sum(as_complex(Bnew[n][k]).conjugate() * as_complex(record[n]) for n in bins)
            total = old * 16 + new
            row.append((int(total.real), int(total.imag)))
        T.append(row)
    return M, T


def expansion(B, cref, bins):
    return [[sum(as_complex(B[n][k]) * as_complex(coefficients[k]) for k in range(model.RANK)) / 2048
             for n in bins] for coefficients in cref]


def relative_error(values, wanted):
    error = sum(abs(x - y) ** 2 for row, other in zip(values, wanted) for x, y in zip(row, other))
    energy = sum(abs(y) ** 2 for row in wanted for y in row)
    return math.sqrt(error / energy)


def test_reference_transform():
    rng = random.Random(42)
    channel = gen_cases.multipath(rng, [0.0, 2.3, 5.1], [0.5, 0.3, 0.2], 566)
    # a sweep and a second round, then a restart into the order 0, 2, 1, 3
    plan = [(k % 4, 0) for k in range(6)] + [(0, 1), (2, 0), (1, 0), (3, 0), (0, 0)]
    slice_model = model.SliceModel()
    solved = []
    for hop_index, restart in plan:
        samples = gen_cases.hop_samples(channel, hop_index, rng, phase=rng.uniform(-math.pi, math.pi), noise=3)
        result = slice_model.process_hop(0, hop_index, restart, samples, CONFIG)
        before = result["before"]
        Bnew = result["gs"]["Q"]
        ref = result["ref"]
        M, T = reference_target(Bnew, held_basis(result), before["cref"], result["X"], hop_index, before["seen"])
        assert ref["M"] == M
        measured = sorted({n for n in range(model.BINS)
                           if n // model.HOP_BINS in set(before["seen"]) | {hop_index}})
        full = len(measured) == model.BINS
        assert ref["solved"] == (not full)
        solved.append(ref["solved"])
        if full:
            cref = [[model.cround(*value, 19, 12) for value in row] for row in T]
        else:
            # first round: solved with the new basis's Gram matrix over the
            # measured bins, loaded with 16 on the diagonal
            A = model.gram(Bnew, measured)
            for k in range(model.RANK):
                A[k][k] = (model.sat16(A[k][k][0] + REFERENCE_LOAD), 0)
            L, r, _ = model.cholesky(A, model.PIVOT_FLOOR)
            cref = []
            for row in T:
                _, c = model.substitute(L, r, [model.cround(*value, 15, 16) for value in row])
                cref.append([model.cround(*value, 4, 12) for value in c])
        assert ref["cref"] == cref and slice_model.users[0]["cref"] == cref
    assert solved == [True] * 3 + [False] * 3 + [True] * 3 + [False] * 2


def test_first_round_reference_keeps_measured_bins():
    # In the first round the new reference, expanded at the measured bins,
    # gives back the record at the hop's bins and the old reference at the
    # bins measured before, to the stitch bound.
    rng = random.Random(43)
    for level in (1.0, 0.25):
        channel = gen_cases.multipath(rng, [0.0, 2.3, 5.1], [0.5, 0.3, 0.2], 566 * level)
        slice_model = model.SliceModel()
        for hop_index in range(3):
            samples = gen_cases.hop_samples(channel, hop_index, rng, noise=3)
            result = slice_model.process_hop(0, hop_index, 0, samples, CONFIG)
            before = result["before"]
            bins = range(model.HOP_BINS * hop_index, model.HOP_BINS * (hop_index + 1))
            earlier = [n for n in range(model.BINS) if n // model.HOP_BINS in before["seen"]]
            wanted = [[as_complex(row[n]) for n in bins] for row in result["X"]]
            if earlier:
                old = expansion(before["B"], before["cref"], earlier)
                wanted = [row + other for row, other in zip(wanted, old)]
            error = relative_error(expansion(result["gs"]["Q"], result["ref"]["cref"], list(bins) + earlier), wanted)
            print(f"level {level}, hop index {hop_index}: {20 * math.log10(error):+.1f} dB")
            assert 20 * math.log10(error) < STATIC_ERROR_LIMIT, (level, hop_index)


# spine

def simple_hop(rng, user, hop_index, restart=0, amplitude=400):
    samples = [[(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(model.HOP_BINS)]
               for _ in range(model.ANTENNAS)]
    return samples, model.hop_beats(user, hop_index, restart, samples)


def test_beat_formats_round_trip():
    rng = random.Random(31)
    samples, beats = simple_hop(rng, 13, 2, 1, amplitude=2048)
    assert beats[0][1] == 0x80 | (2 << 5) | 13 and beats[-1][2] == 1 and sum(last for _, _, last in beats) == 1
    assert model.hop_samples(beats) == samples
    record = [[(rng.randint(-2047, 2047), rng.randint(-2047, 2047)) for _ in range(model.BINS)] for _ in range(model.ANTENNAS)]
    egress = model.record_beats(13, 2, record)
    assert len(egress) == 256 and egress[5][0] == (2 << 5) | 13
    data = egress[5][1]
    assert model.unpack_sample(data >> (24 * 3)) == record[1][8 + 3]


def test_routing_and_record_order():
    rng = random.Random(32)
    top = model.TopModel()
    hops = [(user, hop_index) for hop_index in (1, 3) for user in (6, 9, 6)]
    expected = {6: [], 9: []}
    for user, hop_index in hops:
        samples, beats = simple_hop(rng, user, hop_index)
        top.feed(beats)
        expected[user].append(hop_index)
    assert [record["hop_index"] for record in top.records[6]] == expected[6]
    assert [record["hop_index"] for record in top.records[9]] == expected[9]
    assert top.slices[2].users[1]["valid"] and top.slices[1].users[2]["valid"]
    assert not any(state["valid"] for s in (0, 3) for state in top.slices[s].users)


def test_malformed_hops_and_resynchronisation():
    rng = random.Random(33)
    top = model.TopModel()
    _, good = simple_hop(rng, 1, 0)
    _, other = simple_hop(rng, 2, 0)
    early = good[:40]
    early[-1] = (early[-1][0], early[-1][1], 1)
    missing = [(data, tuser, 0) for data, tuser, _ in good]
    single = [(good[0][0], good[0][1], 1)]

    top.feed(early + single + good)
    assert top.malformed_count == 2 and len(top.records[1]) == 1
    top.feed(missing + other + good)
    assert top.malformed_count == 3 and len(top.records[2]) == 0 and len(top.records[1]) == 2
    top.feed(missing[:127] + [(0, 0, 0), (0, 0, 0), (0, 0, 1)] + other)
    assert top.malformed_count == 4 and len(top.records[2]) == 1
    top.feed(good[:100])
    assert len(top.records[1]) == 2
    top.feed(good[100:])
    assert top.malformed_count == 4 and len(top.records[1]) == 3


def test_restart_from_tuser_and_register():
    rng = random.Random(34)
    top = model.TopModel()
    samples, beats = simple_hop(rng, 5, 0)
    noisy = [beats[0]] + [(data, 0x80 | rng.randrange(128), last) for data, _, last in beats[1:]]
    top.feed(beats)
    top.feed(noisy)
    assert [record["restart"] for record in top.records[5]] == [0, 0]
    top.feed(model.hop_beats(5, 0, 1, samples))
    assert top.records[5][-1]["restart"] == 1
    assert top.records[5][-1]["X"] == top.records[5][0]["X"]
    top.request_restart(5)
    bad = beats[:10]
    bad[-1] = (bad[-1][0], bad[-1][1], 1)
    top.feed(bad)
    assert top.pending_restart[5] == 1
    top.feed(beats)
    assert top.records[5][-1]["restart"] == 1 and top.pending_restart[5] == 0


def test_config_clamps():
    configs = model.slice_configs([0, 0, 0, 0x7FFF, 0x00FF, 0x0007, 0x4001, 0x0101, 0x0009, 0xFFFF, 0x8000, 0x8008])
    assert configs[0] == {"lambda": 0x4000, "eps": 0x0100, "delta": 0x0008}
    assert configs[1] == {"lambda": 0x7FFF, "eps": 0x0100, "delta": 0x0008}
    assert configs[2] == {"lambda": 0x4001, "eps": 0x0101, "delta": 0x0009}
    assert configs[3] == {"lambda": 0x7FFF, "eps": 0x0100, "delta": 0x0008}


# committed vectors

@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_committed_vectors_match_model(name):
    words, beats = gen_cases.read_case(name)
    top = model.TopModel(words)
    top.feed(beats)
    lines = []
    index = []
    for user in range(model.USERS):
        index.append(f"{(len(lines) // 256 << 16) | len(top.records[user]):08x}")
        for record in top.records[user]:
            lines += [f"{(tuser << 192) | data:050x}" for tuser, data in record["beats"]]
    folder = gen_cases.CASES_DIR + "/" + name
    with open(folder + "/expect.hex") as handle:
        assert handle.read().split() == lines + [gen_cases.EXPECT_SENTINEL]
    with open(folder + "/expect_index.hex") as handle:
        assert handle.read().split() == index
