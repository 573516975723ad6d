#!/usr/bin/env python3
"""Precision of fitted tracks against least squares"""

import argparse
import math
import os
import random
import sys
from collections import namedtuple
from multiprocessing import Pool

# One BLAS thread in each worker, so that --jobs is the whole load on the machine
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy  # noqa: E402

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
                    help="turn the model's clamp rule off, for the self-tests")
parser.add_argument("--residual-limit", type=int,
                    help="replace the model's RESIDUAL_LIMIT, for the self-tests (0 turns the rule off)")
parser.add_argument("--dx-limit", type=int,
                    help="replace the model's DX_LIMIT, for the self-tests (0 turns the rule off)")
parser.add_argument("--chi2-by-subtraction", action="store_true",
                    help="subtract r[k] w[k] from chi2 in a downdate, for the self-tests")
arguments = parser.parse_args() if __name__ == "__main__" else parser.parse_args([])

sys.path.insert(0, arguments.model)

import gen_cases as gc  # noqa: E402
import gtf_model as gm  # noqa: E402

# model rules before the self-tests' changes
RULES = ["PRECISION_RATIO", "D_FLOOR", "CLAMP_GUARD", "RESIDUAL_LIMIT", "DX_LIMIT", "CHI2_FROM_RESIDUALS"]
MODEL_RULES = {name: getattr(gm, name) for name in RULES}

if arguments.precision_ratio is not None:
    gm.PRECISION_RATIO = arguments.precision_ratio
if arguments.d_floor is not None:
    gm.D_FLOOR = arguments.d_floor
if arguments.no_clamp_guard:
    gm.CLAMP_GUARD = False
if arguments.residual_limit is not None:
    gm.RESIDUAL_LIMIT = arguments.residual_limit
if arguments.dx_limit is not None:
    gm.DX_LIMIT = arguments.dx_limit
if arguments.chi2_by_subtraction:
    gm.CHI2_FROM_RESIDUALS = False

STUDY_RULES = {name: getattr(gm, name) for name in RULES}
CHANGED = STUDY_RULES != MODEL_RULES

# Limits of the specification's verification section
LIMIT_SIGMA = 1.0

# The chi2 field (1/16, saturating at 65535) must lie within CHI2_ABSOLUTE plus CHI2_ROOT times
# the square root of the least-squares chi-square, both capped at the field's top. With r kept
# to a quarter strip this holds only where every hit error is half a strip or more, so the
# study judges chi2 in sectors whose V are all CHI2_V_MIN or more and reports it elsewhere.
CHI2_ABSOLUTE = 1.0
CHI2_ROOT = 1.0
CHI2_CAP = 65535 / 16.0
CHI2_V_MIN = 64

SEED = 20261225
CHUNKS = 40

# Sectors of three stereo patterns, drawn in turn: four axial layers (even) and four stereo
# layers (odd, alternating sign), so that the axial view keeps one degree of freedom for three
# parameters and a removal there leaves the other axial layers almost determined; eight
# stereo layers of alternating sign; and five axial layers with three stereo layers at
# places drawn for the sector. Stereo angles run from 0.05 to 0.15 rad.
#
# Three sectors in four (3,000) take each parameter's unit as its base unit times a factor
# from 1/2 to 4 and hit errors from 0.3 to 4 strips (log-uniform by sector, within 25% by
# layer), so that the resolution of p against its standard deviation spreads as real
# geometries do. Every fourth sector (1,000) lies at the resolution edge: each unit is scaled
# so that its C[a][a] lands between 145 and 180, and each layer's hit error is drawn from 0.5
# to 0.6 strip in one such sector (V of 64 to 92, chi2 judged) and from 0.25 to 0.5 strip in
# the next (chi2 reported). A sector with a C[a][a] below 144 is drawn again.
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
SD_MIN_LSB = 3
EDGE_EVERY = 4
EDGE_C = (145.0, 180.0)
EDGE_SIGMA_JUDGED = (0.5, 0.6)
EDGE_SIGMA_FINE = (0.25, 0.5)

