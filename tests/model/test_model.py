# Property tests of the reference model against the channels it is fed.

import cmath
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
# can show which tests catch it: "rho" aligns with rho instead of conj(rho),
# "no_transform" keeps the reference in the old basis, "no_stitch" writes the
# expansion at the measured bins too.
VARIANT = os.environ.get("CSIR_MODEL_VARIANT", "")
ORIGINAL_ALIGN = model.align
ORIGINAL_REF_UPDATE = model.ref_update


def align_with_rho(cref, c, cq):
    result = ORIGINAL_ALIGN(cref, c, cq)
    p = result["p"]
    if p != (32767, 0):
        p = (p[0], -p[1])
    cprime = [[model.cround(*model.cmul(p, value), 15, 12) for value in row] for row in cq]
    return dict(result, p=p, cprime=cprime)


def ref_update_without_transform(Bnew, Bold, cprime):
    return dict(ORIGINAL_REF_UPDATE(Bnew, Bold, cprime), cref=cprime)


def expansion_only(B, p, Y, cprime, h):
    return [[model.cround(*sum_products(B[n], row), 11, 12) for n in range(model.BINS)] for row in cprime]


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
        monkeypatch.setattr(model, "align", align_with_rho)
    elif VARIANT == "no_transform":
        monkeypatch.setattr(model, "ref_update", ref_update_without_transform)
    elif VARIANT == "no_stitch":
        monkeypatch.setattr(model, "stitch", expansion_only)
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


# tracking outside the start span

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
    assert captured_fast[-1] > 0.8
    assert all(later >= earlier - 0.02 for earlier, later in zip(captured_fast, captured_fast[1:]))
    assert captured_slow[-1] > 0.3


# alignment

def test_phase_step_removed_against_channel():
    # Delays sit inside the start span, where the prediction of the next hop's
    # bins is good enough to carry the phase.
    rng = random.Random(22)
    for user, step in enumerate(gen_cases.PHASE_STEPS):
        channel = gen_cases.multipath(rng, [2.2 + 0.3 * user, 3.4, 4.6 - 0.2 * user], [0.6, 0.3, 0.1], 450)
        slice_model = model.SliceModel()
        for hop_index in range(4):
            samples = gen_cases.hop_samples(channel, hop_index, rng, phase=step * hop_index, noise=4)
            result = slice_model.process_hop(0, hop_index, 0, samples, CONFIG)
            phase, error = measured_error(result["X"], channel, hop_index)
            assert abs(phase) < 0.35, (step, hop_index, phase)
            assert error < 0.35, (step, hop_index, error)


@pytest.mark.xfail(strict=True, reason="a column that keeps less than 1/256 of its energy is replaced, "
                   "and the delay-3.0 channel then aligns to 0.44 rad at its fourth hop against 0.35")
def test_same_channel_after_basis_change():
    rng = random.Random(23)
    for delays in ([3.0], [2.6, 3.9], [4.0]):
        channel = gen_cases.multipath(rng, delays, [1.0 / len(delays)] * len(delays), 500)
        slice_model = model.SliceModel()
        for hop_index in range(4):
            samples = gen_cases.hop_samples(channel, hop_index, rng, noise=3)
            result = slice_model.process_hop(0, hop_index, 0, samples, CONFIG)
            if hop_index:
                assert result["before"]["B"] != model.START_BASIS
                assert abs(p_angle(result)) < 0.35, (delays, hop_index, p_angle(result))


@pytest.mark.xfail(strict=True, reason="the alignment drifts for delays at the edge of the start span")
def test_phase_holds_for_flat_channel():
    rng = random.Random(24)
    channel = gen_cases.multipath(rng, [0.0], [1.0], 500)
    slice_model = model.SliceModel()
    for hop_index in range(4):
        result = slice_model.process_hop(0, hop_index, 0, gen_cases.hop_samples(channel, hop_index, rng, noise=3), CONFIG)
        phase, _ = measured_error(result["X"], channel, hop_index)
        assert abs(phase) < 0.35, (hop_index, phase)


@pytest.mark.xfail(strict=True, reason="the expansion at unmeasured bins stays far from the channel")
def test_record_close_to_channel_at_all_bins():
    rng = random.Random(25)
    channel = gen_cases.multipath(rng, [3.0], [1.0], 500)
    slice_model = model.SliceModel()
    for step in range(8):
        result = slice_model.process_hop(0, step % 4, 0, gen_cases.hop_samples(channel, step % 4, rng, noise=3), CONFIG)
    assert record_error_up_to_phase(result["X"], channel, range(model.BINS)) < 0.3


# static channels

# A static case stitches when every record from the fifth on meets both bounds.
STATIC_TURN_LIMIT = 0.05  # rad
STATIC_ERROR_LIMIT = -20.0  # dB
STATIC_FIRST_JUDGED = 4


