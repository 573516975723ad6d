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
parser.add_argument("--sectors", type=int, default=4000)
parser.add_argument("--per-sector", type=int, default=250)
parser.add_argument("--jobs", type=int, default=8)
parser.add_argument("--guard", type=int, default=0,
                    help="GUARD of the fits (default 0; a status-0 track at any GUARD is the same track at 0)")
parser.add_argument("--precision-ratio", type=int,
                    help="replace the model's PRECISION_RATIO, for the self-tests (0 turns the rule off)")
parser.add_argument("--d-floor", type=int,
                    help="replace the model's D_FLOOR, for the self-tests (0 turns the floor off)")
parser.add_argument("--no-clamp-guard", action="store_true",
                    help="turn the model's clamped-gain rule off, for the self-tests")
arguments = parser.parse_args() if __name__ == "__main__" else parser.parse_args([])

sys.path.insert(0, arguments.model)

import gen_cases as gc  # noqa: E402
import gtf_model as gm  # noqa: E402

if arguments.precision_ratio is not None:
    gm.PRECISION_RATIO = arguments.precision_ratio
if arguments.d_floor is not None:
    gm.D_FLOOR = arguments.d_floor
if arguments.no_clamp_guard:
    gm.CLAMP_GUARD = False

# Limit of the specification's verification section: every status-0 track lies within this
# many standard deviations of the least-squares fit of the hits it keeps, in each parameter
LIMIT_SIGMA = 1.0

SEED = 20261225
CHUNKS = 40

# Sectors of three stereo patterns, drawn in turn: four axial layers (even) and four stereo
# layers (odd, alternating sign), so that the axial view keeps one degree of freedom for three
# parameters and a removal there leaves the other axial layers almost determined; eight
# stereo layers of alternating sign; and five axial layers with three stereo layers at
# places drawn for the sector. Stereo angles run from 0.05 to 0.15 rad. Each parameter's
# unit is its base unit times a factor from 1/2 to 4 (log-uniform by sector), so that the
# sectors' H columns, and the resolution of p against its standard deviation, spread as
# real geometries do. Hit errors run from 0.3 to 4 strips (log-uniform by sector, within
# 25% by layer).
PATTERNS = ["axial-stereo", "all-stereo", "three-stereo"]
UNITS = [0.267, 0.27, 0.6, 0.238, 0.3]
UNIT_LOW = 0.5
UNIT_HIGH = 4.0
ANGLE_LOW = 0.05
ANGLE_HIGH = 0.15
Z_JITTER = 2.0
SIGMA_LOW = 0.3
SIGMA_HIGH = 4.0
SIGMA_SPREAD = 0.25
OUTLIER_RANGE = (8.0, 40.0)
SD_MIN_LSB = 3
MISSING_SHARE = 4


def log_uniform(rng, low, high):
    return math.exp(gc.uniform(rng, math.log(low), math.log(high)))


def stereo_layers(rng, pattern):
    if pattern == "axial-stereo":
        return [1, 3, 5, 7]
    if pattern == "all-stereo":
        return list(range(gm.LAYERS))
    return sorted(gc.distinct_layers(rng, 3, list(range(gm.LAYERS))))