# Populations in turn, ten candidates at a time in each sector (1,000,000 in all):
#   near (300,000): tracks within about 35 strips of x0, with none, one and two outliers of
#     8 to 40 sd in turn, one in eight with a missing layer and one in eight with two
#   far hit (200,000): one hit moved 20 to 2,000 strips off the track (log-uniform), and the
#     track moved up to 2,000 strips from x0
#   two far hits (100,000): the same with two hits moved
#   missing far (200,000): one and two missing layers in turn, the track moved up to 2,000
#     strips from x0, and one more hit moved 20 to 2,000 strips in every other pair
#   whole range (200,000): the track moved anywhere in the 14-bit strip range, so that most
#     reach the dx rule and many clamp p in the full fit, in turn clean, with one outlier,
#     with one far hit and with a missing layer
# A missing layer's strip is drawn anywhere in the range.
# A track moves through its offset parameter, so a stereo hit moves by the cosine of its
# angle. An equal shift of every hit would not be a track where axial and stereo layers mix.
# THRESH takes each value of THRESHOLDS in turn within each population.
CYCLE = ["near", "far hit", "near", "missing far", "whole range",
         "near", "far hit", "two far hits", "missing far", "whole range"]
POPULATIONS = ["near", "far hit", "two far hits", "missing far", "whole range"]
THRESHOLDS = [0, 144, 1600, 16000, 65535]
OUTLIER_RANGE = (8.0, 40.0)
FAR_RANGE = (20.0, 2000.0)
SHIFT = 2000.0
MISSING_SHARE = 8
SECTOR_KINDS = ["regular", "edge, 0.5 to 0.6 strip", "edge, 0.25 to 0.5 strip"]

Result = namedtuple("Result", "population kind missing thresh status rejected deviation error bound judged beyond "
                   "own differs")


def chi2_bound(chi2_ls):
    return CHI2_ABSOLUTE + CHI2_ROOT * math.sqrt(min(chi2_ls, CHI2_CAP))


def log_uniform(rng, low, high):
    return math.exp(gc.uniform(rng, math.log(low), math.log(high)))


def stereo_layers(rng, pattern):
    if pattern == "axial-stereo":
        return [1, 3, 5, 7]
    if pattern == "all-stereo":
        return list(range(gm.LAYERS))
    return sorted(gc.distinct_layers(rng, 3, list(range(gm.LAYERS))))


def quantized(units, angles, z, sigma):
    """H, V, M and C of a layout, and the exact C. Raises ValueError where a value does not
    fit 18 bits."""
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
    return H, V, M, C, C_exact


def make_sector(rng, number):
    """Constants of the study's sector number, redrawn until every value fits 18 bits and
    the formats resolve every parameter."""
    pattern = PATTERNS[number % len(PATTERNS)]
    edge = number % EDGE_EVERY == EDGE_EVERY - 1
    band = EDGE_SIGMA_JUDGED if number // EDGE_EVERY % 2 == 0 else EDGE_SIGMA_FINE
    while True:
        units = [unit * log_uniform(rng, UNIT_LOW, UNIT_HIGH) for unit in UNITS]
        angle = gc.uniform(rng, ANGLE_LOW, ANGLE_HIGH)
        stereo = stereo_layers(rng, pattern)
        angles = [angle * (-1) ** stereo.index(i) if i in stereo else 0.0 for i in range(gm.LAYERS)]
        z = sorted(gc.LAYER_Z[i] + gc.uniform(rng, -Z_JITTER, Z_JITTER) for i in range(gm.LAYERS))
        if edge:
            sigma = [gc.uniform(rng, *band) for _ in range(gm.LAYERS)]
            targets = [gc.uniform(rng, *EDGE_C) for _ in range(gm.PARAMS)]
        else:
            scale = log_uniform(rng, SIGMA_LOW, SIGMA_HIGH)
            sigma = [scale * gc.uniform(rng, 1.0 - SIGMA_SPREAD, 1.0 + SIGMA_SPREAD) for _ in range(gm.LAYERS)]
        try:
            H, V, M, C, C_exact = quantized(units, angles, z, sigma)
            if edge:
                # scale each unit to bring its C[a][a] to the target
                units = [unit * math.sqrt(float(C_exact[a][a]) * 256 / target)
                         for a, (unit, target) in enumerate(zip(units, targets))]
                H, V, M, C, C_exact = quantized(units, angles, z, sigma)
        except (ValueError, ZeroDivisionError):
            continue
        if min(C[(a, a)] for a in range(gm.PARAMS)) < 16 * SD_MIN_LSB * SD_MIN_LSB:
            continue

        sector = number % 128
        centre = gc.SECTOR_STRIPS * sector + gc.SECTOR_STRIPS // 2
        x0 = [centre + gc.below(rng, 13) - 6 for _ in range(gm.LAYERS)]
        total_sigma = [math.sqrt(v / 256.0) for v in V]
        constants = gm.SectorConstants(x0, V, M, H, C, sector)
        recipe = "study sector %d (%s%s, hit errors %.2f to %.2f strip, V %d to %d, C[a][a] %s)" % (
            number, pattern, ", edge" if edge else "", min(total_sigma), max(total_sigma), min(V), max(V),
            " ".join(str(C[(a, a)]) for a in range(gm.PARAMS)))
        kind = SECTOR_KINDS[0] if not edge else SECTOR_KINDS[1] if band == EDGE_SIGMA_JUDGED else SECTOR_KINDS[2]
        return gc.Geometry(sector, pattern, stereo, total_sigma, constants), units, kind, recipe