class StitchMiss(Exception):
    pass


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
    assert [record["hop_index"] for record in records] == [k % 4 for k in range(gen_cases.STATIC_HOPS)]
    assert len(gen_cases.read_channel(name)) == model.ANTENNAS
    folder = gen_cases.CASES_DIR + "/" + name
    with open(folder + "/expect_index.hex") as handle:
        first = int(handle.read().split()[user], 16) >> 16
    with open(folder + "/expect.hex") as handle:
        lines = handle.read().split()
    case_lines = lines[first * model.RECORD_BEATS:(first + len(records)) * model.RECORD_BEATS]
    assert case_lines == [f"{(tuser << 192) | data:050x}" for record in records for tuser, data in record["beats"]]


@pytest.mark.xfail(strict=True, raises=StitchMiss,
                   reason="static channels do not stitch: the fit's regularization moves each hop's coefficients "
                   "by an amount and phase that depend on which 8 bins were measured, so p drifts by up to 0.43 rad "
                   "a hop and the expanded bins keep an error of -0.3 to -5.3 dB against the channel")
@pytest.mark.parametrize("name", list(gen_cases.STATIC_USERS))
def test_static_channel_stitches(name):
    channel = gen_cases.read_channel(name)
    misses = []
    for k, record in enumerate(static_records(name)):
        turn, error = stitch_figures(record["X"], channel, record["hop_index"])
        print(f"{name} record {k} hop {record['hop_index']}: turn {turn:+.3f} rad, error {error:+.2f} dB")
        if k >= STATIC_FIRST_JUDGED and (abs(turn) > STATIC_TURN_LIMIT or error > STATIC_ERROR_LIMIT):
            misses.append(k)
    if misses:
        raise StitchMiss(f"records {misses} miss {STATIC_TURN_LIMIT} rad or {STATIC_ERROR_LIMIT} dB")


# numerical extremes

def test_zero_hop_then_normal_hops():
    rng = random.Random(26)
    channel = gen_cases.multipath(rng, [2.5, 4.0], [0.7, 0.3], 450)
    slice_model = model.SliceModel()
    zero = slice_model.process_hop(0, 0, 0, gen_cases.ZERO_HOP, CONFIG)
    assert all(value == (0, 0) for row in zero["X"] for value in row)
    assert zero["cov"]["Enew"] == 15
    cross, norm = gram_errors(slice_model.users[0]["B"])
    assert cross < ORTHOGONALITY_BOUND and norm < 0.01
    for hop_index in range(1, 4):
        result = slice_model.process_hop(0, hop_index, 0, gen_cases.hop_samples(channel, hop_index, rng, noise=3), CONFIG)
        bins = range(model.HOP_BINS * hop_index, model.HOP_BINS * hop_index + model.HOP_BINS)
        assert sum(abs(value[0]) + abs(value[1]) for row in result["X"] for value in row) > 0
        assert record_error_up_to_phase(result["X"], channel, bins) < 0.05
        cross, norm = gram_errors(slice_model.users[0]["B"])
        assert cross < ORTHOGONALITY_BOUND and norm < 0.01


def test_strong_hop_after_zero_hop_unsaturated():
    rng = random.Random(30)
    channel = gen_cases.multipath(rng, [2.5, 4.0], [0.7, 0.3], 450)
    slice_model = model.SliceModel()
    slice_model.process_hop(0, 0, 0, gen_cases.ZERO_HOP, CONFIG)
    result = slice_model.process_hop(0, 1, 0, gen_cases.hop_samples(channel, 1, rng, noise=3), CONFIG)
    S = result["cov"]["S"]
    peak = max(abs(part) for sample in S.values() for part in sample)
    assert result["cov"]["dE"] <= -2
    assert 16384 <= peak < 32767, peak


def test_exponent_recovers_after_zero_hop():
    rng = random.Random(27)
    channel = gen_cases.multipath(rng, [2.5, 4.0], [0.7, 0.3], 450)
    fresh = model.SliceModel()
    recovering = model.SliceModel()
    recovering.process_hop(0, 0, 0, gen_cases.ZERO_HOP, CONFIG)
    for step in range(16):
        samples = gen_cases.hop_samples(channel, step % 4, rng, noise=3)
        fresh.process_hop(0, step % 4, 0, samples, CONFIG)
        recovering.process_hop(0, step % 4, 0, samples, CONFIG)
    assert recovering.users[0]["E"] <= fresh.users[0]["E"] + 1