def make_sector(rng, sector, pattern):
    """Constants of one sector, redrawn until every value fits 18 bits."""
    while True:
        scale = log_uniform(rng, SIGMA_LOW, SIGMA_HIGH)
        units = [unit * log_uniform(rng, UNIT_LOW, UNIT_HIGH) for unit in UNITS]
        angle = gc.uniform(rng, ANGLE_LOW, ANGLE_HIGH)
        stereo = stereo_layers(rng, pattern)
        angles = [angle * (-1) ** stereo.index(i) if i in stereo else 0.0 for i in range(gm.LAYERS)]
        z = sorted(gc.LAYER_Z[i] + gc.uniform(rng, -Z_JITTER, Z_JITTER) for i in range(gm.LAYERS))
        sigma = [scale * gc.uniform(rng, 1.0 - SIGMA_SPREAD, 1.0 + SIGMA_SPREAD) for _ in range(gm.LAYERS)]
        try:
            H = []
            for i in range(gm.LAYERS):
                t = (z[i] - gc.Z_CENTRE) / gc.Z_HALF
                along = math.sin(angles[i]) / gc.STEREO
                basis = [math.cos(angles[i]), math.cos(angles[i]) * t,
                         math.cos(angles[i]) * (t * t - 1.0 / 3.0), along, along * t]
                H.append([gc.checked18(gc.round_half_up(basis[j] * units[j] * (1 << 14)), "H")
                          for j in range(gm.PARAMS)])
            V = [gc.checked18(gc.round_half_up(s * s * 256), "V") for s in sigma]
            C_exact, M_exact = gc.fit_matrices(H, V)
            M = [[gc.checked18(gc.round_half_up(M_exact[j][i] * (1 << 16)), "M") for i in range(gm.LAYERS)]
                 for j in range(gm.PARAMS)]
            C = {(a, b): gc.checked18(gc.round_half_up(C_exact[a][b] * 256), "C") for a, b in gm.C_PAIRS}
        except (ValueError, ZeroDivisionError):
            continue
        # the limit holds for sectors whose parameters the formats resolve
        if min(C[(a, a)] for a in range(gm.PARAMS)) < 16 * SD_MIN_LSB * SD_MIN_LSB:
            continue
        centre = gc.SECTOR_STRIPS * sector + gc.SECTOR_STRIPS // 2
        x0 = [centre + gc.below(rng, 13) - 6 for _ in range(gm.LAYERS)]
        total_sigma = [math.sqrt(v / 256.0) for v in V]
        constants = gm.SectorConstants(x0, V, M, H, C, sector)
        return gc.Geometry(sector, pattern, stereo, total_sigma, constants), units


def make_candidate(rng, geometry, units, mask, outliers):
    """A candidate of physical parameters in the sector's units, outliers of 8 to 40 sd."""
    k = geometry.constants
    while True:
        # the case generator's physical parameters, in this sector's units
        params = [value * base / unit for value, base, unit in zip(gc.draw_params(rng), gc.UNIT, units)]
        x = []
        for i in range(gm.LAYERS):
            ideal = k.x0[i] + sum(k.H[i][j] * params[j] for j in range(gm.PARAMS)) / (1 << 14)
            spread = math.sqrt(max(geometry.sigma[i] ** 2 - 1.0 / 12.0, 0.0))
            position = ideal + spread * gc.truncated_gauss(rng, gc.NOISE_LIMIT)
            if i in outliers:
                sign = 1 if rng.random() < 0.5 else -1
                position += sign * gc.uniform(rng, *OUTLIER_RANGE) * geometry.sigma[i]
            x.append(gc.round_half_up(position))
        for i in range(gm.LAYERS):
            if not mask >> i & 1:
                x[i] = gc.below(rng, gc.STRIPS)
        if all(0 <= value < gc.STRIPS for value in x):
            return gm.Candidate(x, mask, geometry.sector)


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
    """Tracks of one chunk of sectors: (status, rejections, deviation in sigma, hits if beyond the limit)."""
    rng = random.Random(SEED + chunk)
    results = []
    sectors = arguments.sectors // CHUNKS
    for index in range(sectors):
        number_of_sector = chunk * sectors + index
        geometry, units = make_sector(rng, number_of_sector % 128, PATTERNS[number_of_sector % len(PATTERNS)])
        k = geometry.constants
        for number in range(arguments.per_sector):
            outliers = number % 3
            mask = 0xFF
            if number % MISSING_SHARE == MISSING_SHARE - 1:
                mask &= ~(1 << gc.below(rng, gm.LAYERS))
            allowed = [i for i in range(gm.LAYERS) if mask >> i & 1]
            chosen = gc.distinct_layers(rng, outliers, allowed) if outliers else []
            candidate = make_candidate(rng, geometry, units, mask, chosen)
            track = gm.fit_candidate(candidate, k, guard=arguments.guard)
            deviation = None
            if track.status == gm.STATUS_FITTED:
                try:
                    p, sigma = least_squares(k, candidate, track.hits)
                    deviation = max(abs(track.p[j] - p[j]) / sigma[j] for j in range(gm.PARAMS))
                except numpy.linalg.LinAlgError:
                    # the kept hits do not determine the parameters, so no status-0 track can stand
                    deviation = math.inf
            # a status-0 track at the reset guard must be the same track at the study's guard
            differs = False
            if arguments.guard != gm.GUARD_RESET:
                other = gm.fit_candidate(candidate, k, guard=gm.GUARD_RESET)
                differs = other.status == gm.STATUS_FITTED and other != track
            beyond = (geometry.kind, candidate.sector, candidate.x) if deviation is not None and deviation > LIMIT_SIGMA else None
            results.append((track.status, track.rejected, deviation, beyond, differs))
    return results