def make_candidate(rng, geometry, units, mask, outliers, far=(), offsets=None):
    """A candidate of physical parameters in the sector's units, outliers of 8 to 40 sd and
    far hits of 20 to 2,000 strips, the track moved by a distance drawn from offsets (strips)."""
    k = geometry.constants
    while True:
        # the case generator's physical parameters, in this sector's units
        params = [value * base / unit for value, base, unit in zip(gc.draw_params(rng), gc.UNIT, units)]
        if offsets:
            params[0] += gc.uniform(rng, *offsets) / units[0]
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


def without(mask, layers):
    for layer in layers:
        mask &= ~(1 << layer)
    return mask


def draw(rng, geometry, units, population, turn):
    """One candidate of a population; turn counts that population's candidates in the sector."""
    everything = range(gm.LAYERS)
    if population == "near":
        mask = 0xFF
        if turn % MISSING_SHARE >= MISSING_SHARE - 2:
            missing = 1 + turn % MISSING_SHARE - (MISSING_SHARE - 2)
            mask = without(mask, gc.distinct_layers(rng, missing, everything))
        allowed = [i for i in everything if mask >> i & 1]
        outliers = gc.distinct_layers(rng, turn % 3, allowed)
        return make_candidate(rng, geometry, units, mask, outliers)

    if population == "whole range":
        variant = turn % 4
        mask = without(0xFF, gc.distinct_layers(rng, 1, everything)) if variant == 3 else 0xFF
        outliers = gc.distinct_layers(rng, 1, everything) if variant == 1 else []
        far = gc.distinct_layers(rng, 1, everything) if variant == 2 else []
        centre = sum(geometry.constants.x0) / gm.LAYERS
        return make_candidate(rng, geometry, units, mask, outliers, far, (-centre, gc.STRIPS - centre))

    if population == "missing far":
        mask = without(0xFF, gc.distinct_layers(rng, 1 + turn % 2, everything))
        count = turn // 2 % 2
    else:
        mask = 0xFF
        count = 1 if population == "far hit" else 2
    allowed = [i for i in everything if mask >> i & 1]
    far = gc.distinct_layers(rng, count, allowed)
    return make_candidate(rng, geometry, units, mask, [], far, (-SHIFT, SHIFT))


OWN_GUARDED = "status 2"
OWN_WITHIN = "status 0 within the limits"
OWN_BEYOND = "status 0 beyond a limit"


def with_model_rules(candidate, k, thresh):
    """The track with the model's own rules, for a self-test's track beyond a limit."""
    for name in RULES:
        setattr(gm, name, MODEL_RULES[name])
    try:
        return gm.fit_candidate(candidate, k, thresh, arguments.guard)
    finally:
        for name in RULES:
            setattr(gm, name, STUDY_RULES[name])


def compare(k, candidate, track):
    """Deviation in sd, chi2 error and its bound of a status-0 track against least squares."""
    try:
        p, sigma, chi2 = least_squares(k, candidate, track.hits)
    except numpy.linalg.LinAlgError:
        # the kept hits do not determine the parameters, so no status-0 track can stand
        return math.inf, math.inf, chi2_bound(0.0)
    deviation = max(abs(track.p[j] - p[j]) / sigma[j] for j in range(gm.PARAMS))
    error = abs(min(track.chi2 / 16.0, CHI2_CAP) - min(chi2, CHI2_CAP))
    return deviation, error, chi2_bound(chi2)


def outside(deviation, error, bound, judged):
    return deviation > LIMIT_SIGMA or judged and error > bound


