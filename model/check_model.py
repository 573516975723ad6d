#!/usr/bin/env python3
"""Float check of the fit model"""

import math
import os
import random
import sys
from fractions import Fraction

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import gtf_model as gm

# Limits for states that no downdate has touched. r and d carry one rounding
# each and p two, so a deviation beyond these is a model fault.
CLEAN_P_LSB = 2.0
CLEAN_R_LSB = 1.5
CLEAN_D_LSB = 1.0
TIE = 2.0 ** -10

# L(x) / 2^F - log2 x lies in (LOG_ERROR_LOW, LOG_ERROR_HIGH] for F fraction bits. The top
# holds at the low end of a table step, the bottom is approached at the high end.
SCALE = 1 << gm.LOG_FRACTION_BITS
LOG_ERROR_HIGH = max(gm.LOG_TABLE[j] / SCALE - math.log2(1 + j / SCALE) for j in range(SCALE))
LOG_ERROR_LOW = min(gm.LOG_TABLE[j] / SCALE - math.log2(1 + (j + 1) / SCALE) for j in range(SCALE))

# m / 2^F then lies within 3 (high - low) of log2 of the pull squared, so exact pulls
# squared further apart than this factor are ranked as the exact values are.
METRIC_SPAN = 2.0 ** (3 * (LOG_ERROR_HIGH - LOG_ERROR_LOW))

# seeded population without acceptance, judged on the model's own pull tests
POPULATION_SEED = 4242
POPULATION_SECTORS = [3, 21, 42, 60, 75, 93, 108, 124]
POPULATION_KINDS = ["outlier1", "outlier2", "missing1_outlier1"]
POPULATION_SIZE = 4000

def float_fit(k, dx, hits):
    """Weighted least squares over the hits; p in units, r in strips, d in strip^2."""
    H = numpy.array(k.H, dtype=float) / (1 << 14)
    V = numpy.array(k.V, dtype=float) / 256.0
    x = numpy.array(dx, dtype=float)
    A = H[hits]
    weight = 1.0 / V[hits]
    normal = A.T @ (A * weight[:, None])
    condition = numpy.linalg.cond(normal)
    if not numpy.isfinite(condition) or condition > 1e12:
        return None
    C = numpy.linalg.inv(normal)
    p = C @ (A.T @ (weight * x[hits]))
    r = x - H @ p
    d = V - numpy.einsum("ij,jk,ik->i", H, C, H)
    chi2 = float(numpy.sum(r[hits] ** 2 * weight))
    return p, r, d, chi2


def float_decision(r, d, chi2, hits, rejected, t2, guard, lost=None):
    """Step 4 on float values; returns the choice, the reason and every eligible pull. A hit
    that the model's downdates left lost is guarded here too, so that both decide among the
    same hits."""
    tsq = t2 / 16.0
    lost = lost or [False] * gm.LAYERS
    pulls = {i: r[i] ** 2 / d[i] for i in hits if d[i] > guard / 256.0 and not lost[i]}
    if chi2 <= tsq:
        return None, "chi2", pulls
    if rejected >= gm.MAX_REJECTIONS:
        return None, "cap", pulls
    if len(hits) <= gm.MIN_LAYERS:
        return None, "hits", pulls
    above = [i for i in sorted(pulls) if pulls[i] > tsq]
    if not above:
        return None, "none above", pulls
    return max(above, key=lambda i: pulls[i]), "reject", pulls


def exact_choice(r, d, hits, t2, guard, lost=None):
    """Largest exact r^2/d of the integer state among the eligible hits above threshold: not
    at or below the guard and not lost in a downdate."""
    lost = lost or [False] * gm.LAYERS
    pulls = {i: Fraction(r[i] ** 2, d[i]) for i in hits
             if d[i] > guard and not lost[i] and 256 * r[i] ** 2 > t2 * d[i]}
    if not pulls:
        return None, pulls
    return max(sorted(pulls), key=lambda i: pulls[i]), pulls


def pull_error(r, d, i, error_r, error_d):
    """Relative error of a pull from errors of r (1/4 strip) and d (1/256 strip^2)."""
    return 2.0 * error_r / max(abs(4.0 * r[i]), 1e-9) + error_d / max(256.0 * d[i], 1e-9)


class Report:
    def __init__(self):
        self.rows = {}
        self.failures = []
        self.examples = {}

    def worst(self, group, name, value):
        row = self.rows.setdefault(group, {})
        row[name] = max(row.get(name, 0.0), value)

    def count(self, group, name):
        row = self.rows.setdefault(group, {})
        row[name] = row.get(name, 0) + 1

    def example(self, name, text):
        self.examples.setdefault(name, []).append(text)


