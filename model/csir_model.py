#!/usr/bin/env python3
# Bit-exact reference model of the CSI reconstructor (slice arithmetic and spine).

import math
from operator import mul

USERS = 32
SLICES = 4
LOCAL_USERS = 8
ANTENNAS = 64
BINS = 32
RANK = 8
HOP_BINS = 8
HOP_BEATS = 128
RECORD_BEATS = 256

LAMBDA_RESET = 0x7800
EPS_RESET = 0x0400
DELTA_RESET = 0x0040

ACCUMULATOR_LIMIT = 1 << 39
DEGENERATE_FLOOR = 1 << 14
RELATIVE_FLOOR_SHIFT = 10
PRIMARY_FLOOR = 3 << 27
BACKUP_FLOOR = 3 << 28
TAKE_FLOOR = 1 << 26
PIVOT_FLOOR = 1 << 21


# integer primitives

def asr(value, shift):
    if shift >= 0:
        return value >> shift
    return value << -shift


def rnd(value, shift):
    if shift >= 1:
        return (value + (1 << (shift - 1))) >> shift
    return asr(value, shift)


def sat(value, bits):
    limit = (1 << (bits - 1)) - 1
    if value > limit:
        return limit
    if value < -limit:
        return -limit
    return value


def sat16(value):
    return sat(value, 16)


def sat12(value):
    return sat(value, 12)


def accumulate(value):
    # The lanes keep 40-bit sums that the arithmetic never fills, so an
    # overflow here means the model or a format is wrong.
    if not -ACCUMULATOR_LIMIT <= value < ACCUMULATOR_LIMIT:
        raise OverflowError(f"accumulator overflow: {value}")
    return value


def cround(real, imag, shift, bits):
    return (sat(rnd(accumulate(real), shift), bits), sat(rnd(accumulate(imag), shift), bits))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    # conj(a) * b
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def magnitude2(a):
    return a[0] * a[0] + a[1] * a[1]


def msb(value):
    return value.bit_length() - 1


# reciprocal square root

RSQRT_TABLE = [min(32767, math.floor(32768 / math.sqrt((index + 0.5) / 16) + 0.5)) for index in range(16, 64)]


def rsqrt(x):
    if x < 0 or x >= 1 << 40:
        raise ValueError(f"rsqrt input out of range: {x}")
    if x == 0:
        return 0, 0, 1
    k = msb(x) // 2
    xq = asr(x, 2 * k - 14)
    y = RSQRT_TABLE[(xq >> 10) - 16]
    for _ in range(2):
        y2 = (y * y) >> 15
        t = (xq * y2) >> 14
        h = 98304 - t
        y = min(32767, (y * h) >> 16)
    return y, k, 0


# start basis

def round_half_away(value):
    if value < 0:
        return -math.floor(-value + 0.5)
    return math.floor(value + 0.5)


def dft_basis():
    scale = 5792.618751
    table = []
    for n in range(BINS):
        row = []
        for k in range(BINS):
            angle = 2 * math.pi * n * k / BINS
            row.append((round_half_away(scale * math.cos(angle)), round_half_away(-scale * math.sin(angle))))
        table.append(row)
    return table


DFT = dft_basis()
START_BASIS = [row[:RANK] for row in DFT]


# junction: the phase of a hop on a new index from its measured neighbour

JUNCTION_TAPS = 3


