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
parser.add_argument("--residual-ratio", type=int,
                    help="replace the model's RESIDUAL_RATIO, for the self-tests (0 turns the rule off)")
parser.add_argument("--chi2-by-subtraction", action="store_true",
                    help="subtract r[k] w[k] from chi2 in a downdate, for the self-tests")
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
if arguments.residual_ratio is not None:
    gm.RESIDUAL_RATIO = arguments.residual_ratio
if arguments.chi2_by_subtraction:
    gm.CHI2_FROM_RESIDUALS = False

# Limit of the specification's verification section: every status-0 track lies within this
# many standard deviations of the least-squares fit of the hits it keeps, in each parameter
LIMIT_SIGMA = 1.0

# The chi2 field (1/16, saturating at 65535) must lie within CHI2_ABSOLUTE plus
# CHI2_RELATIVE of the least-squares chi-square, both capped at the field's top
CHI2_ABSOLUTE = 3.0
CHI2_RELATIVE = 0.03
CHI2_CAP = 65535 / 16.0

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

# Populations in turn within each sector. The far populations move the track by up to SHIFT
# strips through its offset parameter, so a stereo hit moves by the cosine of its angle. An
# equal shift of every hit would not be a track in sectors that mix axial and stereo layers.
CYCLE = ["near", "near", "far hit", "two far hits", "missing far"]
POPULATIONS = ["near", "far hit", "two far hits", "missing far"]
FAR_RANGE = (20.0, 2000.0)
SHIFT = 2000.0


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


def make_candidate(rng, geometry, units, mask, outliers, far=(), shift=0.0):
    """A candidate of physical parameters in the sector's units, outliers of 8 to 40 sd and
    far hits of 20 to 2,000 strips, the track moved by up to shift strips."""
    k = geometry.constants
    while True:
        # the case generator's physical parameters, in this sector's units
        params = [value * base / unit for value, base, unit in zip(gc.draw_params(rng), gc.UNIT, units)]
        if shift:
            params[0] += gc.uniform(rng, -shift, shift) / units[0]
        x = []
        for i in range(gm.LAYERS):
            ideal = k.x0[i] + sum(k.H[i][j] * params[j] for j in range(gm.PARAMS)) / (1 << 14)
            spread = math.sqrt(max(geometry.sigma[i] ** 2 - 1.0 / 12.0, 0.0))
            position = ideal + spread * gc.truncated_gauss(rng, gc.NOISE_LIMIT)
            if i in outliers:
                sign = 1 if rng.random() < 0.5 else -1
                position += sign * gc.uniform(rng, *OUTLIER_RANGE) * geometry.sigma[i]
            if i in far:
                sign = 1 if rng.random() < 0.5 else -1
                position += sign * log_uniform(rng, *FAR_RANGE)
            x.append(gc.round_half_up(position))
        for i in range(gm.LAYERS):
            if not mask >> i & 1:
                x[i] = gc.below(rng, gc.STRIPS)
        if all(0 <= value < gc.STRIPS for value in x):
            return gm.Candidate(x, mask, geometry.sector)


def least_squares(k, candidate, hits):
    """Parameters and their standard deviations, in LSB, and the chi-square of the kept hits."""
    H = numpy.array(k.H, dtype=float) / (1 << 14)
    V = numpy.array(k.V, dtype=float)
    x = numpy.array([4.0 * (candidate.x[i] - k.x0[i]) for i in range(gm.LAYERS)])
    keep = [i for i in range(gm.LAYERS) if hits >> i & 1]
    A = H[keep]
    weight = 16.0 / V[keep]
    covariance = numpy.linalg.inv(A.T @ (A * weight[:, None]))
    p = covariance @ (A.T @ (weight * x[keep]))
    residual = x[keep] - A @ p
    return p, numpy.sqrt(numpy.diag(covariance)), float(weight @ (residual * residual))