def explain_flip(step, fitted, t2, guard, error_r, error_d):
    """Why the model and the float fit decide differently, or None."""
    p, r, d, chi2 = fitted
    choice = step["choice"]
    float_choice, reason, pulls = fitted_decision(fitted, step, t2, guard)
    tsq = t2 / 16.0

    if choice is not None and float_choice is not None:
        a, b = choice, float_choice
        if a not in pulls:
            return None
        gap = abs(pulls[a] - pulls[b]) / max(pulls[a], pulls[b])
        if gap <= TIE:
            return "tie", gap
        if max(pulls[a], pulls[b]) / max(min(pulls[a], pulls[b]), 1e-30) <= METRIC_SPAN:
            return "metric flip", gap
        if gap <= pull_error(r, d, a, error_r, error_d) + pull_error(r, d, b, error_r, error_d):
            return "quantization", gap
        return None

    # one side stops: chi-square bound, threshold or guard near its limit
    chi2_error = abs(step["chi2"] / 1024.0 - chi2) + 0.5
    if abs(chi2 - tsq) <= chi2_error:
        return "chi2 bound", abs(chi2 - tsq) / tsq
    for i in step["hits"]:
        if abs(256.0 * d[i] - guard) <= error_d + 1.0:
            return "guard", abs(256.0 * d[i] - guard)
    hit = choice if choice is not None else float_choice
    if hit in pulls:
        margin = abs(pulls[hit] - tsq) / tsq
        if margin <= pull_error(r, d, hit, error_r, error_d):
            return "threshold", margin
    return None


def fitted_decision(fitted, step, t2, guard):
    p, r, d, chi2 = fitted
    return float_decision(r, d, chi2, step["hits"], step["rejected"], t2, guard, step.get("lost"))


def compare_candidate(candidate, k, t2, guard, report, label):
    peaks = gm.Peaks()
    track, trace = gen_cases.traced_fit(candidate, k, t2, guard, peaks)
    if track.status == gm.STATUS_TOO_FEW:
        return
    dx = [candidate.x[i] - k.x0[i] if candidate.mask >> i & 1 else 0 for i in range(gm.LAYERS)]
    missing = gm.LAYERS - gm.popcount(candidate.mask)
    guarded = track.status == gm.STATUS_GUARDED
    if not guarded:
        for name in ("gd", "hgd", "C", "p", "r", "d"):
            if peaks.saturated.get(name):
                report.count("saturation", name)

    for step in trace:
        if "missing" in step:
            continue
        hits = step["hits"]
        downdates = missing + step["rejected"]
        group = "guarded" if guarded else "downdates %d" % min(downdates, 3)
        report.count(group, "states")
        fitted = float_fit(k, dx, hits)
        if fitted is None:
            report.count(group, "singular")
            continue
        p, r, d, chi2 = fitted

        # compare p, r, d and chi-square
        dp = max(abs(step["p"][j] - 4 * p[j]) for j in range(gm.PARAMS))
        dr = max(abs(step["r"][i] - 4 * r[i]) for i in hits)
        dd = max(abs(step["d"][i] - 256 * d[i]) for i in hits)
        dchi2 = abs(step["chi2"] / 1024.0 - chi2)
        report.worst(group, "p LSB", dp)
        report.worst(group, "r LSB", dr)
        report.worst(group, "d LSB", dd)
        report.worst(group, "chi2", dchi2)
        report.worst(group, "chi2 rel", dchi2 / max(chi2, 1.0))
        strict = group == "downdates 0"
        if strict and (dp > CLEAN_P_LSB or dr > CLEAN_R_LSB or dd > CLEAN_D_LSB):
            report.failures.append("%s: clean state deviates by p %.2f, r %.2f, d %.2f LSB"
                                   % (label, dp, dr, dd))

        # check the metric against the exact pulls of the integer state
        choice = step["choice"]
        if step["reason"] in ("reject", "none above"):
            exact, exact_pulls = exact_choice(step["r"], step["d"], hits, t2, guard, step["lost"])
            if exact != choice:
                ratio = None
                if exact is not None and choice is not None:
                    ratio = exact_pulls[exact] / exact_pulls[choice]
                if ratio is None or ratio > METRIC_SPAN:
                    report.failures.append("%s: metric picks %s, exact pull picks %s" % (label, choice, exact))
                else:
                    report.count(group, "metric")
                    report.worst(group, "metric ratio", float(ratio))

        # check the choice against the float fit
        float_choice, reason, pulls = fitted_decision(fitted, step, t2, guard)
        if choice == float_choice:
            report.count(group, "same")
            continue
        error_r, error_d = (CLEAN_R_LSB, CLEAN_D_LSB) if strict else (dr + 0.5, dd + 0.5)
        explained = explain_flip(step, fitted, t2, guard, error_r, error_d)
        text = "%s: model %s (%s), float %s (%s), pulls %s" % (
            label, choice, step["reason"], float_choice, reason,
            ", ".join("%d:%.3f" % (i, v) for i, v in sorted(pulls.items())))
        if explained is None:
            report.count(group, "unexplained")
            report.example(group, text)
            if strict:
                report.failures.append(text)
        else:
            report.count(group, explained[0])
            report.worst(group, "gap", explained[1] if explained[0] in ("tie", "quantization") else 0.0)