def junction(B, Y, h, cref, seen, side=None):
    # A hop on a hop index that the user has not measured is turned onto the
    # reference across its edge with a measured neighbour, the one below if
    # that one was measured. The hop's own samples give a three-tap linear
    # predictor along the bins, away from the hop and towards the neighbour,
    # which is exact for up to three paths. It runs from the hop's three bins
    # at the edge into the neighbour's nearest bin, where the reference holds
    # what the user measured, and rho sums the reference there against the
    # prediction over the antennas. The predictor's errors then stay with the
    # hop's own samples, which are exact to their rounding; the reference's
    # errors enter once, not through the predictor's taps. Side 1 takes the
    # neighbour above even where the one below was measured, for a join.
    first = HOP_BINS * h
    if side != 1 and h - 1 in seen:
        target = first - 1
        order = list(range(HOP_BINS - 1, -1, -1))
    elif h + 1 in seen:
        target = first + HOP_BINS
        order = list(range(HOP_BINS))
    else:
        return {"edge": None, "rho": (0, 0)}

    taps = range(JUNCTION_TAPS)
    gram_sums = {(i, l): [0, 0] for i in taps for l in taps if i <= l}
    target_sums = [[0, 0] for _ in taps]
    for samples in Y:
        s = [samples[m] for m in order]
        for m in range(JUNCTION_TAPS, HOP_BINS):
            for i in taps:
                for l in taps:
                    if i <= l:
                        product = cmul_conj(s[m - 1 - i], s[m - 1 - l])
                        gram_sums[(i, l)][0] += product[0]
                        gram_sums[(i, l)][1] += product[1]
                product = cmul_conj(s[m - 1 - i], s[m])
                target_sums[i][0] += product[0]
                target_sums[i][1] += product[1]

    # normal equations at 16 bits, factored as the fit's loaded matrix is,
    # with the fit's pivot floor
    parts = [abs(x) for pair in list(gram_sums.values()) + target_sums for x in pair]
    shift = max(0, msb(max(1, max(parts))) - 14)
    G = [[None] * JUNCTION_TAPS for _ in taps]
    for (i, l), (real, imag) in gram_sums.items():
        G[i][l] = (asr(accumulate(real), shift), asr(accumulate(imag), shift))
        G[l][i] = conj(G[i][l])
    # The predictor's taps reach 3 for three paths, so the target sums are
    # taken two bits lower than the matrix to keep them under 16 bits.
    v = [(asr(accumulate(real), shift + 2), asr(accumulate(imag), shift + 2)) for real, imag in target_sums]
    L, r, _ = cholesky(G, PIVOT_FLOOR)
    _, predictor = substitute(L, r, v)

    real_sum = 0
    imag_sum = 0
    for a, samples in enumerate(Y):
        real = 0
        imag = 0
        for i in taps:
            product = cmul(predictor[i], samples[order[HOP_BINS - 1 - i]])
            real += product[0]
            imag += product[1]
        predicted = cround(real, imag, 12, 16)
        real = 0
        imag = 0
        for k in range(RANK):
            product = cmul(B[target][k], cref[a][k])
            real += product[0]
            imag += product[1]
        u = cround(real, imag, 11, 12)
        product = cmul_conj(u, predicted)
        real_sum += product[0]
        imag_sum += product[1]
    return {"edge": target, "gram_sums": gram_sums, "target_sums": target_sums, "G": G, "v": v, "L": L, "r": r,
            "predictor": predictor, "rho": (accumulate(real_sum), accumulate(imag_sum))}


def joined_indices(h, seen):
    # A hop on a new index between two measured ones joins the run of measured
    # indices above it to the one below, whose phase the junction gave it.
    if h in seen or h - 1 not in seen or h + 1 not in seen:
        return ()
    run = []
    index = h + 1
    while index in seen:
        run.append(index)
        index += 1
    return tuple(run)


def join(B, Y, h, cref, seen, p):
    # The run above is measured against the hop across the upper edge, with
    # the junction's predictor run the other way, and w turns it onto the
    # hop as p turns the hop: w = p conj(t), t the phase of that junction.
    run = joined_indices(h, seen)
    if not run:
        return None
    above = junction(B, Y, h, cref, seen, side=1)
    _, _, _, t = phase(above["rho"])
    product = cmul_conj(t, p)
    w = cround(product[0], product[1], 15, 16)
    return {"run": run, "rho": above["rho"], "t": t, "w": w}


def turn_basis(B, run, w):
    # rows of the joined run times w
    turned = [row[:] for row in B]
    for n in range(BINS):
        if n // HOP_BINS in run:
            turned[n] = []
            for value in B[n]:
                product = cmul(w, value)
                turned[n].append(cround(product[0], product[1], 15, 16))
    return turned


def turn_covariance(R, run, w, seen):
    # R' = D R D^H for D = diag(w on the run, 1 elsewhere). The run lies
    # above every other measured index, so only the blocks (I, J) with I
    # measured below it and J in it change, by conj(w). The blocks of the hop
    # are written afresh and those of an unmeasured index hold zeros.
    turned = dict(R)
    for i, j in STORED_ENTRIES:
        if j // HOP_BINS in run and i // HOP_BINS in seen and i // HOP_BINS not in run:
            product = cmul_conj(w, R[(i, j)])
            turned[(i, j)] = cround(product[0], product[1], 15, 16)
    return turned


# fit

def gram(B, bins):
    G = [[None] * RANK for _ in range(RANK)]
    for k in range(RANK):
        for l in range(k, RANK):
            real = 0
            imag = 0
            for n in bins:
                product = cmul_conj(B[n][k], B[n][l])
                real += product[0]
                imag += product[1]
            G[k][l] = cround(real, imag, 16, 16)
        for l in range(k + 1, RANK):
            G[l][k] = conj(G[k][l])
    return G


def phase(rho):
    s_r = max(0, msb(max(abs(rho[0]), abs(rho[1]))) - 14)
    rho16 = (asr(rho[0], s_r), asr(rho[1], s_r))
    P = magnitude2(rho16)
    if s_r == 0 and P < 1 << 16:
        p = (32767, 0)
    else:
        m, s, _ = rsqrt(P)
        p = (sat16(rnd(rho16[0] * m, s)), sat16(rnd(-rho16[1] * m, s)))
    return s_r, rho16, P, p


