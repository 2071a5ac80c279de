#!/usr/bin/env python3
# Figures of runs/static-channel.rst: the present arithmetic and three changed
# fits, tried in the reference model on the static cases. The changed fits are
# prototypes for the record and are not part of the design.
#
#   python3 runs/static_channel_attempts.py [hops]

import cmath
import math
import os
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPO, "model"))

import csir_model as model  # noqa: E402
from csir_model import (accumulate, asr, cmul, cmul_conj, conj, cround, magnitude2, msb, rnd, rsqrt,  # noqa: E402
                        sat16)

RANK = model.RANK
BINS = model.BINS
HOP_BINS = model.HOP_BINS
LAMBDA = 0x7800
EPS = 0x0100
DELTA = 0x0040


def read_channel(case):
    # 2048 lines of {Q[11:0], I[11:0]}, antenna a and bin n on line 32 a + n
    with open(os.path.join(REPO, "tests", "cases", case, "channel.hex")) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    if len(words) != model.ANTENNAS * BINS:
        raise ValueError(f"{case}: channel.hex has {len(words)} samples")
    return [[model.unpack_sample(words[BINS * a + n]) for n in range(BINS)] for a in range(model.ANTENNAS)]


# loaded Gram matrix, Cholesky and substitution

def factor(B, h, loads):
    rows = B[HOP_BINS * h:HOP_BINS * h + HOP_BINS]
    G = [[None] * RANK for _ in range(RANK)]
    for k in range(RANK):
        for j in range(k, RANK):
            real = imag = 0
            for row in rows:
                product = cmul_conj(row[k], row[j])
                real += product[0]
                imag += product[1]
            G[k][j] = cround(real, imag, 16, 16)
        G[k][k] = (sat16(G[k][k][0] + loads[k]), 0)
        for j in range(k + 1, RANK):
            G[j][k] = conj(G[k][j])
    L = [[(0, 0)] * RANK for _ in range(RANK)]
    r = [0] * RANK
    for j in range(RANK):
        pivot = max(accumulate((G[j][j][0] << 14) - sum(magnitude2(L[j][k]) for k in range(j))), model.PIVOT_FLOOR)
        m, s, _ = rsqrt(pivot)
        r[j] = sat16(rnd(m, s - 11))
        for i in range(j + 1, RANK):
            real = G[i][j][0] << 14
            imag = G[i][j][1] << 14
            for k in range(j):
                product = cmul(L[i][k], conj(L[j][k]))
                real -= product[0]
                imag -= product[1]
            t = cround(real, imag, 14, 16)
            L[i][j] = (sat16(rnd(t[0] * r[j], 12)), sat16(rnd(t[1] * r[j], 12)))
    return rows, L, r


def right_hand_side(rows, samples):
    z = []
    for k in range(RANK):
        real = imag = 0
        for n in range(HOP_BINS):
            product = cmul_conj(rows[n][k], samples[n])
            real += product[0]
            imag += product[1]
        z.append(cround(real, imag, 15, 16))
    return z


def scaled_step(value, r_j):
    t = cround(value[0], value[1], 14, 16)
    return (sat16(rnd(t[0] * r_j, 12)), sat16(rnd(t[1] * r_j, 12)))


def solve(L, r, z):
    u = [None] * RANK
    for j in range(RANK):
        real = z[j][0] << 14
        imag = z[j][1] << 14
        for k in range(j):
            product = cmul(L[j][k], u[k])
            real -= product[0]
            imag -= product[1]
        u[j] = scaled_step((real, imag), r[j])
    c = [None] * RANK
    for j in range(RANK - 1, -1, -1):
        real = u[j][0] << 14
        imag = u[j][1] << 14
        for k in range(j + 1, RANK):
            product = cmul_conj(L[k][j], c[k])
            real -= product[0]
            imag -= product[1]
        c[j] = scaled_step((real, imag), r[j])
    return c


def phase(rho):
    s_r = max(0, msb(max(abs(rho[0]), abs(rho[1]))) - 14)
    rho16 = (asr(rho[0], s_r), asr(rho[1], s_r))
    power = magnitude2(rho16)
    if s_r == 0 and power < 1 << 16:
        return (32767, 0)
    m, s, _ = rsqrt(power)
    return (sat16(rnd(rho16[0] * m, s)), sat16(rnd(-rho16[1] * m, s)))


# fits: each returns p and the aligned 12-bit coefficients c'

def fit_present(state, B, Y, h, cref):
    result = model.fit(B, Y, h, EPS)
    aligned = model.align(cref, result["c"], result["cq"])
    return aligned["p"], aligned["cprime"]