def compare_sets(sets):
    report = Report()
    for case in sets:
        for index, entry in enumerate(case.entries):
            k = case.geometries[entry.candidate.sector].constants
            compare_candidate(entry.candidate, k, case.t2, case.guard, report,
                              "%s candidate %d" % (case.name, index))
    return report


# leading-zero metric without fraction bits

def log_metric(r, d):
    return 2 * (abs(r).bit_length() - 1) - (d.bit_length() - 1)


def log_metric_case():
    """Hit A r=31 d=64 against hit B r=32 d=113 (strips, strip^2) at T^2 = 9."""
    r = [0] * gm.LAYERS
    d = [40 * 256] * gm.LAYERS
    r[2], d[2] = 31 * 4, 64 * 256
    r[5], d[5] = 32 * 4, 113 * 256
    state = gm.FitState([0] * gm.PARAMS, r, d, {pair: 0 for pair in gm.C_PAIRS},
                        1 << 30, [True] * gm.LAYERS)
    model, _ = gm.pull_test(state, 144, gm.GUARD_RESET)
    above = [i for i in range(gm.LAYERS) if 256 * r[i] ** 2 > 144 * d[i]]
    logarithmic = max(above, key=lambda i: (log_metric(r[i], d[i]), -i))
    pulls = {i: (r[i] / 4.0) ** 2 / (d[i] / 256.0) for i in above}
    best = max(above, key=lambda i: pulls[i])
    return {"model": model, "log metric": logarithmic, "float": best, "pulls": pulls, "A": 2, "B": 5}


# metric against the exact pull

def log_classes(largest):
    """Smallest and largest x of each value of L over 1 <= x <= largest."""
    classes = {}
    for x in range(1, largest + 1):
        value = gm.log_value(x)
        low, high = classes.get(value, (x, x))
        classes[value] = (min(low, x), max(high, x))
    return classes


def worst_misranked_pair():
    """Largest exact ratio of pulls squared of two hits that the metric ties or ranks the other way.

    Every value of L(|r|) for |r| up to 2^17 meets every value of L(d) for d up to 131071.
    Returns the ratio as a Fraction and the two (r, d) pairs."""
    r_classes = log_classes(1 << 17)
    d_classes = log_classes(131071)
    highest = {}
    lowest = {}
    for log_r, (r_low, r_high) in r_classes.items():
        for log_d, (d_low, d_high) in d_classes.items():
            m = 2 * log_r - log_d
            high = (r_high * r_high, d_low)
            low = (r_low * r_low, d_high)
            best = highest.get(m)
            if best is None or high[0] * best[1] > best[0] * high[1]:
                highest[m] = high
            best = lowest.get(m)
            if best is None or low[0] * best[1] < best[0] * low[1]:
                lowest[m] = low

    # the smallest pull at or above each m against the largest pull at m
    worst = (Fraction(0), None, None)
    floor = None
    for m in sorted(lowest, reverse=True):
        if floor is None or lowest[m][0] * floor[1] < floor[0] * lowest[m][1]:
            floor = lowest[m]
        high = highest[m]
        ratio = Fraction(high[0] * floor[1], high[1] * floor[0])
        if ratio > worst[0]:
            worst = (ratio, high, floor)
    ratio, (r_square, d_low), (r_low_square, d_high) = worst
    return ratio, (math.isqrt(r_square), d_low), (math.isqrt(r_low_square), d_high)


def metric_tally(fits):
    """Rejecting pull tests, how many pick another hit than the exact largest r^2 / d, and m ties.

    fits yields (candidate, constants, T2, G)."""
    tally = {"tests": 0, "differ": 0, "ties": 0, "worst": Fraction(1)}
    for candidate, k, t2, guard in fits:
        _, trace = gen_cases.traced_fit(candidate, k, t2, guard)
        for step in trace:
            if step.get("reason") != "reject":
                continue
            r, d = step["r"], step["d"]
            tally["tests"] += 1
            exact, pulls = exact_choice(r, d, step["hits"], t2, guard, step["lost"])
            if exact != step["choice"]:
                tally["differ"] += 1
                tally["worst"] = max(tally["worst"], pulls[exact] / pulls[step["choice"]])
            metrics = sorted((gm.pull_metric(r[i], d[i]) for i in pulls), reverse=True)
            if len(metrics) > 1 and metrics[0] == metrics[1]:
                tally["ties"] += 1
    return tally


