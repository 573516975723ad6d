#!/usr/bin/env python3
"""Float check of the fit model"""

import os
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

# The metric's log2 error lies in (-2E, E] with E the linear log's 0.0861 plus the
# truncation to four fraction bits, so exact pulls squared further apart than 2^(3E)
# are ranked as the exact values are.
METRIC_SPAN = 2.0 ** (3 * (0.0861 + 2.0 ** -gm.LOG_FRACTION_BITS))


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


def float_decision(r, d, chi2, hits, rejected, t2, guard):
    """Step 4 on float values; returns the choice, the reason and every eligible pull."""
    tsq = t2 / 16.0
    pulls = {i: r[i] ** 2 / d[i] for i in hits if d[i] > guard / 256.0}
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


def exact_choice(r, d, hits, t2, guard):
    """Largest exact r^2/d of the integer state among hits above threshold."""
    pulls = {i: Fraction(r[i] ** 2, d[i]) for i in hits
             if d[i] > guard and 256 * r[i] ** 2 > t2 * d[i]}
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
    return float_decision(r, d, chi2, step["hits"], step["rejected"], t2, guard)


def compare_candidate(candidate, k, t2, guard, report, label):
    trace = []
    peaks = gm.Peaks()
    track = gm.fit_candidate(candidate, k, t2, guard, peaks, trace)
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
            exact, exact_pulls = exact_choice(step["r"], step["d"], hits, t2, guard)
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
    print("building the case sets")
    sets = gen_cases.build_sets()
    print("comparing %d candidates with a float64 fit" % sum(len(c.entries) for c in sets))
    report = compare_sets(sets)
    print_report(report)

    case = log_metric_case()
    print("log-metric case: model picks %s, float fit %s, leading-zero metric %s (A is layer %d, "
          "pulls %s)" % (case["model"], case["float"], case["log metric"], case["A"],
                         ", ".join("%d:%.3f" % item for item in sorted(case["pulls"].items()))))
    if case["model"] != case["A"] or case["float"] != case["A"]:
        report.failures.append("log-metric case: model picks %s" % case["model"])

    for failure in report.failures[:40]:
        print("FAIL " + failure)
    print("%d failures" % len(report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