def fit_subspace_loads(state, B, Y, h, cref):
    # Attempt A: column k is loaded with EPS << shift[k], where shift[k] is the
    # previous pass's norm ratio of column 0 to column k in powers of two, and
    # 15 for a replaced column. The start basis takes 2k.
    shifts = state.get("shifts") if cref is not None else None
    if shifts is None:
        shifts = [2 * k for k in range(RANK)]
    rows, L, r = factor(B, h, [min(EPS << shift, 32767) for shift in shifts])
    c = [solve(L, r, right_hand_side(rows, samples)) for samples in Y]
    cq = [[cround(value[0], value[1], 4, 12) for value in row] for row in c]
    aligned = model.align(cref, c, cq)
    return aligned["p"], aligned["cprime"]


def fit_toward_reference(state, B, Y, h, cref, graded=False):
    # Attempt B: the fit is pulled toward the aligned reference instead of
    # toward zero, (G + EPS) c' = p z + EPS cref, and p comes from the measured
    # bins against the prediction, rho = sum of conj(cref) z.
    # Attempt C: the same with column k loaded by EPS << 2k.
    loads = [min(EPS << (2 * k if graded else 0), 32767) for k in range(RANK)]
    rows, L, r = factor(B, h, loads)
    z = [right_hand_side(rows, samples) for samples in Y]
    real = imag = 0
    if cref is not None:
        for reference, values in zip(cref, z):
            for k in range(RANK):
                product = cmul_conj(reference[k], values[k])
                real += product[0]
                imag += product[1]
    p = phase((accumulate(real), accumulate(imag)))
    cprime = []
    for a, values in enumerate(z):
        pulled = []
        for k in range(RANK):
            turned = cmul(p, values[k])
            prior = cref[a][k] if cref is not None else (0, 0)
            pulled.append((sat16(rnd(turned[0], 15) + rnd(loads[k] * prior[0], 10)),
                           sat16(rnd(turned[1], 15) + rnd(loads[k] * prior[1], 10))))
        c = solve(L, r, pulled)
        cprime.append([cround(value[0], value[1], 4, 12) for value in c])
    return p, cprime


FITS = {
    "present": fit_present,
    "A, loads from the subspace": fit_subspace_loads,
    "B, toward the reference": fit_toward_reference,
    "C, toward the reference, graded": lambda *args: fit_toward_reference(*args, graded=True),
}


def norm_shifts(gs):
    regular = [k for k in range(RANK) if k not in gs["degenerate"]]
    if not regular:
        return None
    half = [msb(gs["N"][k]) // 2 for k in range(RANK)]
    top = max(half[k] for k in regular)
    return [min(15, top - half[k]) if k in regular else 15 for k in range(RANK)]


def run(channel, fit, hops):
    user = {"valid": 0, "E": 0, "MR": 0, "R": None, "cref": None, "B": model.START_BASIS}
    figures = []
    for hop in range(hops):
        h = hop % 4
        measured = range(HOP_BINS * h, HOP_BINS * h + HOP_BINS)
        Y = [[row[n] for n in measured] for row in channel]
        B = user["B"]
        p, cprime = fit(user, B, Y, h, user["cref"])
        X = model.stitch(B, p, Y, cprime, h)
        cov = model.covariance(X, user["valid"], user["E"], user["MR"], user["R"], LAMBDA)
        W = model.subspace(cov["R"], B, cov["Enew"], DELTA)
        gs = model.gram_schmidt(W)
        ref = model.ref_update(gs["Q"], B, cprime)
        user.update(valid=1, E=cov["Enew"], MR=cov["MR"], R=cov["R"], cref=ref["cref"], B=gs["Q"],
                    shifts=norm_shifts(gs))
        figures.append(record_figures(X, channel, h))
    return figures


def record_figures(X, channel, h):
    measured = set(range(HOP_BINS * h, HOP_BINS * h + HOP_BINS))
    turn = sum(complex(*channel[a][n]).conjugate() * complex(*X[a][n])
               for a in range(len(channel)) for n in measured)
    pairs = [(complex(*X[a][n]), complex(*channel[a][n]))
             for a in range(len(channel)) for n in range(BINS) if n not in measured]
    common = sum(x.conjugate() * y for x, y in pairs)
    rotation = common / abs(common) if abs(common) else 1
    error = sum(abs(x * rotation - y) ** 2 for x, y in pairs)
    energy = sum(abs(y) ** 2 for _, y in pairs)
    return cmath.phase(turn), 10 * math.log10(error / energy)


def main():
    hops = int(sys.argv[1]) if len(sys.argv) > 1 else 12
    for case in ("static_flat", "static_multipath"):
        channel = read_channel(case)
        print(f"{case}, {hops} hops: turn in rad / error of the 24 expanded bins in dB, by record")
        for name, fit in FITS.items():
            figures = run(channel, fit, hops)
            tail = figures[4:]
            print(f"  {name:34s} records 5 on: |turn| <= {max(abs(t) for t, _ in tail):.3f}, "
                  f"error <= {max(e for _, e in tail):+.1f} dB")
            print("    " + " ".join(f"{t:+.2f}/{e:+.1f}" for t, e in figures))


if __name__ == "__main__":
    main()