def set_fits(case):
    for entry in case.entries:
        yield entry.candidate, case.geometries[entry.candidate.sector].constants, case.t2, case.guard


def population_fits(kind, count):
    """Candidates of one kind from the case generator, with no acceptance filter."""
    rng = random.Random("%d %s" % (POPULATION_SEED, kind))
    geometries = [gen_cases.make_sector(rng, sector, "normal") for sector in POPULATION_SECTORS]
    for index in range(count):
        geometry = geometries[index % len(geometries)]
        missing, outliers = gen_cases.kind_layout(rng, kind, geometry)
        garbage = rng.random() < 0.5
        candidate = gen_cases.make_candidate(rng, geometry, gen_cases.layers_mask(missing), outliers, garbage)
        yield candidate, geometry.constants, gm.THRESH_RESET, gm.GUARD_RESET


def print_tally(name, tally):
    tests = max(tally["tests"], 1)
    print("%-26s %6d %6d %6.1f%% %6d %6.1f%% %9.3f" % (
        name, tally["tests"], tally["differ"], 100.0 * tally["differ"] / tests,
        tally["ties"], 100.0 * tally["ties"] / tests, float(tally["worst"])))


def metric_report(sets, failures):
    print("pull metric against the exact largest r^2 / d, on the model's rejecting pull tests")
    print("%-26s %6s %6s %7s %6s %7s %9s" % ("candidates", "tests", "differ", "share", "ties", "share", "worst"))
    for case in sets:
        tally = metric_tally(set_fits(case))
        print_tally(case.name, tally)
        if tally["worst"] > METRIC_SPAN:
            failures.append("%s: metric misranks pulls %.3f apart" % (case.name, float(tally["worst"])))
    for kind in POPULATION_KINDS:
        tally = metric_tally(population_fits(kind, POPULATION_SIZE))
        print_tally("%s x %d" % (kind, POPULATION_SIZE), tally)
        if tally["worst"] > METRIC_SPAN:
            failures.append("%s population: metric misranks pulls %.3f apart" % (kind, float(tally["worst"])))


COLUMNS = ["states", "singular", "p LSB", "r LSB", "d LSB", "chi2", "chi2 rel", "same", "tie",
           "metric", "metric ratio", "metric flip", "quantization", "threshold", "chi2 bound", "guard", "unexplained", "gap"]


def print_report(report):
    print("%-12s" % "group" + "".join("%13s" % name for name in COLUMNS))
    for group in sorted(report.rows):
        if group == "saturation":
            continue
        row = report.rows[group]
        cells = []
        for name in COLUMNS:
            value = row.get(name, 0)
            cells.append("%13d" % value if isinstance(value, int) else "%13.3f" % value)
        print("%-12s" % group + "".join(cells))
    saturation = report.rows.get("saturation", {})
    print("tracks without a guarded hit that saturate in the downdate: "
          + (", ".join("%s %d" % item for item in sorted(saturation.items())) or "none"))
    for group, texts in sorted(report.examples.items()):
        for text in texts[:5]:
            print("unexplained (%s): %s" % (group, text))


def main():
    print("pull metric: L(x) / %d - log2 x lies in (%.4f, %.4f], factor %.4f"
          % (SCALE, LOG_ERROR_LOW, LOG_ERROR_HIGH, METRIC_SPAN))
    print("searching every pair of L classes for the worst misranked pair")
    ratio, high, low = worst_misranked_pair()
    print("worst misranked pair: r=%d d=%d against r=%d d=%d, pulls squared %.4f apart"
          % (high + low + (float(ratio),)))
    failures = []
    if ratio >= METRIC_SPAN:
        failures.append("worst misranked pair %.4f reaches the factor %.4f" % (float(ratio), METRIC_SPAN))

    print("building the case sets")
    sets = gen_cases.build_sets()
    print("comparing %d candidates with a float64 fit" % sum(len(c.entries) for c in sets))
    report = compare_sets(sets)
    report.failures = failures + report.failures
    print_report(report)

    case = log_metric_case()
    print("log-metric case: model picks %s, float fit %s, leading-zero metric %s (A is layer %d, "
          "pulls %s)" % (case["model"], case["float"], case["log metric"], case["A"],
                         ", ".join("%d:%.3f" % item for item in sorted(case["pulls"].items()))))
    if case["model"] != case["A"] or case["float"] != case["A"]:
        report.failures.append("log-metric case: model picks %s" % case["model"])

    metric_report(sets, report.failures)

    for failure in report.failures[:40]:
        print("FAIL " + failure)
    print("%d failures" % len(report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