def draw(rng, geometry, units, population, turn):
    """One candidate of a population; turn counts that population's candidates in the sector."""
    mask = 0xFF
    if population == "near":
        if turn % MISSING_SHARE == MISSING_SHARE - 1:
            mask &= ~(1 << gc.below(rng, gm.LAYERS))
        outliers = turn % 3
        allowed = [i for i in range(gm.LAYERS) if mask >> i & 1]
        chosen = gc.distinct_layers(rng, outliers, allowed) if outliers else []
        return make_candidate(rng, geometry, units, mask, chosen)

    if population == "missing far":
        mask &= ~(1 << gc.below(rng, gm.LAYERS))
        count = turn % 2
    else:
        count = 1 if population == "far hit" else 2
    allowed = [i for i in range(gm.LAYERS) if mask >> i & 1]
    far = gc.distinct_layers(rng, count, allowed)
    return make_candidate(rng, geometry, units, mask, [], far, SHIFT)


def measure(chunk):
    """Tracks of one chunk of sectors: (population, status, rejections, deviation in sigma,
    chi2 error, chi2 bound, hits if beyond a limit, differs between guards)."""
    rng = random.Random(SEED + chunk)
    results = []
    sectors = arguments.sectors // CHUNKS
    for index in range(sectors):
        number_of_sector = chunk * sectors + index
        geometry, units = make_sector(rng, number_of_sector % 128, PATTERNS[number_of_sector % len(PATTERNS)])
        k = geometry.constants
        turns = dict.fromkeys(POPULATIONS, 0)
        for number in range(arguments.per_sector):
            population = CYCLE[number % len(CYCLE)]
            candidate = draw(rng, geometry, units, population, turns[population])
            turns[population] += 1
            track = gm.fit_candidate(candidate, k, guard=arguments.guard)

            # compare with least squares
            deviation = None
            error = None
            bound = None
            if track.status == gm.STATUS_FITTED:
                try:
                    p, sigma, chi2 = least_squares(k, candidate, track.hits)
                    deviation = max(abs(track.p[j] - p[j]) / sigma[j] for j in range(gm.PARAMS))
                    bound = CHI2_ABSOLUTE + CHI2_RELATIVE * min(chi2, CHI2_CAP)
                    error = abs(min(track.chi2 / 16.0, CHI2_CAP) - min(chi2, CHI2_CAP))
                except numpy.linalg.LinAlgError:
                    # the kept hits do not determine the parameters, so no status-0 track can stand
                    deviation = math.inf
                    error = math.inf
                    bound = CHI2_ABSOLUTE

            # a status-0 track at the reset guard must be the same track at the study's guard
            differs = False
            if arguments.guard != gm.GUARD_RESET:
                other = gm.fit_candidate(candidate, k, guard=gm.GUARD_RESET)
                differs = other.status == gm.STATUS_FITTED and other != track

            beyond = None
            if deviation is not None and (deviation > LIMIT_SIGMA or error > bound):
                beyond = (geometry.kind, candidate.sector, candidate.mask, candidate.x, track.chi2)
            results.append((population, track.status, track.rejected, deviation, error, bound, beyond, differs))
    return results


def summary(name, entries, shown):
    """Print one population's figures; returns the entries beyond either limit."""
    guarded = sum(1 for entry in entries if entry[1] == gm.STATUS_GUARDED)
    print("%s: %d candidates, status 2 %d (%.1f%%)"
          % (name, len(entries), guarded, 100.0 * guarded / max(len(entries), 1)))
    print("  %-10s %9s %9s %9s %11s %9s" % ("rejections", "status 0", "over 1 sd", "worst sd", "chi2 error", "of bound"))
    for rejected in range(gm.MAX_REJECTIONS + 1):
        fitted = [entry for entry in entries if entry[1] == gm.STATUS_FITTED and entry[2] == rejected]
        over = sum(1 for entry in fitted if entry[3] > LIMIT_SIGMA)
        worst = max((entry[3] for entry in fitted), default=0.0)
        error = max((entry[4] for entry in fitted), default=0.0)
        share = max((entry[4] / entry[5] for entry in fitted), default=0.0)
        print("  %-10d %9d %9d %9.2f %11.2f %8.0f%%" % (rejected, len(fitted), over, worst, error, 100.0 * share))

    beyond = [entry for entry in entries if entry[6] is not None]
    beyond.sort(key=lambda entry: max(entry[3] / LIMIT_SIGMA, entry[4] / entry[5]), reverse=True)
    for entry in beyond[:shown]:
        pattern, sector, mask, x, chi2 = entry[6]
        print("  beyond a limit: %.2f sd, chi2 %.2f off (bound %.2f, field %d), %s sector %d, mask %02x, hits %s"
              % (entry[3], entry[4], entry[5], chi2, pattern, sector, mask, x))
    return beyond