def main():
    total = arguments.sectors * arguments.per_sector
    if arguments.sectors % CHUNKS:
        print("PRECISION FAIL: %d sectors do not split into %d chunks" % (arguments.sectors, CHUNKS))
        return 1
    print("Fitting %d candidates in %d sectors at GUARD %d with the model in %s"
          % (total, arguments.sectors, arguments.guard, arguments.model), flush=True)
    print("model rules: PRECISION_RATIO %d, D_FLOOR %d, CLAMP_GUARD %s"
          % (gm.PRECISION_RATIO, gm.D_FLOOR, gm.CLAMP_GUARD))
    with Pool(arguments.jobs) as pool:
        chunks = pool.map(measure, range(CHUNKS))
    results = [entry for chunk in chunks for entry in chunk]
    if len(results) != total:
        print("PRECISION FAIL: %d tracks, expected %d" % (len(results), total))
        return 1

    guarded = sum(1 for entry in results if entry[0] == gm.STATUS_GUARDED)
    print("status 2: %d of %d (%.1f%%)" % (guarded, total, 100.0 * guarded / total))
    print("%-12s %8s %10s %10s %8s" % ("rejections", "status 0", "over 1 sd", "over 3 sd", "worst"))
    worst_all = 0.0
    for rejected in range(3):
        deviations = [entry[2] for entry in results if entry[0] == gm.STATUS_FITTED and entry[1] == rejected]
        worst = max(deviations, default=0.0)
        worst_all = max(worst_all, worst)
        over1 = sum(1 for d in deviations if d > 1.0)
        over3 = sum(1 for d in deviations if d > 3.0)
        share = (lambda n: 100.0 * n / len(deviations)) if deviations else (lambda n: 0.0)
        print("%-12d %8d %9.2f%% %9.3f%% %8.2f" % (rejected, len(deviations), share(over1), share(over3), worst))

    failed = False
    differs = sum(1 for entry in results if entry[4])
    if arguments.guard != gm.GUARD_RESET:
        print("status-0 tracks at GUARD %d that differ from the track at GUARD %d: %d"
              % (gm.GUARD_RESET, arguments.guard, differs))
    if differs:
        print("PRECISION FAIL: %d status-0 tracks at GUARD %d differ at GUARD %d"
              % (differs, gm.GUARD_RESET, arguments.guard))
        failed = True

    beyond = sorted(((entry[2], entry[3]) for entry in results if entry[3] is not None), reverse=True)
    for deviation, (pattern, sector, x) in beyond[:5]:
        print("  beyond the limit: %.2f sd, %s sector %d, hits %s" % (deviation, pattern, sector, x))
    if beyond:
        print("PRECISION FAIL: %d status-0 tracks beyond %.1f sd (worst %.2f)" % (len(beyond), LIMIT_SIGMA, worst_all))
        failed = True
    if failed:
        return 1
    print("PRECISION PASS: every status-0 track within %.1f sd (worst %.2f)" % (LIMIT_SIGMA, worst_all))
    return 0


if __name__ == "__main__":
    sys.exit(main())
