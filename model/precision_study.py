#!/usr/bin/env python3
"""Precision of fitted tracks against least squares"""

import argparse
import math
import os
import random
import sys
from multiprocessing import Pool

import numpy

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--model", default=os.path.dirname(os.path.abspath(__file__)),
                    help="folder of the fit model to measure (default: this one)")
parser.add_argument("--sectors", type=int, default=400)
parser.add_argument("--per-sector", type=int, default=500)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--precision-ratio", type=int,
                    help="replace the model's PRECISION_RATIO, for the self-test (0 turns the rule off)")
arguments = parser.parse_args() if __name__ == "__main__" else parser.parse_args([])

sys.path.insert(0, arguments.model)

import gen_cases as gc  # noqa: E402
import gtf_model as gm  # noqa: E402

if arguments.precision_ratio is not None:
    gm.PRECISION_RATIO = arguments.precision_ratio

# Limit of the specification's verification section: every status-0 track lies within this
# many standard deviations of the least-squares fit of the hits it keeps, in each parameter
LIMIT_SIGMA = 1.0

SEED = 20261225
CHUNKS = 40

# Four axial layers (even) and four stereo layers (odd, alternating sign), so that the axial
# view keeps one degree of freedom for three parameters and a removal there leaves the other
# axial layers almost determined. Hit errors run from 0.3 to 4 strips.
UNITS = [0.267, 0.27, 0.6, 0.238, 0.3]
Z_JITTER = 2.0
SIGMA_LOW = 0.3
SIGMA_HIGH = 4.0
SIGMA_SPREAD = 0.15
MISSING_SHARE = 4


def make_sector(rng, sector):
    """Constants of one sector, redrawn until every value fits 18 bits."""
    while True:
        scale = math.exp(gc.uniform(rng, math.log(SIGMA_LOW), math.log(SIGMA_HIGH)))
        angles = [0.0 if i % 2 == 0 else gc.STEREO * (1 if i % 4 == 3 else -1) for i in range(gm.LAYERS)]
        z = sorted(gc.LAYER_Z[i] + gc.uniform(rng, -Z_JITTER, Z_JITTER) for i in range(gm.LAYERS))
        sigma = [scale * gc.uniform(rng, 1.0 - SIGMA_SPREAD, 1.0 + SIGMA_SPREAD) for _ in range(gm.LAYERS)]
        try:
            H = []
            for i in range(gm.LAYERS):
                t = (z[i] - gc.Z_CENTRE) / gc.Z_HALF
                along = math.sin(angles[i]) / gc.STEREO
                basis = [math.cos(angles[i]), math.cos(angles[i]) * t,
                         math.cos(angles[i]) * (t * t - 1.0 / 3.0), along, along * t]
                H.append([gc.checked18(gc.round_half_up(basis[j] * UNITS[j] * (1 << 14)), "H")
                          for j in range(gm.PARAMS)])
            V = [gc.round_half_up(s * s * 256) for s in sigma]
            C_exact, M_exact = gc.fit_matrices(H, V)
            M = [[gc.checked18(gc.round_half_up(M_exact[j][i] * (1 << 16)), "M") for i in range(gm.LAYERS)]
                 for j in range(gm.PARAMS)]
            C = {(a, b): gc.checked18(gc.round_half_up(C_exact[a][b] * 256), "C") for a, b in gm.C_PAIRS}
        except ValueError:
            continue
        centre = gc.SECTOR_STRIPS * sector + gc.SECTOR_STRIPS // 2
        x0 = [centre + gc.below(rng, 13) - 6 for _ in range(gm.LAYERS)]
        total_sigma = [math.sqrt(v / 256.0) for v in V]
        constants = gm.SectorConstants(x0, V, M, H, C, sector)
        return gc.Geometry(sector, "axial-stereo", [], total_sigma, constants)