def substitute(L, r, z):
    size = len(z)
    u = [None] * size
    for j in range(size):
        real = z[j][0] << 14
        imag = z[j][1] << 14
        for k in range(j):
            product = cmul(L[j][k], u[k])
            real -= product[0]
            imag -= product[1]
        t = cround(real, imag, 14, 16)
        u[j] = (sat16(rnd(t[0] * r[j], 12)), sat16(rnd(t[1] * r[j], 12)))
    d = [None] * size
    for j in range(size - 1, -1, -1):
        real = u[j][0] << 14
        imag = u[j][1] << 14
        for k in range(j + 1, size):
            product = cmul_conj(L[k][j], d[k])
            real -= product[0]
            imag -= product[1]
        t = cround(real, imag, 14, 16)
        d[j] = (sat16(rnd(t[0] * r[j], 12)), sat16(rnd(t[1] * r[j], 12)))
    return u, d


def cholesky(A, floor):
    # A = L L^H with a unit-scaled L and reciprocal pivots r; each pivot is
    # held at the floor or above, so none is zero or negative.
    size = len(A)
    L = [[(0, 0)] * size for _ in range(size)]
    r = [0] * size
    pivots = [0] * size
    for j in range(size):
        pivot = (A[j][j][0] << 14) - sum(magnitude2(L[j][k]) for k in range(j))
        pivot = max(accumulate(pivot), floor)
        pivots[j] = pivot
        m, s, _ = rsqrt(pivot)
        r[j] = sat16(rnd(m, s - 11))
        for i in range(j + 1, size):
            real = A[i][j][0] << 14
            imag = A[i][j][1] << 14
            for k in range(j):
                product = cmul(L[i][k], conj(L[j][k]))
                real -= product[0]
                imag -= product[1]
            t = cround(real, imag, 14, 16)
            L[i][j] = (sat16(rnd(t[0] * r[j], 12)), sat16(rnd(t[1] * r[j], 12)))
    return L, r, pivots


def fit(B, Y, h, eps, cref=None, seen=()):
    # cref is the user's reference and seen the hop indices measured since its
    # state was cleared; a user's first hop has neither.
    hop_bins = range(HOP_BINS * h, HOP_BINS * h + HOP_BINS)
    rows = [B[n] for n in hop_bins]
    G = gram(B, hop_bins)
    earlier = [n for n in range(BINS) if n // HOP_BINS in seen and n // HOP_BINS != h]
    GS = gram(B, earlier)

    # loaded matrix: the hop's bins, half the weight on bins measured before
    A = [[None] * RANK for _ in range(RANK)]
    for k in range(RANK):
        for l in range(RANK):
            real = G[k][l][0] + rnd(GS[k][l][0], 1)
            imag = G[k][l][1] + rnd(GS[k][l][1], 1)
            A[k][l] = (sat16(real), sat16(imag))
        A[k][k] = (sat16(A[k][k][0] + eps), 0)

    L, r, d = cholesky(A, PIVOT_FLOOR)

    # prediction at the hop's bins and its phase against the hop
    prediction = None
    rho = (0, 0)
    if cref is not None:
        prediction = []
        for coefficients in cref:
            values = []
            for row in rows:
                real = 0
                imag = 0
                for k in range(RANK):
                    product = cmul(row[k], coefficients[k])
                    real += product[0]
                    imag += product[1]
                values.append(cround(real, imag, 11, 12))
            prediction.append(values)
        if h in seen:
            real = 0
            imag = 0
            for values, samples in zip(prediction, Y):
                for predicted, sample in zip(values, samples):
                    product = cmul_conj(predicted, sample)
                    real += product[0]
                    imag += product[1]
            rho = (accumulate(real), accumulate(imag))
        else:
            rho = junction(B, Y, h, cref, seen)["rho"]
    s_r, rho16, P, p = phase(rho)

    # per antenna: the prediction turned onto the hop, the correction from
    # its residual, and the coefficients in the hop's own phase
    z = []
    u = []
    c = []
    cq = []
    for a, samples in enumerate(Y):
        if prediction is None:
            turned = [(0, 0)] * RANK
            residual = samples
        else:
            turned = []
            for k in range(RANK):
                product = cmul_conj(p, cref[a][k])
                turned.append((sat16(rnd(product[0], 11)), sat16(rnd(product[1], 11))))
            residual = []
            for predicted, sample in zip(prediction[a], samples):
                product = cmul_conj(p, predicted)
                residual.append((sample[0] - rnd(product[0], 15), sample[1] - rnd(product[1], 15)))
        z_a = []
        for k in range(RANK):
            real = 0
            imag = 0
            for n in range(HOP_BINS):
                product = cmul_conj(rows[n][k], residual[n])
                real += product[0]
                imag += product[1]
            z_a.append(cround(real, imag, 15, 16))
        u_a, d_a = substitute(L, r, z_a)
        c_a = [(sat16(t[0] + e[0]), sat16(t[1] + e[1])) for t, e in zip(turned, d_a)]
        z.append(z_a)
        u.append(u_a)
        c.append(c_a)
        cq.append([cround(value[0], value[1], 4, 12) for value in c_a])

    return {"G": G, "GS": GS, "A": A, "d": d, "L": L, "r": r, "prediction": prediction, "rho": rho, "s_r": s_r,
            "rho16": rho16, "P": P, "p": p, "z": z, "u": u, "c": c, "cq": cq}


# align

def align(p, cq):
    cprime = []
    for row in cq:
        aligned = []
        for value in row:
            product = cmul(p, value)
            aligned.append(cround(product[0], product[1], 15, 12))
        cprime.append(aligned)
    return {"p": p, "cprime": cprime}


# stitch

def stitch(B, p, Y, cprime, h, cref=None, from_reference=()):
    # On a hop index that the user has not measured, the bins of the indices
    # in from_reference, those measured before, are expanded from the
    # reference rather than from c'. The fit of a new index barely sees them,
    # and the covariance blocks that pair them with the hop are written from
    # this record alone.
    first = HOP_BINS * h
    X = []
    for a, (samples, coefficients) in enumerate(zip(Y, cprime)):
        record = []
        for n in range(BINS):
            if first <= n < first + HOP_BINS:
                product = cmul(p, samples[n - first])
                record.append(cround(product[0], product[1], 15, 12))
            else:
                basis_row = B[n]
                source = cref[a] if n // HOP_BINS in from_reference else coefficients
                real = 0
                imag = 0
                for k in range(RANK):
                    product = cmul(basis_row[k], source[k])
                    real += product[0]
                    imag += product[1]
                record.append(cround(real, imag, 11, 12))
        X.append(record)
    return X


# covariance, stored as the upper block triangle of 8x8 blocks

BLOCKS = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]
STORED_ENTRIES = [(8 * bi + i, 8 * bj + j) for bi, bj in BLOCKS for i in range(8) for j in range(8)]