def measure(chunk):
    """Results of the tracks of one chunk of sectors."""
    rng = random.Random(SEED + chunk)
    results = []
    sectors = arguments.sectors // CHUNKS
    for index in range(sectors):
        geometry, units, kind, recipe = make_sector(rng, chunk * sectors + index)
        k = geometry.constants
        judged = min(k.V) >= CHI2_V_MIN
        turns = dict.fromkeys(POPULATIONS, 0)
        for number in range(arguments.per_sector):
            population = CYCLE[number % len(CYCLE)]
            turn = turns[population]
            turns[population] += 1
            candidate = draw(rng, geometry, units, population, turn)
            thresh = THRESHOLDS[turn % len(THRESHOLDS)]
            track = gm.fit_candidate(candidate, k, thresh, arguments.guard)

            # compare with least squares
            deviation = error = bound = None
            if track.status == gm.STATUS_FITTED:
                deviation, error, bound = compare(k, candidate, track)

            # a status-0 track at the reset guard must be the same track at the study's guard
            differs = False
            if arguments.guard != gm.GUARD_RESET:
                other = gm.fit_candidate(candidate, k, thresh, gm.GUARD_RESET)
                differs = other.status == gm.STATUS_FITTED and other != track

            # judge a self-test's track beyond a limit again with the model's own rules
            beyond = None
            own = None
            if deviation is not None and outside(deviation, error, bound, judged):
                beyond = "THRESH %d, mask %02x, kept %02x, field %d, hits %s, %s" % (
                    thresh, candidate.mask, track.hits, track.chi2, candidate.x, recipe)
                if CHANGED:
                    other = with_model_rules(candidate, k, thresh)
                    if other.status != gm.STATUS_FITTED:
                        own = OWN_GUARDED
                    else:
                        own = OWN_BEYOND if outside(*compare(k, candidate, other), judged) else OWN_WITHIN
                    beyond = "%s with the model's own rules, %s" % (own, beyond)
            missing = gm.LAYERS - gm.popcount(candidate.mask)
            results.append(Result(population, kind, missing, thresh, track.status, track.rejected, deviation,
                                  error, bound, judged, beyond, own, differs))
    return results


def excess(entry):
    """How far a track lies out, as a share of the nearer limit."""
    share = entry.error / entry.bound if entry.judged else 0.0
    return max(entry.deviation / LIMIT_SIGMA, share)


def share_text(entries, judged):
    """Worst chi2 error as a share of its bound, where the chi2 limit applies (judged) or not."""
    shares = [entry.error / entry.bound for entry in entries if entry.judged == judged]
    return "%.0f%%" % (100.0 * max(shares)) if shares else "-"


def summary(name, entries, shown):
    """Print one population's figures."""
    guarded = sum(1 for entry in entries if entry.status == gm.STATUS_GUARDED)
    print("%s: %d candidates, status 2 %d (%.1f%%)"
          % (name, len(entries), guarded, 100.0 * guarded / max(len(entries), 1)))
    print("  %-10s %9s %9s %9s %11s %9s %9s"
          % ("rejections", "status 0", "over 1 sd", "worst sd", "chi2 error", "of bound", "V < 64"))
    for rejected in range(gm.MAX_REJECTIONS + 1):
        fitted = [entry for entry in entries if entry.status == gm.STATUS_FITTED and entry.rejected == rejected]
        over = sum(1 for entry in fitted if entry.deviation > LIMIT_SIGMA)
        worst = max((entry.deviation for entry in fitted), default=0.0)
        error = max((entry.error for entry in fitted if entry.judged), default=0.0)
        print("  %-10d %9d %9d %9.2f %11.2f %9s %9s"
              % (rejected, len(fitted), over, worst, error, share_text(fitted, True), share_text(fitted, False)))

    beyond = sorted((entry for entry in entries if entry.beyond), key=excess, reverse=True)
    for entry in beyond[:shown]:
        print("  beyond a limit: %.2f sd, chi2 %.2f off (bound %.2f), %s"
              % (entry.deviation, entry.error, entry.bound, entry.beyond))