def least_squares(k, candidate, hits):
    """Parameters and their standard deviations, in LSB, from the kept hits."""
    H = numpy.array(k.H, dtype=float) / (1 << 14)
    V = numpy.array(k.V, dtype=float)
    x = numpy.array([4.0 * (candidate.x[i] - k.x0[i]) for i in range(gm.LAYERS)])
    keep = [i for i in range(gm.LAYERS) if hits >> i & 1]
    A = H[keep]
    weight = 16.0 / V[keep]
    covariance = numpy.linalg.inv(A.T @ (A * weight[:, None]))
    p = covariance @ (A.T @ (weight * x[keep]))
    return p, numpy.sqrt(numpy.diag(covariance))


def measure(chunk):
    """Tracks of one chunk of sectors: (status, rejections, deviation in sigma, sector scale)."""
    rng = random.Random(SEED + chunk)
    results = []
    sectors = arguments.sectors // CHUNKS
    for index in range(sectors):
        geometry = make_sector(rng, (chunk * sectors + index) % 128)
        k = geometry.constants
        for number in range(arguments.per_sector):
            outliers = number % 3
            mask = 0xFF
            if number % MISSING_SHARE == MISSING_SHARE - 1:
                mask &= ~(1 << gc.below(rng, gm.LAYERS))
            allowed = [i for i in range(gm.LAYERS) if mask >> i & 1]
            chosen = gc.distinct_layers(rng, outliers, allowed) if outliers else []
            candidate = gc.make_candidate(rng, geometry, mask, chosen, True)
            track = gm.fit_candidate(candidate, k)
            deviation = None
            if track.status == gm.STATUS_FITTED:
                p, sigma = least_squares(k, candidate, track.hits)
                deviation = max(abs(track.p[j] - p[j]) / sigma[j] for j in range(gm.PARAMS))
            results.append((track.status, track.rejected, deviation, candidate, k.V))
    return [(s, r, d, c.x if d is not None and d > LIMIT_SIGMA else None) for s, r, d, c, _ in results]


def main():
    total = arguments.sectors * arguments.per_sector
    print("Fitting %d candidates in %d sectors with the model in %s" % (total, arguments.sectors, arguments.model),
          flush=True)
    with Pool(arguments.jobs) as pool:
        chunks = pool.map(measure, range(CHUNKS))
    results = [entry for chunk in chunks for entry in chunk]
    if len(results) != total:
        print("PRECISION FAIL: %d tracks, expected %d" % (len(results), total))
        return 1

    guarded = sum(1 for status, _, _, _ in results if status == gm.STATUS_GUARDED)
    print("status 2: %d of %d (%.1f%%)" % (guarded, total, 100.0 * guarded / total))
    print("%-12s %8s %10s %10s %8s" % ("rejections", "status 0", "over 1 sd", "over 3 sd", "worst"))
    worst_all = 0.0
    for rejected in range(3):
        deviations = [d for status, count, d, _ in results if status == gm.STATUS_FITTED and count == rejected]
        worst = max(deviations, default=0.0)
        worst_all = max(worst_all, worst)
        over1 = sum(1 for d in deviations if d > 1.0)
        over3 = sum(1 for d in deviations if d > 3.0)
        share = (lambda n: 100.0 * n / len(deviations)) if deviations else (lambda n: 0.0)
        print("%-12d %8d %9.2f%% %9.3f%% %8.2f" % (rejected, len(deviations), share(over1), share(over3), worst))

    beyond = [(d, x) for _, _, d, x in results if d is not None and d > LIMIT_SIGMA]
    for deviation, x in beyond[:5]:
        print("  beyond the limit: %.2f sd, hits %s" % (deviation, x))
    if beyond:
        print("PRECISION FAIL: %d status-0 tracks beyond %.1f sd (worst %.2f)" % (len(beyond), LIMIT_SIGMA, worst_all))
        return 1
    print("PRECISION PASS: every status-0 track within %.1f sd (worst %.2f)" % (LIMIT_SIGMA, worst_all))
    return 0


if __name__ == "__main__":
    sys.exit(main())
