#!/usr/bin/env python3
# Floating-point figures of runs/static-channel.rst: the hop arithmetic of the
# plan without rounding, with the fit pulled toward zero (as designed) or toward
# the aligned reference (attempt B), on the tracked basis or on a fixed basis
# that spans the channel's paths.
#
#   python3 runs/static_channel_float.py [hops]

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from static_channel_attempts import read_channel  # noqa: E402

BINS = 32
RANK = 8
EPS = 1 / 64
LAMBDA = 0x7800 / 32768
DELTA = 1 / 512
PATHS = {"static_flat": [0.0], "static_multipath": [0.0, 2.3, 5.1]}

bins = np.arange(BINS)
DFT = np.exp(-2j * np.pi * np.outer(bins, bins) / BINS) / np.sqrt(BINS)


def gram_schmidt(W):
    Q = np.zeros_like(W)
    used = set()
    for k in range(RANK):
        v = W[:, k].copy()
        start = np.linalg.norm(v) ** 2
        for j in range(k):
            v -= (Q[:, j].conj() @ v) * Q[:, j]
        if np.linalg.norm(v) ** 2 < start / 256:
            # replaced by the lowest unused DFT column that keeps 1/16 of its norm
            for j in range(BINS):
                if j in used:
                    continue
                v = DFT[:, j].copy()
                for i in range(k):
                    v -= (Q[:, i].conj() @ v) * Q[:, i]
                if np.linalg.norm(v) ** 2 > 1 / 16:
                    used.add(j)
                    break
        Q[:, k] = v / np.linalg.norm(v)
    return Q


def run(channel, toward_reference, fixed_basis, hops, delays):
    basis = DFT[:, :RANK].copy()
    if fixed_basis:
        paths = np.stack([np.exp(-2j * np.pi * bins * d / BINS) for d in delays], 1)
        basis, _ = np.linalg.qr(np.concatenate([paths, DFT[:, 1:RANK + 1 - len(delays)]], 1))
    reference = None
    R = None
    figures = []
    for hop in range(hops):
        h = hop % 4
        measured = slice(8 * h, 8 * h + 8)
        y = channel[:, measured]
        rows = basis[measured, :]
        loaded = rows.conj().T @ rows + EPS * np.eye(RANK)
        z = y @ rows.conj()
        if toward_reference and reference is not None:
            rho = np.sum(reference.conj() * z)
            p = np.conj(rho) / abs(rho)
            c = np.linalg.solve(loaded, (p * z + EPS * reference).T).T
        else:
            c = np.linalg.solve(loaded, z.T).T
            p = 1.0
            if reference is not None:
                rho = np.sum(reference.conj() * c)
                p = np.conj(rho) / abs(rho)
            c = p * c
        X = c @ basis.T
        X[:, measured] = p * y
        S = X.T @ X.conj()
        R = S if R is None else LAMBDA * R + (1 - LAMBDA) * S
        if fixed_basis:
            reference = c
        else:
            W = (R + DELTA * np.max(np.diag(R).real) * np.eye(BINS)) @ basis
            new_basis = gram_schmidt(W)
            reference = c @ (new_basis.conj().T @ basis).T
            basis = new_basis
        unmeasured = [n for n in range(BINS) if not 8 * h <= n < 8 * h + 8]
        xs = X[:, unmeasured]
        ys = channel[:, unmeasured]
        common = np.sum(xs.conj() * ys)
        error = np.sum(abs(xs * common / abs(common) - ys) ** 2) / np.sum(abs(ys) ** 2)
        outside = np.sum(abs(channel - channel @ (basis @ basis.conj().T).T) ** 2) / np.sum(abs(channel) ** 2)
        figures.append((np.angle(p), 10 * np.log10(error), 10 * np.log10(outside + 1e-30)))
    return figures


def main():
    hops = int(sys.argv[1]) if len(sys.argv) > 1 else 12
    for case in ("static_flat", "static_multipath"):
        channel = np.array([[complex(i, q) for i, q in row] for row in read_channel(case)]) / 2048
        print(f"{case}, {hops} hops: turn in rad / error of the 24 expanded bins in dB, by record")
        for toward_reference in (False, True):
            for fixed_basis in (False, True):
                name = ("toward the reference" if toward_reference else "toward zero") + \
                       (", fixed basis" if fixed_basis else ", tracked basis")
                figures = run(channel, toward_reference, fixed_basis, hops, PATHS[case])
                tail = figures[4:]
                print(f"  {name:38s} records 5 on: |turn| <= {max(abs(t) for t, _, _ in tail):.3f}, "
                      f"error <= {max(e for _, e, _ in tail):+.1f} dB, channel outside the basis at the end "
                      f"{figures[-1][2]:+.1f} dB")
                print("    " + " ".join(f"{t:+.2f}/{e:+.1f}" for t, e, _ in figures))


if __name__ == "__main__":
    main()