def test_weak_user():
    rng = random.Random(28)
    weak = gen_cases.multipath(rng, [2.5, 4.5], [0.6, 0.4], 3.0)
    strong = gen_cases.multipath(rng, [2.5, 4.5], [0.6, 0.4], 450)

    first_weak = model.SliceModel()
    result = first_weak.process_hop(0, 0, 0, gen_cases.hop_samples(weak, 0, rng, noise=0.5), CONFIG)
    assert result["cov"]["Enew"] == 15 and result["cov"]["MR"] > 1000
    cross, norm = gram_errors(first_weak.users[0]["B"])
    assert cross < ORTHOGONALITY_BOUND and norm < 0.01

    fading = model.SliceModel()
    config = dict(CONFIG, **{"lambda": 0x4000})
    exponents = [fading.process_hop(0, 0, 0, gen_cases.hop_samples(strong, 0, rng, noise=3), config)["cov"]["Enew"]]
    for step in range(1, 6):
        result = fading.process_hop(0, step % 4, 0, gen_cases.hop_samples(weak, step % 4, rng, noise=0.5), config)
        exponents.append(result["cov"]["Enew"])
        cross, norm = gram_errors(fading.users[0]["B"])
        assert cross < ORTHOGONALITY_BOUND and norm < 0.01
    assert all(later in (earlier, earlier + 1) for earlier, later in zip(exponents, exponents[1:]))
    assert exponents[-1] >= exponents[0] + 4, exponents


def test_full_scale_hop_saturates_without_wrap():
    rng = random.Random(29)
    slice_model = model.SliceModel()
    for hop_index in range(3):
        samples = [[(rng.choice((-2047, 2047, -2048)), rng.choice((-2047, 2047))) for _ in range(model.HOP_BINS)]
                   for _ in range(model.ANTENNAS)]
        result = slice_model.process_hop(0, hop_index, 0, samples, CONFIG)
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
        if hop_index:
            assert clipped > 0
    cross, norm = gram_errors(slice_model.users[0]["B"])
    assert cross < ORTHOGONALITY_BOUND and norm < 0.01


def test_degenerate_columns_replaced_by_orthonormal_ones():
    rng = random.Random(30)
    channel = gen_cases.rank_one(rng, [5.0], [1.0], 600)
    slice_model = model.SliceModel()
    result = slice_model.process_hop(0, 0, 0, gen_cases.hop_samples(channel, 0, rng), dict(CONFIG, delta=8))
    replacement = result["gs"]["replacement"]
    assert result["gs"]["degenerate"] == sorted(replacement)
    assert len(replacement) >= 5
    check_tails(result["gs"])
    cross, norm = gram_errors(result["gs"]["Q"])
    assert cross < ORTHOGONALITY_BOUND and norm < 0.01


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
LOW_RANK_WORST_OVERLAP = 0.3
LOW_RANK_TYPICAL_OVERLAP = 0.04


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
    before_last, _ = model.project_out([W[n][3] for n in range(model.BINS)], accepted)
    assert model.energy(before_last) > 1 << 20
    start = model.energy([W[n][3] for n in range(model.BINS)])
    assert result["estimate"][3] < model.DEGENERATE_FLOOR + (start >> model.RELATIVE_FLOOR_SHIFT)
    check_tails(result)
    assert max(model.tail_cycles(k in result["degenerate"]) for k in range(1, model.RANK)) == 40
    cross, norm = gram_errors(result["Q"])
    assert cross < ORTHOGONALITY_BOUND and norm < 0.01


def test_random_low_rank_bases_orthonormal():
    # A column may be accepted with a length of 128 LSB, and its q then
    # carries about 1% of rounding along earlier columns, which a large later
    # projection onto it can pass on. Hence 0.3 for every basis, and 0.04 for
    # 99% of them and for every basis whose columns all kept 2^18 or more.
    rng = random.Random(32)
    paths = {"regular": 0, "primary": 0, "backup": 0}
    overlaps = []
    for _ in range(1000):
        result = model.gram_schmidt(low_rank_w(rng))
        check_tails(result)
        cross, norm = gram_errors(result["Q"])
        overlaps.append(cross)
        assert cross < LOW_RANK_WORST_OVERLAP and norm < 0.01, (cross, norm, result["degenerate"])
        if min(result["N"]) >= 1 << 18:
            assert cross < LOW_RANK_TYPICAL_OVERLAP
        paths["regular"] += model.RANK - len(result["degenerate"])
        for info in result["replacement"].values():
            paths[info["candidate"]] += 1
    overlaps.sort()
    print(f"overlap worst {overlaps[-1]:.4f}, 99th percentile {overlaps[-10]:.4f}, columns by path {paths}")
    assert overlaps[-10] < LOW_RANK_TYPICAL_OVERLAP
    assert paths["primary"] > 100 and paths["backup"] > 0


@pytest.mark.xfail(strict=True, reason="columns accepted just above the norm floor carry rounding-sized overlaps")
def test_workload_bases_orthonormal():
    words, beats = gen_cases.read_case("workload")
    top = model.TopModel(words, keep_intermediates=True)
    top.feed(beats)
    for user in range(model.USERS):
        cross, norm = gram_errors(top.records[user][0]["result"]["gs"]["Q"])
        assert cross < ORTHOGONALITY_BOUND and norm < 0.01, user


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