def main():
    total = arguments.sectors * arguments.per_sector
    if arguments.sectors % CHUNKS:
        print("PRECISION FAIL: %d sectors do not split into %d chunks" % (arguments.sectors, CHUNKS))
        return 1
    print("Fitting %d candidates in %d sectors at GUARD %d with the model in %s"
          % (total, arguments.sectors, arguments.guard, arguments.model), flush=True)
    print("model rules: PRECISION_RATIO %d, D_FLOOR %d, CLAMP_GUARD %s, RESIDUAL_RATIO %d, CHI2_FROM_RESIDUALS %s"
          % (gm.PRECISION_RATIO, gm.D_FLOOR, gm.CLAMP_GUARD, gm.RESIDUAL_RATIO, gm.CHI2_FROM_RESIDUALS))
    print("limits: %.1f sd in each parameter, chi2 within %.1f + %.0f%% of least squares"
          % (LIMIT_SIGMA, CHI2_ABSOLUTE, 100.0 * CHI2_RELATIVE), flush=True)

    # fit the chunks
    chunks = []
    with Pool(arguments.jobs) as pool:
        for chunk in pool.imap(measure, range(CHUNKS)):
            chunks.append(chunk)
            if len(chunks) % 10 == 0:
                print("fitted %d of %d chunks" % (len(chunks), CHUNKS), flush=True)
    results = [entry for chunk in chunks for entry in chunk]
    if len(results) != total:
        print("PRECISION FAIL: %d tracks, expected %d" % (len(results), total))
        return 1

    # report each population
    for population in POPULATIONS:
        summary(population, [entry for entry in results if entry[0] == population], 3)
    beyond = summary("total", results, 5)
    worst = max((entry[3] for entry in results if entry[3] is not None), default=0.0)
    share = max((entry[4] / entry[5] for entry in results if entry[4] is not None), default=0.0)

    # compare the two guards
    failed = False
    differs = sum(1 for entry in results if entry[7])
    if arguments.guard != gm.GUARD_RESET:
        print("status-0 tracks at GUARD %d that differ from the track at GUARD %d: %d"
              % (gm.GUARD_RESET, arguments.guard, differs))
    if differs:
        print("PRECISION FAIL: %d status-0 tracks at GUARD %d differ at GUARD %d"
              % (differs, gm.GUARD_RESET, arguments.guard))
        failed = True

    # judge both limits
    over_sigma = sum(1 for entry in beyond if entry[3] > LIMIT_SIGMA)
    over_chi2 = sum(1 for entry in beyond if entry[4] > entry[5])
    if over_sigma:
        print("PRECISION FAIL: %d status-0 tracks beyond %.1f sd (worst %.2f)" % (over_sigma, LIMIT_SIGMA, worst))
        failed = True
    if over_chi2:
        print("PRECISION FAIL: %d status-0 tracks beyond the chi2 bound (worst %.0f%% of it)" % (over_chi2, 100.0 * share))
        failed = True
    if failed:
        return 1
    print("PRECISION PASS: every status-0 track within %.1f sd (worst %.2f) and the chi2 bound (worst %.0f%% of it)"
          % (LIMIT_SIGMA, worst, 100.0 * share))
    return 0


if __name__ == "__main__":
    sys.exit(main())