def is_stored(i, j):
    return (i >> 3) <= (j >> 3)


def updated_blocks(h, seen):
    # the blocks that a bin of the hop touches, with a partner measured too
    measured = set(seen) | {h}
    return [(bi, bj) for bi, bj in BLOCKS if (bi == h and bj in measured) or (bj == h and bi in measured)]


def covariance(X, valid, E_old, MR_old, R_old, lam, h, seen=()):
    seen = set(seen) if valid else set()
    measured = seen | {h}
    blocks = updated_blocks(h, seen)
    new = h not in seen
    column_real = [[X[a][n][0] for a in range(ANTENNAS)] for n in range(BINS)]
    column_imag = [[X[a][n][1] for a in range(ANTENNAS)] for n in range(BINS)]

    PS = [sum(map(mul, column_real[n], column_real[n])) + sum(map(mul, column_imag[n], column_imag[n])) for n in range(BINS)]
    MS = accumulate(max(PS[n] for n in range(BINS) if n // HOP_BINS in measured))
    mu = 32768 - lam

    # When E falls by two or more, lambda is shifted down rather than the
    # product, so the update shifts only left, by 0 to 2.
    def weight(change):
        return lam >> max(0, -1 - change)

    def decayed(value, change):
        return (weight(change) * value) << max(0, 1 + change)

    # block exponent
    def scaled_peak(exponent):
        return rnd(MS, 13 - exponent)

    def bound(exponent):
        held = rnd(MR_old, E_old - exponent)
        if new:
            return max(held, scaled_peak(exponent))
        return max(held, rnd(decayed(MR_old, exponent - E_old) + ((mu * scaled_peak(exponent)) << 1), 16))

    def fits(exponent, limit):
        return scaled_peak(exponent) <= 32767 and bound(exponent) <= limit

    if not valid:
        E_new = 0
        for exponent in range(15, -1, -1):
            if scaled_peak(exponent) <= 16383:
                E_new = exponent
                break
    elif E_old < 15 and fits(E_old + 1, 16383):
        E_new = E_old + 1
    elif fits(E_old, 32766):
        E_new = E_old
    else:
        E_new = 0
        for exponent in range(E_old - 1, 0, -1):
            if fits(exponent, 32766):
                E_new = exponent
                break
    dE = E_new - E_old if valid else 0

    # update of the stored entries; the others keep their value at the new exponent
    R = {}
    S = {}
    shift = 13 - E_new
    for i, j in STORED_ENTRIES:
        if (i >> 3, j >> 3) not in blocks:
            if valid:
                old = R_old[(i, j)]
                R[(i, j)] = (sat16(rnd(old[0], -dE)), sat16(rnd(old[1], -dE)))
            else:
                R[(i, j)] = (0, 0)
            continue
        real = sum(map(mul, column_real[i], column_real[j])) + sum(map(mul, column_imag[i], column_imag[j]))
        imag = sum(map(mul, column_imag[i], column_real[j])) - sum(map(mul, column_real[i], column_imag[j]))
        sample = cround(real, imag, shift, 16)
        S[(i, j)] = sample
        if new:
            R[(i, j)] = sample
        else:
            old = R_old[(i, j)]
            R[(i, j)] = cround(decayed(old[0], dE) + ((mu * sample[0]) << 1),
                               decayed(old[1], dE) + ((mu * sample[1]) << 1), 16, 16)
    MR = max(R[(i, i)][0] for i in range(BINS))
    return {"PS": PS, "MS": MS, "Enew": E_new, "dE": dE, "blocks": blocks, "new": new, "S": S, "R": R, "MR": MR}


# subspace iteration

def subspace(R, B, E, delta):
    load = min(delta << E, 32767)
    Rp = [[None] * BINS for _ in range(BINS)]
    for i, j in STORED_ENTRIES:
        value = R[(i, j)]
        if i == j:
            value = (sat16(value[0] + load), value[1])
        Rp[i][j] = value
    for i in range(BINS):
        for j in range(BINS):
            if not is_stored(i, j):
                Rp[i][j] = conj(Rp[j][i])

    basis_real = [[B[j][k][0] for j in range(BINS)] for k in range(RANK)]
    basis_imag = [[B[j][k][1] for j in range(BINS)] for k in range(RANK)]
    W = []
    for i in range(BINS):
        row_real = [value[0] for value in Rp[i]]
        row_imag = [value[1] for value in Rp[i]]
        W_row = []
        for k in range(RANK):
            real = sum(map(mul, row_real, basis_real[k])) - sum(map(mul, row_imag, basis_imag[k]))
            imag = sum(map(mul, row_real, basis_imag[k])) + sum(map(mul, row_imag, basis_real[k]))
            W_row.append(cround(real, imag, 20, 16))
        W.append(W_row)
    return W


# modified Gram-Schmidt

def inner_product(q, v):
    real = 0
    imag = 0
    for q_n, v_n in zip(q, v):
        product = cmul_conj(q_n, v_n)
        real += product[0]
        imag += product[1]
    return cround(real, imag, 15, 16)


def project(v, q, pj):
    updated = []
    for q_n, v_n in zip(q, v):
        product = cmul(pj, q_n)
        updated.append(cround((v_n[0] << 15) - product[0], (v_n[1] << 15) - product[1], 15, 16))
    return updated


def project_out(v, columns):
    projections = []
    for q in columns:
        pj = inner_product(q, v)
        projections.append(pj)
        v = project(v, q, pj)
    return v, projections


def normalize(v, norm):
    m, s, _ = rsqrt(norm)
    return [(sat16(rnd(value[0] * m, s)), sat16(rnd(value[1] * m, s))) for value in v]


def energy(v):
    return accumulate(sum(magnitude2(value) for value in v))


def regular_column(norm_start, norm_before, pj):
    # Decided before the last projection's updates, from its coefficient. The
    # relative part covers the error of the estimate and keeps a column that
    # lost nearly all of its energy to the accepted ones from being taken.
    return norm_before - magnitude2(pj) >= DEGENERATE_FLOOR + (norm_start >> RELATIVE_FLOOR_SHIFT)


class Candidates:
    # The primary candidate follows the starting columns (F[:,k] first for
    # column k) and the backup comes down from F[:,31]. Each is kept projected
    # off every accepted column but the newest and is dropped under its floor.

    def __init__(self):
        self.primary = None
        self.backup = None
        self.next_primary = 0
        self.next_backup = BINS - 1

    def fresh(self, source):
        return {"source": source, "v": [DFT[n][source] for n in range(BINS)], "level": 0}

    def climb(self, candidate, columns, level, floor):
        while candidate["level"] < level:
            q = columns[candidate["level"]]
            candidate["v"] = project(candidate["v"], q, inner_product(q, candidate["v"]))
            candidate["level"] += 1
            if energy(candidate["v"]) < floor:
                return False
        return True

    def bring_up(self, columns, k):
        level = max(k - 1, 0)
        if self.primary is not None and self.primary["source"] < k:
            self.primary = None
        self.next_primary = max(self.next_primary, k)
        while self.primary is None or not self.climb(self.primary, columns, level, PRIMARY_FLOOR):
            if self.next_primary == self.next_backup:
                raise RuntimeError("candidate pools met")
            self.primary = self.fresh(self.next_primary)
            self.next_primary += 1
        while self.backup is None or not self.climb(self.backup, columns, level, BACKUP_FLOOR):
            if self.next_primary > self.next_backup:
                raise RuntimeError("candidate pools met")
            self.backup = self.fresh(self.next_backup)
            self.next_backup -= 1

    def take(self, columns, k):
        # the primary, unless the newest column leaves it less than TAKE_FLOOR
        choice = 0
        if k:
            v = self.primary["v"]
            if energy(v) - magnitude2(inner_product(columns[k - 1], v)) < TAKE_FLOOR:
                choice = 1
        if choice:
            candidate, self.backup = self.backup, None
        else:
            candidate, self.primary = self.primary, None
        return choice, candidate


def gram_schmidt(W):
    columns = []
    degenerate = []
    replacement = {}
    norms = []
    estimates = []
    projections = []
    candidates = Candidates()
    for k in range(RANK):
        # A column arrives shifted up until its largest part reaches 2^11,
        # which keeps the column's norm under 2^15 and gives a weak column the
        # precision of a strong one.
        v = [W[n][k] for n in range(BINS)]
        top = max(max(abs(value[0]), abs(value[1])) for value in v)
        arrival = max(0, 11 - msb(top)) if top else 0
        v = [(value[0] << arrival, value[1] << arrival) for value in v]
        norm_start = energy(v)
        v, column_projections = project_out(v, columns[:max(k - 1, 0)])
        norm_before = energy(v)
        candidates.bring_up(columns, k)
        pj = inner_product(columns[k - 1], v) if k else (0, 0)
        column_projections.append(pj)
        projections.append(column_projections)
        estimates.append(norm_before - magnitude2(pj))
        if regular_column(norm_start, norm_before, pj):
            if k:
                v = project(v, columns[k - 1], pj)
        else:
            degenerate.append(k)
            slot, candidate = candidates.take(columns, k)
            v = candidate["v"]
            if k:
                v = project(v, columns[k - 1], inner_product(columns[k - 1], v))
            replacement[k] = {"candidate": ("primary", "backup")[slot], "source": candidate["source"], "level": candidate["level"]}
        norm = energy(v)
        norms.append(norm)
        columns.append(normalize(v, norm))
    Q = [[columns[k][n] for k in range(RANK)] for n in range(BINS)]
    return {"Q": Q, "degenerate": degenerate, "replacement": replacement, "N": norms, "estimate": estimates,
            "projections": projections, "drawn": (candidates.next_primary, candidates.next_backup)}


def tail_cycles(replaced, lanes=4):
    # From the write of the last entry of q(k-1) to the write of the first
    # entry of q(k). The last dot batches of the column, the primary and the
    # backup leave in cycles 0 to 2, and the choice is known in cycle 10, when
    # a replacement's updates start over the column's own from cycle 7.
    first_update = 10 if replaced else 7
    last_update = first_update + BINS // lanes - 1
    rsqrt_start = last_update + 8
    return rsqrt_start + 12 + 3


# reference transform

REFERENCE_LOAD = 16


def ref_update(Bnew, Bold, cref, X, h, seen=()):
    # The new reference holds the record's measured bins at the hop's bins
    # and the old reference at the bins measured before, in the new basis:
    # the target T[a][k] = sum over the earlier bins of conj(Bnew) Bold cref
    # plus sum over the hop's bins of conj(Bnew) x, at 2^19 times the
    # reference's scale. With all four hop indices measured the basis is
    # orthonormal over the measured bins and T is the least-squares fit. Before
    # that it is solved with the Gram matrix of the new basis over the
    # measured bins, loaded lightly, so the reference reproduces what the
    # user measured there.
    earlier = [n for n in range(BINS) if n // HOP_BINS in seen and n // HOP_BINS != h]
    hop_bins = range(HOP_BINS * h, HOP_BINS * h + HOP_BINS)
    measured = sorted(set(earlier) | set(hop_bins))
    M = [[None] * RANK for _ in range(RANK)]
    for k in range(RANK):
        for l in range(RANK):
            real = 0
            imag = 0
            for n in earlier:
                product = cmul_conj(Bnew[n][k], Bold[n][l])
                real += product[0]
                imag += product[1]
            M[k][l] = cround(real, imag, 15, 16)
    solved = len(measured) < BINS
    G = L = r = None
    if solved:
        G = gram(Bnew, measured)
        A = [row[:] for row in G]
        for k in range(RANK):
            A[k][k] = (sat16(A[k][k][0] + REFERENCE_LOAD), 0)
        L, r, _ = cholesky(A, PIVOT_FLOOR)
    T = []
    cref_new = []
    for a, record in enumerate(X):
        row = []
        for k in range(RANK):
            real = 0
            imag = 0
            if cref is not None:
                for l in range(RANK):
                    product = cmul(M[k][l], cref[a][l])
                    real += product[0]
                    imag += product[1]
            real <<= 4
            imag <<= 4
            for n in hop_bins:
                product = cmul_conj(Bnew[n][k], record[n])
                real += product[0]
                imag += product[1]
            row.append((accumulate(real), accumulate(imag)))
        T.append(row)
        if solved:
            z = [cround(real, imag, 15, 16) for real, imag in row]
            _, c = substitute(L, r, z)
            cref_new.append([cround(value[0], value[1], 4, 12) for value in c])
        else:
            cref_new.append([cround(real, imag, 19, 12) for real, imag in row])
    return {"M": M, "solved": solved, "G": G, "L": L, "r": r, "cref": cref_new}


# configuration registers

def clamp_lambda(word):
    return min(max(word & 0x7FFF, 0x4000), 0x7FFF)


def clamp_eps(word):
    return max(word & 0x7FFF, 0x0100)


def clamp_delta(word):
    return max(word & 0x7FFF, 0x0008)


def slice_configs(words):
    configs = []
    for s in range(SLICES):
        lam, eps, delta = words[3 * s:3 * s + 3]
        configs.append({"lambda": clamp_lambda(lam), "eps": clamp_eps(eps), "delta": clamp_delta(delta)})
    return configs


RESET_CONFIG_WORDS = [LAMBDA_RESET, EPS_RESET, DELTA_RESET] * SLICES


# slice

class SliceModel:
    def __init__(self):
        self.users = [self.empty_user() for _ in range(LOCAL_USERS)]

    @staticmethod
    def empty_user():
        return {"valid": 0, "seen": (), "E": 0, "MR": 0, "R": None, "cref": None, "B": START_BASIS}

    def process_hop(self, local_user, hop_index, restart, Y, cfg):
        state = self.users[local_user]
        if restart:
            state["valid"] = 0
        valid = state["valid"]
        seen = tuple(state["seen"]) if valid else ()
        B_old = state["B"] if valid else START_BASIS
        cref_old = state["cref"] if valid else None

        fit_result = fit(B_old, Y, hop_index, cfg["eps"], cref_old, seen)
        align_result = align(fit_result["p"], fit_result["cq"])
        align_result.update(rho=fit_result["rho"], s_r=fit_result["s_r"], rho16=fit_result["rho16"],
                            P=fit_result["P"])
        before = {"valid": valid, "seen": seen, "E": state["E"], "MR": state["MR"],
                  "R": state["R"] if valid else None, "cref": cref_old, "B": B_old}
        empty = not any(value != (0, 0) for samples in Y for value in samples)

        # A join turns the run above onto the hop in the basis and the
        # covariance before the stitch, so the reference B cref turns with it.
        join_result = None if empty else join(B_old, Y, hop_index, cref_old, seen, fit_result["p"])
        R_old = state["R"]
        if join_result is not None:
            B_old = turn_basis(B_old, join_result["run"], join_result["w"])
            R_old = turn_covariance(R_old, join_result["run"], join_result["w"], seen)
            join_result.update(B=B_old, R=R_old)

        from_reference = seen if valid and hop_index not in seen else ()
        X = stitch(B_old, align_result["p"], Y, align_result["cprime"], hop_index, cref_old, from_reference)
        if empty:
            # An all-zero hop measures nothing: it gets its record, and the
            # user's state stays as it was.
            return {"local_user": local_user, "hop_index": hop_index, "restart": restart, "cfg": dict(cfg),
                    "Y": Y, "empty": True, "before": before, "fit": fit_result, "join": None, "align": align_result,
                    "X": X, "cov": None, "W": None, "gs": None, "ref": None, "cref": cref_old}
        cov_result = covariance(X, valid, state["E"], state["MR"], R_old, cfg["lambda"], hop_index, seen)
        measured = tuple(sorted(set(seen) | {hop_index}))

        W = subspace(cov_result["R"], B_old, cov_result["Enew"], cfg["delta"])
        gs_result = gram_schmidt(W)
        ref_result = ref_update(gs_result["Q"], B_old, cref_old, X, hop_index, seen)
        B_new = gs_result["Q"]
        cref_new = ref_result["cref"]

        state.update(valid=1, seen=measured, E=cov_result["Enew"], MR=cov_result["MR"], R=cov_result["R"],
                     cref=cref_new, B=B_new)
        return {"local_user": local_user, "hop_index": hop_index, "restart": restart, "cfg": dict(cfg),
                "Y": Y, "empty": False, "before": before, "fit": fit_result, "join": join_result,
                "align": align_result, "X": X, "cov": cov_result, "W": W, "gs": gs_result, "ref": ref_result,
                "cref": cref_new}


# stream formats

def to_field(value, bits):
    return value & ((1 << bits) - 1)


def from_field(field, bits):
    field &= (1 << bits) - 1
    if field >> (bits - 1):
        return field - (1 << bits)
    return field


def pack_sample(value):
    return (to_field(value[1], 12) << 12) | to_field(value[0], 12)


def unpack_sample(word):
    return (from_field(word, 12), from_field(word >> 12, 12))


def hop_tuser(user, hop_index, restart):
    return (restart << 7) | (hop_index << 5) | user


def hop_beats(user, hop_index, restart, Y):
    beats = []
    for k in range(HOP_BEATS):
        antenna = k >> 1
        data = 0
        for s in range(4):
            data |= pack_sample(Y[antenna][4 * (k & 1) + s]) << (24 * s)
        tuser = hop_tuser(user, hop_index, restart) if k == 0 else 0
        beats.append((data, tuser, int(k == HOP_BEATS - 1)))
    return beats


def hop_samples(beats):
    Y = [[None] * HOP_BINS for _ in range(ANTENNAS)]
    for k, (data, _, _) in enumerate(beats):
        for s in range(4):
            Y[k >> 1][4 * (k & 1) + s] = unpack_sample(data >> (24 * s))
    return Y


def record_beats(user, hop_index, X, status=0):
    tuser = (status << 7) | (hop_index << 5) | user
    beats = []
    for row in range(RECORD_BEATS):
        antenna = row >> 2
        data = 0
        for s in range(8):
            data |= pack_sample(X[antenna][8 * (row & 3) + s]) << (24 * s)
        beats.append((tuser, data))
    return beats


# memory images (unit bench aids)

def basis_rows(B):
    rows = []
    for n in range(BINS):
        for half in range(2):
            word = 0
            for entry in range(4):
                value = B[n][4 * half + entry]
                word |= ((to_field(value[1], 16) << 16) | to_field(value[0], 16)) << (32 * entry)
            rows.append(word)
    return rows


def covariance_rows(R, cref):
    rows = [0] * 256
    if R is not None:
        for (i, j), value in R.items():
            block = BLOCKS.index((i >> 3, j >> 3))
            row = 16 * block + 2 * (i & 7) + ((j & 7) >> 2)
            rows[row] |= ((to_field(value[1], 16) << 16) | to_field(value[0], 16)) << (32 * (j & 3))
    if cref is not None:
        for pair in range(ANTENNAS // 2):
            word = 0
            for e in range(2):
                for k in range(RANK):
                    word |= pack_sample(cref[2 * pair + e][k]) << (24 * (8 * e + k))
            for part in range(3):
                rows[160 + 3 * pair + part] = (word >> (128 * part)) & ((1 << 128) - 1)
    return rows


# spine

class TopModel:
    def __init__(self, config_words=None, keep_intermediates=False):
        self.configs = slice_configs(config_words if config_words is not None else RESET_CONFIG_WORDS)
        self.slices = [SliceModel() for _ in range(SLICES)]
        self.keep_intermediates = keep_intermediates
        self.pending_restart = [0] * USERS
        self.records = {user: [] for user in range(USERS)}
        self.current = []
        self.discarding = False
        self.malformed_count = 0
        self.hop_count = 0
        self.degenerate_count = 0

    def request_restart(self, user):
        self.pending_restart[user] = 1

    def feed(self, beats):
        new_records = {user: [] for user in range(USERS)}
        for beat in beats:
            data, tuser, last = beat
            if self.discarding:
                if last:
                    self.discarding = False
                continue
            self.current.append(beat)
            position = len(self.current) - 1
            if last:
                hop = self.current
                self.current = []
                if position == HOP_BEATS - 1:
                    record = self.process(hop)
                    new_records[record["user"]].append(record)
                else:
                    self.malformed_count += 1
            elif position == HOP_BEATS - 1:
                self.current = []
                self.discarding = True
                self.malformed_count += 1
        return new_records

    def process(self, beats):
        tuser = beats[0][1]
        user = tuser & 0x1F
        hop_index = (tuser >> 5) & 3
        restart = ((tuser >> 7) & 1) | self.pending_restart[user]
        self.pending_restart[user] = 0
        slice_index = user & 3
        result = self.slices[slice_index].process_hop(user >> 2, hop_index, restart, hop_samples(beats),
                                                      self.configs[slice_index])
        self.hop_count += 1
        if result["gs"] is not None:
            self.degenerate_count += len(result["gs"]["degenerate"])
        record = {"user": user, "hop_index": hop_index, "restart": restart, "X": result["X"],
                  "beats": record_beats(user, hop_index, result["X"])}
        if self.keep_intermediates:
            record["result"] = result
        self.records[user].append(record)
        return record