def breakdown(title, results, field, values):
    """Print the figures of all populations by one field of the results."""
    print("by %s:" % title)
    print("  %-24s %10s %9s %9s %9s %9s %9s"
          % (title, "candidates", "status 2", "status 0", "worst sd", "of bound", "V < 64"))
    for value in values:
        entries = [entry for entry in results if getattr(entry, field) == value]
        fitted = [entry for entry in entries if entry.status == gm.STATUS_FITTED]
        guarded = sum(1 for entry in entries if entry.status == gm.STATUS_GUARDED)
        worst = max((entry.deviation for entry in fitted), default=0.0)
        print("  %-24s %10d %8.1f%% %9d %9.2f %9s %9s"
              % (value, len(entries), 100.0 * guarded / max(len(entries), 1), len(fitted), worst,
                 share_text(fitted, True), share_text(fitted, False)))


def main():
    total = arguments.sectors * arguments.per_sector
    if arguments.sectors % CHUNKS:
        print("PRECISION FAIL: %d sectors do not split into %d chunks" % (arguments.sectors, CHUNKS))
        return 1
    print("Fitting %d candidates in %d sectors at GUARD %d with the model in %s"
          % (total, arguments.sectors, arguments.guard, arguments.model), flush=True)
    print("model rules: PRECISION_RATIO %d, D_FLOOR %d, CLAMP_GUARD %s, RESIDUAL_LIMIT %d, DX_LIMIT %d, "
          "CHI2_FROM_RESIDUALS %s" % (gm.PRECISION_RATIO, gm.D_FLOOR, gm.CLAMP_GUARD, gm.RESIDUAL_LIMIT,
                                      gm.DX_LIMIT, gm.CHI2_FROM_RESIDUALS))
    print("THRESH in turn: %s" % ", ".join(str(thresh) for thresh in THRESHOLDS))
    print("limits: %.1f sd in each parameter; chi2 within %.1f + %.1f sqrt(chi2) of least squares where every V "
          "is %d or more, reported in column V < 64 elsewhere"
          % (LIMIT_SIGMA, CHI2_ABSOLUTE, CHI2_ROOT, CHI2_V_MIN), flush=True)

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
        summary(population, [entry for entry in results if entry.population == population], 3)
    summary("total", results, 5)
    breakdown("THRESH", results, "thresh", THRESHOLDS)
    breakdown("missing layers", results, "missing", range(3))
    breakdown("sector", results, "kind", SECTOR_KINDS)
    fitted = [entry for entry in results if entry.status == gm.STATUS_FITTED]
    worst = max((entry.deviation for entry in fitted), default=0.0)

    # the same tracks with the model's own rules
    beyond = [entry for entry in fitted if entry.beyond]
    if CHANGED and beyond:
        counts = ", ".join("%s %d" % (own, sum(1 for entry in beyond if entry.own == own))
                           for own in (OWN_GUARDED, OWN_WITHIN, OWN_BEYOND))
        print("with the model's own rules, the %d tracks beyond a limit have %s" % (len(beyond), counts))
        if all(entry.own == OWN_GUARDED for entry in beyond):
            print("every track beyond a limit has status 2 with the model's own rules")

    # compare the two guards
    failed = False
    differs = sum(1 for entry in results if entry.differs)
    if arguments.guard != gm.GUARD_RESET:
        print("status-0 tracks at GUARD %d that differ from the track at GUARD %d: %d"
              % (gm.GUARD_RESET, arguments.guard, differs))
    if differs:
        print("PRECISION FAIL: %d status-0 tracks at GUARD %d differ at GUARD %d"
              % (differs, gm.GUARD_RESET, arguments.guard))
        failed = True

    # judge both limits
    over_sigma = sum(1 for entry in fitted if entry.deviation > LIMIT_SIGMA)
    over_chi2 = sum(1 for entry in fitted if entry.judged and entry.error > entry.bound)
    if over_sigma:
        print("PRECISION FAIL: %d status-0 tracks beyond %.1f sd (worst %.2f)" % (over_sigma, LIMIT_SIGMA, worst))
        failed = True
    if over_chi2:
        print("PRECISION FAIL: %d status-0 tracks beyond the chi2 bound (worst %s of it)"
              % (over_chi2, share_text(fitted, True)))
        failed = True
    if failed:
        return 1
    print("PRECISION PASS: every status-0 track within %.1f sd (worst %.2f) and, where every V is %d or more, "
          "the chi2 bound (worst %s of it; %s where a V is below %d, reported)"
          % (LIMIT_SIGMA, worst, CHI2_V_MIN, share_text(fitted, True), share_text(fitted, False), CHI2_V_MIN))
    return 0


if __name__ == "__main__":
    sys.exit(main())
