#!/usr/bin/env python3
"""Test case generator"""

import copy
import functools
import itertools
import math
import os
import random
import sys
from dataclasses import dataclass
from fractions import Fraction
from unittest import mock

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import case_files
import gtf_model as gm
import rounding_probes

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

# Eight strip layers along z (cm); every layer is a small-angle stereo layer,
# alternating u and v, so both views keep redundancy after two removals.
LAYER_Z = [25.0, 30.0, 35.0, 40.0, 45.0, 50.0, 55.0, 60.0]
Z_CENTRE = 42.5
Z_HALF = 17.5
STEREO = 0.1
SECTOR_STRIPS = 128
STRIPS = 1 << 14

# Parameters are local to the sector's centre line. A unit of each moves a
# hit by UNIT strips at t = 1: offset, slope over the half-length, curvature
# (sagitta term t^2 - 1/3), along-strip offset and slope as seen by a 0.1 rad layer.
UNIT = [0.25, 0.5, 0.75, 0.25, 0.5]
SIGMA_RANGE = (1.3, 1.7)
SPARSE_STEREO = 0.15
NOISE_LIMIT = 2.5
OUTLIER_RANGE = (8.0, 16.0)

# A precise layer is finer than the rounding to whole strips, so its hits
# carry rounding noise only. It drives d of its own layer to the guard.
PRECISE_SIGMA = 0.15


# random helpers on random() alone, whose sequence is fixed for a seed

def uniform(rng, low, high):
    return low + (high - low) * rng.random()


def below(rng, count):
    return min(int(rng.random() * count), count - 1)


def pick(rng, items):
    return items[below(rng, len(items))]


def gauss(rng):
    first = 1.0 - rng.random()
    second = rng.random()
    return math.sqrt(-2.0 * math.log(first)) * math.cos(2.0 * math.pi * second)


def truncated_gauss(rng, limit):
    while True:
        value = gauss(rng)
        if abs(value) <= limit:
            return value


def round_half_up(value):
    return math.floor(value + Fraction(1, 2)) if isinstance(value, Fraction) else math.floor(value + 0.5)


def distinct_layers(rng, count, allowed):
    pool = list(allowed)
    chosen = []
    for _ in range(count):
        chosen.append(pool.pop(below(rng, len(pool))))
    return sorted(chosen)


# sector geometry and constants

@dataclass
class Geometry:
    sector: int
    kind: str
    special: list
    sigma: list
    constants: gm.SectorConstants


def invert(matrix):
    size = len(matrix)
    work = [list(row) + [Fraction(int(i == j)) for j in range(size)] for i, row in enumerate(matrix)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(work[row][column]))
        if work[pivot][column] == 0:
            raise ValueError("singular normal matrix")
        work[column], work[pivot] = work[pivot], work[column]
        scale = work[column][column]
        work[column] = [value / scale for value in work[column]]
        for row in range(size):
            if row != column and work[row][column] != 0:
                factor = work[row][column]
                work[row] = [a - factor * b for a, b in zip(work[row], work[column])]
    return [row[size:] for row in work]


def fit_matrices(H, V):
    """Exact C and M from the quantized H and V."""
    h = [[Fraction(value, 1 << 14) for value in row] for row in H]
    weight = [Fraction(256, v) for v in V]
    normal = [[sum(h[i][a] * weight[i] * h[i][b] for i in range(gm.LAYERS))
               for b in range(gm.PARAMS)] for a in range(gm.PARAMS)]
    C = invert(normal)
    M = [[sum(C[j][b] * h[i][b] for b in range(gm.PARAMS)) * weight[i]
          for i in range(gm.LAYERS)] for j in range(gm.PARAMS)]
    return C, M


def stereo_angles(rng, kind, special):
    if kind == "three-stereo":
        return [SPARSE_STEREO * (-1) ** special.index(i) if i in special else 0.0
                for i in range(gm.LAYERS)]
    return [(STEREO + uniform(rng, -0.005, 0.005)) * (-1) ** i for i in range(gm.LAYERS)]


def checked18(value, name):
    if not gm.S18_MIN <= value <= gm.S18_MAX:
        raise ValueError("%s value %d does not fit 18 bits" % (name, value))
    return value


def make_sector(rng, sector, kind, special=()):
    """Constants of one sector; special names the precise or the stereo layers."""
    special = list(special)
    angles = stereo_angles(rng, kind, special)
    z = [LAYER_Z[i] + uniform(rng, -0.3, 0.3) for i in range(gm.LAYERS)]
    sigma = [uniform(rng, *SIGMA_RANGE) for _ in range(gm.LAYERS)]
    if kind == "precise":
        sigma[special[0]] = PRECISE_SIGMA
    return sector_geometry(rng, sector, kind, special, angles, z, sigma, UNIT)


def layout_rows(angles, z, units):
    """H of the layers at their stereo angles and places along z"""
    H = []
    for i in range(gm.LAYERS):
        t = (z[i] - Z_CENTRE) / Z_HALF
        along = math.sin(angles[i]) / STEREO
        basis = [math.cos(angles[i]), math.cos(angles[i]) * t,
                 math.cos(angles[i]) * (t * t - 1.0 / 3.0), along, along * t]
        H.append([checked18(round_half_up(basis[j] * units[j] * (1 << 14)), "H")
                  for j in range(gm.PARAMS)])
    return H


def quantized_fit(H, V):
    """M and C of the exact fit, rounded to their formats"""
    C_exact, M_exact = fit_matrices(H, V)
    M = [[checked18(round_half_up(M_exact[j][i] * (1 << 16)), "M") for i in range(gm.LAYERS)]
         for j in range(gm.PARAMS)]
    C = {(a, b): checked18(round_half_up(C_exact[a][b] * 256), "C") for a, b in gm.C_PAIRS}
    return M, C


def sector_geometry(rng, sector, kind, special, angles, z, sigma, units):
    """Quantized constants from the layout, with x0 drawn last. Raises ValueError where a value
    does not fit 18 bits."""
    H = layout_rows(angles, z, units)
    V = [checked18(round_half_up(s * s * 256), "V") for s in sigma]
    M, C = quantized_fit(H, V)
    centre = SECTOR_STRIPS * sector + SECTOR_STRIPS // 2
    x0 = [centre + below(rng, 13) - 6 for _ in range(gm.LAYERS)]

    # noise is drawn from the quantized variance so that V is exact
    total_sigma = [math.sqrt(v / 256.0) for v in V]
    constants = gm.SectorConstants(x0, V, M, H, C, sector)
    return Geometry(sector, kind, special, total_sigma, constants)


# candidates

def draw_params(rng):
    physical = [uniform(rng, -12, 12), uniform(rng, -10, 10), uniform(rng, -3, 3),
                uniform(rng, -6, 6), uniform(rng, -4, 4)]
    return [value / unit for value, unit in zip(physical, UNIT)]


def make_candidate(rng, geometry, mask, outliers, garbage):
    k = geometry.constants
    while True:
        params = draw_params(rng)
        x = []
        for i in range(gm.LAYERS):
            ideal = k.x0[i] + sum(k.H[i][j] * params[j] for j in range(gm.PARAMS)) / (1 << 14)
            spread = math.sqrt(max(geometry.sigma[i] ** 2 - 1.0 / 12.0, 0.0))
            position = ideal + spread * truncated_gauss(rng, NOISE_LIMIT)
            if i in outliers:
                sign = 1 if rng.random() < 0.5 else -1
                position += sign * uniform(rng, *OUTLIER_RANGE) * geometry.sigma[i]
            x.append(round_half_up(position))
        for i in range(gm.LAYERS):
            if not mask >> i & 1:
                x[i] = below(rng, STRIPS) if garbage else 0
        if all(0 <= value < STRIPS for value in x):
            return gm.Candidate(x, mask, geometry.sector)


def layers_mask(missing):
    return 0xFF & ~sum(1 << i for i in missing)


def kind_layout(rng, kind, geometry):
    """Missing layers and outlier layers for one kind of candidate."""
    everything = range(gm.LAYERS)
    special = geometry.special
    if kind == "clean":
        return [], []
    if kind == "outlier1":
        return [], distinct_layers(rng, 1, everything)
    if kind == "outlier2":
        return [], distinct_layers(rng, 2, everything)
    if kind.startswith("missing"):
        missing_count = int(kind[7])
        missing = distinct_layers(rng, missing_count, everything)
        outlier_count = int(kind[-1]) if "outlier" in kind else 0
        present = [i for i in everything if i not in missing]
        return missing, distinct_layers(rng, outlier_count, present)
    if kind == "too_few":
        return distinct_layers(rng, 3 + below(rng, 6), everything), []
    if kind == "special_missing1":
        return distinct_layers(rng, 1, special), []
    if kind == "special_missing2":
        return distinct_layers(rng, 2, special), []
    if kind == "special_outlier":
        return [], distinct_layers(rng, 1, special)
    if kind == "special_missing_outlier":
        missing = distinct_layers(rng, 1, special)
        present = [i for i in everything if i not in missing]
        return missing, distinct_layers(rng, 1, present)
    raise ValueError("unknown candidate kind %s" % kind)


@dataclass
class Entry:
    candidate: gm.Candidate
    kind: str
    outliers: list
    track: gm.Track = None


# kinds that aim at special layers fall back to these in a normal sector
GENERIC_KINDS = {"special_missing1": "missing1", "special_missing2": "missing2",
                 "special_outlier": "outlier1", "special_missing_outlier": "missing1_outlier1"}


def draw_entry(rng, geometry, kind, t2, guard, accept=None):
    """Draw candidates of one kind until accept(track, outliers) holds."""
    needed = 2 if kind == "special_missing2" else 1
    if kind in GENERIC_KINDS and len(geometry.special) < needed:
        kind = GENERIC_KINDS[kind]
    for _ in range(200):
        missing, outliers = kind_layout(rng, kind, geometry)
        garbage = rng.random() < 0.5
        candidate = make_candidate(rng, geometry, layers_mask(missing), outliers, garbage)
        track = gm.fit_candidate(candidate, geometry.constants, t2, guard)
        if accept is None or accept(track, outliers):
            return Entry(candidate, kind, outliers, track)
    raise RuntimeError("no acceptable %s candidate in sector %d" % (kind, geometry.sector))


def clean_fit(track, outliers):
    return track.rejected == 0 and track.status == gm.STATUS_FITTED


def both_rejected(track, outliers):
    return track.rejected == 2 and track.hits == layers_mask(outliers)


def latency_case(track, outliers):
    return both_rejected(track, outliers) and track.status == gm.STATUS_FITTED


# case sets

@dataclass
class CaseSet:
    name: str
    t2: int
    guard: int
    geometries: dict
    entries: list


def sector_cycle(rng, sectors, count):
    """Sectors in round robin over their partitions, random within one."""
    by_partition = {}
    for sector in sectors:
        by_partition.setdefault(gm.partition_of(sector), []).append(sector)
    order = sorted(by_partition)
    return [pick(rng, by_partition[order[n % len(order)]]) for n in range(count)]


def build_geometries(rng, layout):
    geometries = {}
    for sector, kind, *extra in layout:
        geometries[sector] = make_sector(rng, sector, kind, *extra)
    return geometries


def weighted(rng, choices):
    total = sum(weight for _, weight in choices)
    point = rng.random() * total
    for item, weight in choices:
        point -= weight
        if point < 0:
            return item
    return choices[-1][0]


MIXED_KINDS = [("clean", 30), ("outlier1", 12), ("outlier2", 12), ("missing1", 6), ("missing2", 6),
               ("missing1_outlier1", 6), ("missing1_outlier2", 4), ("missing2_outlier1", 4),
               ("too_few", 6), ("special_missing1", 4), ("special_missing2", 3),
               ("special_outlier", 4), ("special_missing_outlier", 3)]

MISSING_KINDS = [("missing1", 3), ("missing2", 3), ("missing1_outlier1", 3), ("missing1_outlier2", 2),
                 ("missing2_outlier1", 2), ("too_few", 2)]

GUARD_KINDS = [("clean", 4), ("outlier1", 3), ("outlier2", 3), ("missing1", 2), ("missing2", 2),
               ("missing1_outlier1", 2), ("special_missing1", 4), ("special_missing2", 3),
               ("special_outlier", 4), ("special_missing_outlier", 3)]


def fill(rng, case, sectors, count, kinds, accept=None):
    for sector in sector_cycle(rng, sectors, count):
        geometry = case.geometries[sector]
        kind = kinds if isinstance(kinds, str) else weighted(rng, kinds)
        case.entries.append(draw_entry(rng, geometry, kind, case.t2, case.guard, accept))


def set_workload():
    rng = random.Random(7101)
    layout = [(s, "normal") for s in (0, 17, 38, 63, 64, 85, 110, 127)]
    case = CaseSet("workload", gm.THRESH_RESET, gm.GUARD_RESET, build_geometries(rng, layout), [])
    fill(rng, case, list(case.geometries), 400, "clean", clean_fit)
    return case


def set_peak():
    rng = random.Random(7102)
    layout = [(s, "normal") for s in (5, 30, 40, 50, 70, 80, 99, 120)]
    case = CaseSet("peak", gm.THRESH_RESET, gm.GUARD_RESET, build_geometries(rng, layout), [])
    fill(rng, case, list(case.geometries), 200, "outlier2", both_rejected)
    return case


def set_one_partition():
    rng = random.Random(7103)
    layout = [(0, "normal"), (31, "normal")]
    case = CaseSet("one_partition", gm.THRESH_RESET, gm.GUARD_RESET, build_geometries(rng, layout), [])
    fill(rng, case, [0, 31], 200, [("clean", 2), ("outlier1", 1), ("outlier2", 1)])
    return case


def set_missing():
    rng = random.Random(7104)
    layout = [(s, "normal") for s in (2, 19, 35, 47, 66, 91, 104, 118)]
    case = CaseSet("missing", gm.THRESH_RESET, gm.GUARD_RESET, build_geometries(rng, layout), [])
    fill(rng, case, list(case.geometries), 240, MISSING_KINDS)
    return case


# Candidates that lost their precision in a downdate, with their sectors' constants in the
# order of the interface specification's constants table, seven a word from word 0. The guard
# set (the block bench's guard run) and the partition set (the partition bench) carry all five.
#
# Before the quarter rule of the downdate, sector 32's candidate was fitted with status 0 and
# two rejections, 5.1 standard deviations off the least-squares fit of the hits it kept.
# Before the floor and clamp rules, sector 70's candidate was fitted with status 0 and two
# rejections, 3.25 standard deviations off. Its second rejection divides by d = 21 and clamps
# gd. At the guard set's GUARD of 24 that hit is guarded before it can be rejected.
#
# Sectors 5 and 120 hold a real least-squares geometry, quantized. Before the residual rule and
# the chi-square formed again from the residuals, both sector-5 candidates had status 0 and a
# saturated chi2. The far-off hit on layer 4 (w[k] of 23) left a track 5.2 standard deviations
# off, and the missing layer 4 far from x0 (w[k] of 11) one 1.9 off. The sector-120 candidate
# stopped after one rejection with chi2 below 0, where its seven hits have a chi-square of 66.7.
PRECISION_VALUES = {
    32: [
        5217, 3506, 3761, 12043, 9997, 7839, 10361,
        3771, 1134, 2171, 610, 1781, 1775, 1287,
        1281, 1156, 43465, -90165, 117714, 23847, -90703,
        4374, -3308, 4589, 0, 0, 2494, -44077,
        -30221, -74666, 96927, 4374, -2556, 1338, -3896,
        4968, 55216, -79912, -91051, 23350, 50223, 4374,
        -1309, -2215, 0, 0, 24336, -24231, -32992,
        85716, -22831, 4374, -575, -3236, 3896, -1117,
        19250, 11118, -44089, 547, 21244, 4374, 595,
        -3218, 0, 0, 42606, 85393, 24718, -82259,
        -64174, 4374, 1521, -1772, -3896, -2957, 37378,
        76328, 28433, -9488, -46270, 4374, 2346, 580,
        0, 0, 20764, 65547, 27488, 32952, 55584,
        4374, 3489, 5494, 3896, 6781, 2410, 434,
        702, 260, -1611, 9410, 797, -1768, -1957,
        7181, -49, -5481, 8439, -2663, 10386, -83460,
    ],
    70: [
        10759, 12478, 4478, 11834, 12901, 7508, 3921,
        12708, 1785, 2158, 3181, 1233, 3010, 2879,
        1462, 1684, 70781, -50177, 99357, 5399, -76836,
        2515, -5619, 5682, 0, 0, 29008, -37542,
        -45076, -16534, 102643, 2515, -4105, 1219, -15679,
        5036, 33443, -17423, -18869, 96, 7948, 2515,
        -2637, -1782, 0, 0, 76667, -39434, -67042,
        26567, -5308, 2515, -863, -3665, 15679, -1058,
        36813, 4703, -35551, -2576, 14563, 2515, 949,
        -3618, 0, 0, 66322, 35479, 2639, -15098,
        -43790, 2515, 2323, -2255, -15679, -2849, 95165,
        67023, 39937, -8137, -63380, 2515, 4004, 970,
        0, 0, 18663, 37372, 24605, 10284, 64161,
        2515, 5419, 5012, 15679, 6647, 12139, 820,
        997, -421, -3839, 5362, 998, -505, -1875,
        8350, 111, -6190, 574, -214, 12218, 34193,
    ],
    5: [
        10811, 6484, 5209, 12736, 7878, 9922, 11997,
        11855, 611, 748, 708, 798, 314, 366,
        571, 307, 36015, -44345, 45416, -17780, 12026,
        4304, -9193, 5261, 0, 0, 28719, 1324,
        15355, 38641, -31676, 4304, -7154, 1554, 7567,
        -14375, 20879, -33135, -20410, -18692, 24646, 4304,
        -3915, -2434, -3784, 3933, 16446, -9817, -28510,
        4913, 5377, 4304, -963, -4036, 0, 0,
        74681, 26566, -21734, -47639, -10043, 4304, 1043,
        -4018, -3784, -1048, -3976, -24867, -91552, 71887,
        22309, 4304, 4249, -2131, 7567, 8537, 53688,
        64014, 46310, -29526, -39307, 4304, 6568, 660,
        0, 0, 23037, 20259, 55124, -1804, 16669,
        4304, 9569, 6045, 7567, 19226, 1280, 279,
        486, -445, -311, 1157, 506, -285, -605,
        1806, -649, -453, 1090, 9, 576, 44551,
    ],
    120: [
        6625, 11404, 6478, 12943, 7510, 7710, 12978,
        8431, 504, 479, 232, 559, 388, 235,
        558, 681, 47648, -56223, 75983, -9673, 16437,
        2672, -4967, 4192, 0, 0, 51664, -11288,
        13973, 53105, -94452, 2672, -3506, 507, 4918,
        -4568, 53638, -94596, -43744, -49412, 105889, 2672,
        -2371, -1479, -2459, 1545, 25471, -11551, -38079,
        1930, 1247, 2672, -955, -2881, 0, 0,
        94343, 64730, -20281, -57875, -57177, 2672, 564,
        -3058, -2459, -367, -9980, -35523, -106807, 109913,
        81963, 2672, 2002, -1959, 4918, 2609, 106733,
        112572, 58134, -49640, -90753, 2672, 3485, 463,
        0, 0, 32307, 31878, 60821, 1651, 36845,
        2672, 5080, 4530, 4918, 6619, 3259, 1603,
        1255, -1118, -1744, 3139, 1007, -1023, -2165,
        2678, -791, -960, 1742, 526, 3580, -57381,
    ],
}
# sector, mask and strips of each case
PRECISION_CASES = {
    "sector 32": (32, 0xFF, [5825, 4612, 3822, 11472, 9901, 8014, 10346, 3979]),
    "sector 70": (70, 0xFF, [11001, 12702, 4286, 11337, 12650, 7735, 4157, 13023]),
    "far hit": (5, 0xFF, [10899, 6576, 5213, 12730, 6016, 9909, 12006, 11875]),
    "far missing layer": (5, 0xEF, [10815, 6869, 4426, 12068, 0, 9483, 11490, 11617]),
    "far rejection": (120, 0xFF, [6691, 11407, 6511, 12961, 7931, 7675, 13025, 8455]),
}
PRECISION_SECTORS = sorted(PRECISION_VALUES)


def precision_case(name):
    """A precision case's constants and the candidate that lost its precision"""
    sector, mask, x = PRECISION_CASES[name]
    return gm.constants_from_values(PRECISION_VALUES[sector]), gm.Candidate(list(x), mask, sector)


def add_sector(case, geometry):
    """Add a sector that the set does not use yet, also by its low five bits, by which the
    partition bench loads a set into one partition"""
    local = geometry.sector % 32
    if any(sector % 32 == local for sector in case.geometries):
        raise ValueError("set %s already has sector %d or another with local number %d"
                         % (case.name, geometry.sector, local))
    case.geometries[geometry.sector] = geometry


def add_precision_cases(case, first):
    """Add the precision cases' sectors to a set, and their candidates before or after the drawn
    ones, each twice in a row, so that it runs in both slots of the engine"""
    for sector in PRECISION_SECTORS:
        constants = gm.constants_from_values(PRECISION_VALUES[sector])
        sigma = [math.sqrt(v / 256.0) for v in constants.V]
        add_sector(case, Geometry(sector, "precision-case", [], sigma, constants))
    entries = []
    for name in PRECISION_CASES:
        constants, candidate = precision_case(name)
        track = gm.fit_candidate(candidate, constants, case.t2, case.guard)
        entries.extend([Entry(candidate, "precision_case", [], track)] * 2)
    position = 0 if first else len(case.entries)
    case.entries[position:position] = entries


GUARD_SET_GUARD = 24


def set_guard():
    rng = random.Random(7105)
    layout = [(4, "precise", [0]), (20, "three-stereo", [0, 2, 6]), (36, "three-stereo", [1, 5, 7]),
              (52, "precise", [6]), (68, "three-stereo", [0, 2, 6]), (84, "precise", [1]),
              (100, "three-stereo", [1, 5, 7]), (116, "precise", [7])]
    case = CaseSet("guard", gm.THRESH_RESET, GUARD_SET_GUARD, build_geometries(rng, layout), [])
    fill(rng, case, list(case.geometries), 200, GUARD_KINDS)
    # first, so that their tracks are among the first to leave the block
    add_precision_cases(case, first=True)
    add_status_probes(case)
    return case


def set_mixed():
    rng = random.Random(7106)
    layout = [(7, "normal"), (25, "normal"), (44, "precise", [7]), (61, "normal"),
              (72, "normal"), (95, "three-stereo", [1, 5, 7]), (97, "normal"), (126, "normal")]
    case = CaseSet("mixed", gm.THRESH_RESET, gm.GUARD_RESET, build_geometries(rng, layout), [])
    fill(rng, case, list(case.geometries), 300, MIXED_KINDS)
    return case


def set_partition():
    rng = random.Random(7107)
    layout = [(9, "normal"), (26, "three-stereo", [0, 2, 6])]
    case = CaseSet("partition", gm.THRESH_RESET, gm.GUARD_RESET, build_geometries(rng, layout), [])
    case.entries.append(draw_entry(rng, case.geometries[9], "outlier2", case.t2, case.guard, latency_case))
    fill(rng, case, [9, 26], 150, MIXED_KINDS)
    # last, since the latency run takes the set's first eight-layer candidate with two rejections
    add_precision_cases(case, first=False)
    add_status_probes(case)
    return case


# pull probes

# With T^2 at 1/16 nearly every hit is above threshold, so the rejections follow
# the ranking of step 4 alone. Each probe is a candidate whose track changes when
# the log value L of one contender is off: its leading-one position for |r| from
# 1 to 63 (r in 1/4 strip, so the smaller values pad the four bits below the
# leading one with zeros), or its lowest bit for |r| or for d.
PULL_T2 = 1
PULL_LEADING = range(6)
PULL_KINDS = ["clean", "outlier1", "outlier2"]
PULL_TRIES = 20000


def leading_one(value):
    return value.bit_length() - 1


def pull_targets():
    """(layer, "r" or "d", leading-one position or None for any, error of L)"""
    targets = [(layer, "r", position, error) for layer in range(gm.LAYERS)
               for position in PULL_LEADING for error in (16, -16)]
    targets += [(layer, side, None, error) for layer in range(gm.LAYERS)
                for side in "rd" for error in (1, -1)]
    return targets


def fit_with_log_error(candidate, k, t2, guard, target):
    """The track when L(|r|) or L(d) of one layer is off by an error, for values with
    the target's leading-one position. The layer is found by its r and d, so a hit
    that shares both takes the error too, which only weakens a probe."""
    layer, side, position, error = target
    original_test = gm.pull_test
    original_metric = gm.pull_metric

    def pull_test(state, t2, guard, peaks=None):
        def metric(r, d):
            value = original_metric(r, d)
            if state.in_fit[layer] and (state.r[layer], state.d[layer]) == (r, d):
                if position is None or leading_one(abs(r) if side == "r" else d) == position:
                    value += 2 * error if side == "r" else -error
            return value
        with mock.patch.object(gm, "pull_metric", metric):
            return original_test(state, t2, guard, peaks)

    with mock.patch.object(gm, "pull_test", pull_test):
        return gm.fit_candidate(candidate, k, t2, guard)


def precision_free(function, *args, **kwargs):
    """Call a model function with the precision guard turned off (no downdate loses a hit)"""
    with mock.patch.object(gm, "PRECISION_RATIO", 0):
        return function(*args, **kwargs)


def traced_fit(candidate, k, t2, guard, peaks=None):
    """The track and the model's trace, each pull-test step with the flags of the hits that a
    downdate has lost so far (the precision guard: a downdate that takes a d below about a
    quarter of its value). A hit counts as lost where its downdate gives another d than the
    same downdate with the guard turned off, or where the state marks it lost."""
    trace = []
    lost = [False] * gm.LAYERS
    steps_lost = []
    original_downdate = gm.downdate
    original_test = gm.pull_test

    def downdate(state, k, hit, d_hit, peaks=None, final=False):
        # a missing layer's step, just traced, notes whether an earlier removal lost the layer
        if trace and trace[-1].get("missing") == hit:
            trace[-1]["lost"] = lost[hit]
        free = copy.deepcopy(state)
        precision_free(original_downdate, free, k, hit, d_hit, None, final)
        original_downdate(state, k, hit, d_hit, peaks, final)
        marked = getattr(state, "lost", None)
        for i in range(gm.LAYERS):
            if state.in_fit[i] and (state.d[i] != free.d[i] or (marked is not None and marked[i])):
                lost[i] = True

    def pull_test(state, t2, guard, peaks=None):
        steps_lost.append(list(lost))
        return original_test(state, t2, guard, peaks)

    with mock.patch.object(gm, "downdate", downdate), mock.patch.object(gm, "pull_test", pull_test):
        track = gm.fit_candidate(candidate, k, t2, guard, peaks, trace)
    steps = [step for step in trace if "hits" in step]
    if len(steps) != len(steps_lost):
        raise RuntimeError("%d pull-test steps in the trace, %d pull tests" % (len(steps), len(steps_lost)))
    for step, flags in zip(steps, steps_lost):
        step["lost"] = flags
    return track, trace


def ranked(step, i, guard):
    """A hit that the pull test ranks: neither at the guard nor lost in a downdate."""
    return step["d"][i] > guard and not step["lost"][i]


def contenders(trace, t2, guard):
    """(layer, leading-one position of |r|) of every hit ranked in a pull test"""
    found = set()
    for step in trace:
        if step.get("reason") not in ("reject", "none above"):
            continue
        for i in step["hits"]:
            r, d = step["r"][i], step["d"][i]
            if ranked(step, i, guard) and 256 * r * r > t2 * d:
                found.add((i, leading_one(abs(r))))
    return found


def probe_targets(entry, geometry, t2, guard, targets):
    """The targets among these whose error changes the entry's track"""
    _, trace = traced_fit(entry.candidate, geometry.constants, t2, guard)
    found = contenders(trace, t2, guard)
    hit = set()
    for target in targets:
        layer, side, position, _ = target
        if not any(i == layer and (side == "d" or position is None or n == position) for i, n in found):
            continue
        if fit_with_log_error(entry.candidate, geometry.constants, t2, guard, target) != entry.track:
            hit.add(target)
    return hit


# The probes of leading-one position 0 need a ranked hit with |r| = 1 above threshold, so a d
# below 256 / T^2 when a pull test ranks it. A pull test sees the state of step 2 or the state
# after one downdate (a missing layer or a rejection), whose d hang on the sector's constants
# alone, and a downdate that leaves a d below a quarter of its value loses that hit (the
# precision guard), which no pull test ranks. The pull set's two sectors are therefore drawn again until each layer
# reaches a ranked d below PULL_D_REACH in one of them, and again if the search still leaves
# a target open.
PULL_D_REACH = 192
PULL_DRAWS = 20


def pull_reach(geometries, guard):
    """Lowest ranked d of each layer over the states that a pull test can see, in any sector"""
    lowest = [None] * gm.LAYERS
    for geometry in geometries.values():
        k = geometry.constants
        for removed in [None] + list(range(gm.LAYERS)):
            state = gm.full_fit([0] * gm.LAYERS, k)
            free = copy.deepcopy(state)
            if removed is not None:
                gm.downdate(state, k, removed, state.d[removed])
                precision_free(gm.downdate, free, k, removed, free.d[removed])
            for i in range(gm.LAYERS):
                lost = state.d[i] != free.d[i] or getattr(state, "lost", [False] * gm.LAYERS)[i]
                if i != removed and state.d[i] > guard and not lost:
                    if lowest[i] is None or state.d[i] < lowest[i]:
                        lowest[i] = state.d[i]
    return lowest


def search_pull_probes(rng, case):
    """Add probes to the case until every target is covered; returns the targets left open"""
    sectors = sorted(case.geometries)
    open_targets = set(pull_targets())
    for attempt in range(PULL_TRIES):
        if not open_targets:
            break
        geometry = case.geometries[sectors[attempt % len(sectors)]]
        entry = draw_entry(rng, geometry, pick(rng, PULL_KINDS), case.t2, case.guard)
        covered = probe_targets(entry, geometry, case.t2, case.guard, open_targets)
        if covered:
            case.entries.append(entry)
            open_targets -= covered
    return open_targets


def set_pull():
    rng = random.Random(7108)
    layout = [(3, "normal"), (12, "normal")]
    open_targets = None
    for _ in range(PULL_DRAWS):
        geometries = build_geometries(rng, layout)
        reach = pull_reach(geometries, gm.GUARD_RESET)
        if any(d is None or d >= PULL_D_REACH for d in reach):
            continue
        case = CaseSet("pull", PULL_T2, gm.GUARD_RESET, geometries, [])
        open_targets = search_pull_probes(rng, case)
        if not open_targets:
            return case
    if open_targets is None:
        raise RuntimeError("no draw of the pull sectors in %d reaches d below %d on every layer"
                           % (PULL_DRAWS, PULL_D_REACH))
    raise RuntimeError("no pull probe for %s" % sorted(open_targets, key=str))


# status-2 probes

# A probe is a candidate whose track has status 2 from one rule alone, and status 0 without that
# rule. The downdate's rules are the floor on d[k], in a missing-layer removal and in a rejection,
# the sum of |w[k]| over the track's removals, and the clamp of each kind of value that the track
# depends on. Steps 1 and 2 add a hit whose dx lies outside the range and a clamp of p or r.
DOWNDATE_RULES = ["floor missing", "floor rejection", "residual", "g", "gd", "hg", "hgd", "C", "p", "r", "d"]
FIT_RULES = ["dx", "step-2 p", "step-2 r"]
RULES = DOWNDATE_RULES + FIT_RULES

# A downdate from a status-0 state removes a hit from what is, up to rounding, an exact
# least-squares fit. Then g[a]^2 <= C[a][a] hg[k] and hg[i]^2 <= (V[i] - d[i]) (V[k] - d[k]),
# both below 2^34 with 18-bit C and V. Also hg[i]^2 <= d[i] d[k], so hgd[i] is at most
# 2^11 sqrt(d[i] / d[k]), which is 2^16 with d[k] of 128 or more, and d[i] falls by
# hg[i]^2 / d[k], at most d[i]. These four therefore clamp only once a track has left the exact
# fit (a guarded missing layer, a d set to 0 by the quarter rule, an earlier clamp), which gives
# it status 2 anyway, and they have no probe.
UNREACHABLE_RULES = ["g", "hg", "hgd", "d"]


class ValueLog(gm.Peaks):
    """Every value that the model saturates, in its order, passed on to the caller's peaks"""

    def __init__(self, outer):
        super().__init__()
        self.outer = outer
        self.values = []

    def see(self, name, value, limit=gm.S18_MAX):
        self.values.append((name, value))
        if self.outer is not None:
            self.outer.see(name, value, limit)


def residual_total(before, r_hit, d_hit):
    """The track's sum of |w[k]| after a removal, w[k] formed as the downdate forms it"""
    return before + abs(gm.div(r_hit, d_hit, 18 - gm.GAIN_BITS))


def downdate_causes(values, kept, missing, final, d_hit, residual):
    """Rules that give status 2 in one downdate, from d[k] as it takes it, the track's sum of
    |w[k]| after it and the values that it saturated. g, gd, p, r and d always count, hg and hgd
    of the hits that stay, and C unless the rejection ends the loop (r and d are formed for the
    hits that stay alone). The model sets status 2 again in every downdate after the sum has
    passed its limit, so the residual rule counts there too."""
    causes = set()
    if d_hit < gm.D_FLOOR:
        causes.add("floor missing" if missing else "floor rejection")
    if gm.RESIDUAL_LIMIT and residual > gm.RESIDUAL_LIMIT:
        causes.add("residual")
    if not gm.CLAMP_GUARD:
        return causes
    seen = {}
    for name, value in values:
        index = seen.get(name, 0)
        seen[name] = index + 1
        if name in ("hg", "hgd"):
            counts = index in kept
        elif name == "C":
            counts = not final
        else:
            counts = name in ("g", "gd", "p", "r", "d")
        if counts and gm.sat(value) != value:
            causes.add(name)
    return causes


def fit_causes(values, dx):
    """Rules that give status 2 in steps 1 and 2, from the offsets and the values that step 2
    saturated"""
    causes = set()
    if gm.DX_LIMIT and any(not -gm.DX_LIMIT <= value < gm.DX_LIMIT for value in dx):
        causes.add("dx")
    if gm.CLAMP_GUARD:
        for name in ("p", "r"):
            if any(gm.sat(value) != value for label, value in values if label == name):
                causes.add("step-2 " + name)
    return causes


def fit_without(candidate, k, t2, guard, rules=(), log=None):
    """The track with the given rules turned off. log collects the causes of steps 1 and 2 and
    of each downdate."""
    original_fit = gm.full_fit
    original_missing = gm.remove_missing
    original_downdate = gm.downdate
    fit_values = ValueLog(None)

    def full_fit(dx, k, peaks=None):
        fit_values.outer = peaks
        return original_fit(dx, k, fit_values)

    def remove_missing(state, candidate, k, guard, peaks=None, trace=None):
        causes = fit_causes(fit_values.values, gm.offsets(candidate, k))
        # Stop where the causes do not explain the status, since the harness would then
        # misread the model
        if (state.status == gm.STATUS_GUARDED) != bool(causes):
            raise RuntimeError("steps 1 and 2: causes %s but status %d" % (sorted(causes), state.status))
        if log is not None:
            log.append(causes)
        if causes and causes <= set(rules):
            state.status = gm.STATUS_FITTED
        original_missing(state, candidate, k, guard, peaks, trace)

    def downdate(state, k, hit, d_hit, peaks=None, final=False):
        kept = [i for i in range(gm.LAYERS) if state.in_fit[i] and i != hit]
        before = state.status
        residual = residual_total(state.residual_sum, state.r[hit], d_hit)
        values = ValueLog(peaks)
        original_downdate(state, k, hit, d_hit, values, final)
        if state.residual_sum != residual:
            raise RuntimeError("downdate of layer %d: sum of |w[k]| %d, the harness finds %d"
                               % (hit, state.residual_sum, residual))
        causes = downdate_causes(values.values, kept, not candidate.mask >> hit & 1, final, d_hit, residual)
        if before == gm.STATUS_FITTED and (state.status == gm.STATUS_GUARDED) != bool(causes):
            raise RuntimeError("downdate of layer %d: causes %s but status %d"
                               % (hit, sorted(causes), state.status))
        if log is not None:
            log.append(causes)
        if before == gm.STATUS_FITTED and causes and causes <= set(rules):
            state.status = before

    with mock.patch.object(gm, "full_fit", full_fit), mock.patch.object(gm, "remove_missing", remove_missing), \
            mock.patch.object(gm, "downdate", downdate):
        return gm.fit_candidate(candidate, k, t2, guard)


def lone_rule(candidate, k, t2, guard):
    """The rule that alone gives the track status 2, or None"""
    log = []
    if fit_without(candidate, k, t2, guard, (), log).status != gm.STATUS_GUARDED:
        return None
    causes = set().union(*log)
    if len(causes) != 1:
        return None
    rule = causes.pop()
    return rule if fit_without(candidate, k, t2, guard, [rule]).status == gm.STATUS_FITTED else None


def removal_causes(state, k, hit, missing, final):
    kept = [i for i in range(gm.LAYERS) if state.in_fit[i] and i != hit]
    values = ValueLog(None)
    d_hit = state.d[hit]
    residual = residual_total(state.residual_sum, state.r[hit], d_hit)
    gm.downdate(state, k, hit, d_hit, values, final)
    return downdate_causes(values.values, kept, missing, final, d_hit, residual)


def removal_orders(k, guard):
    """(missing layers, rejected layers, causes) of each order of up to two missing-layer removals
    and up to two rejections after which no pull test finds a guarded hit. The hits are taken at
    x0, so p and r stay 0 and only the floor and the clamps that the constants decide show."""
    start = gm.full_fit([0] * gm.LAYERS, k)
    orders = []

    def clear(state):
        return all(state.d[i] > guard for i in state.hits())

    def reject(state, missing, rejected, causes):
        orders.append((missing, rejected, causes))
        hits = state.hits()
        if len(rejected) == gm.MAX_REJECTIONS or len(hits) <= gm.MIN_LAYERS:
            return
        final = len(rejected) + 1 == gm.MAX_REJECTIONS or len(hits) - 1 <= gm.MIN_LAYERS
        for hit in hits:
            state_after = copy.deepcopy(state)
            found = causes | removal_causes(state_after, k, hit, False, final)
            if clear(state_after):
                reject(state_after, missing, rejected + (hit,), found)

    for count in range(3):
        for missing in itertools.combinations(range(gm.LAYERS), count):
            state = copy.deepcopy(start)
            causes = set()
            if any(state.d[hit] <= guard for hit in missing):
                continue
            for hit in missing:
                causes |= removal_causes(state, k, hit, True, False)
            if clear(state):
                reject(state, missing, (), causes)
    return orders


@dataclass
class ProbeDraw:
    """How the search for one rule's probe draws sectors and candidates. A scan lays candidates
    out from the removal orders of the sector that show the rule alone. Without a scan, each
    candidate takes a count of missing layers and outliers from the lists. shift, where given,
    moves the track along its first parameter by that many strips, towards the far end of the
    strips. edge moves it until one hit lies on the first strip above the dx range. by_sum takes
    only a candidate whose sum of |w[k]| passes the limit in a removal whose own |w[k]| does not."""
    sector: int
    pattern: str
    sigma: tuple
    units: tuple
    coarse: float
    scan: bool
    missing: list = None
    outliers: list = None
    candidates: int = 0
    sectors: int = 200
    shift: tuple = None
    edge: bool = False
    by_sum: bool = False


# The sets' own sectors resolve every parameter too well for C or gd to reach the limit, so
# the probes take sectors of their own, with the hit error (strips), the factor on each
# parameter's unit and the stereo angle drawn over wide ranges. gd clamps alone only in a
# rejection that ends the loop, because elsewhere C[a][a] grows by g[a] gd[a] / 2^11, which is
# over 2^17 once gd clamps with d[k] of 128 or more. It takes an axial-stereo sector with a
# large hit error. The residual probe moves the track off x0 so that two missing layers each
# reach a good part of the limit, and the dx probe moves it to the edge of the dx range.
PROBE_DRAWS = {
    "floor missing": ProbeDraw(12, "any", (1.5, 4.0), (0.5, 4.0), 1.0, True),
    "floor rejection": ProbeDraw(45, "any", (1.5, 4.0), (0.5, 4.0), 1.0, True),
    "C": ProbeDraw(78, "any", (2.0, 6.0), (0.5, 2.0), 1.0, True),
    "gd": ProbeDraw(111, "axial-stereo", (5.0, 10.0), (0.5, 1.0), 1.0, True, sectors=2000),
    "residual": ProbeDraw(40, "any", (1.5, 4.0), (0.5, 1.0), 1.0, False, [2], [0], 50, shift=(20.0, 400.0),
                          by_sum=True),
    "dx": ProbeDraw(18, "any", (1.5, 4.0), (0.5, 1.0), 1.0, False, [0], [0], 50, edge=True),
}
PROBE_PATTERNS = ["axial-stereo", "all-stereo", "three-stereo"]
PROBE_ANGLE = (0.05, 0.15)
PROBE_SPREAD = 0.25
PROBE_LAYOUT_TRIES = 20
PROBE_SEED = 7109
PROBE_THRESHOLDS = [(gm.THRESH_RESET, GUARD_SET_GUARD), (gm.THRESH_RESET, gm.GUARD_RESET)]


def log_uniform(rng, low, high):
    return math.exp(uniform(rng, math.log(low), math.log(high)))


def make_probe_sector(rng, draw):
    """A sector of the draw's ranges, redrawn until every value fits 18 bits. special names the
    coarse layer."""
    while True:
        pattern = pick(rng, PROBE_PATTERNS) if draw.pattern == "any" else draw.pattern
        if pattern == "axial-stereo":
            stereo = [1, 3, 5, 7]
        elif pattern == "all-stereo":
            stereo = list(range(gm.LAYERS))
        else:
            stereo = distinct_layers(rng, 3, range(gm.LAYERS))
        angle = uniform(rng, *PROBE_ANGLE)
        angles = [angle * (-1) ** stereo.index(i) if i in stereo else 0.0 for i in range(gm.LAYERS)]
        units = [unit * log_uniform(rng, *draw.units) for unit in UNIT]
        z = [LAYER_Z[i] + uniform(rng, -0.3, 0.3) for i in range(gm.LAYERS)]
        scale = log_uniform(rng, *draw.sigma)
        sigma = [scale * uniform(rng, 1.0 - PROBE_SPREAD, 1.0 + PROBE_SPREAD) for _ in range(gm.LAYERS)]
        special = []
        if draw.coarse != 1.0:
            special = [pick(rng, [0, gm.LAYERS - 1])]
            sigma[special[0]] *= draw.coarse
        try:
            return sector_geometry(rng, draw.sector, "probe " + pattern, special, angles, z, sigma, units)
        except ValueError:
            continue


def moved(candidate, k, value):
    """The candidate with p[0] larger by value, or None where a hit leaves the strips"""
    x = [candidate.x[i] + round_half_up(k.H[i][0] * value / (1 << 16)) if candidate.mask >> i & 1 else 0
         for i in range(gm.LAYERS)]
    if not all(0 <= position < STRIPS for position in x):
        return None
    return gm.Candidate(x, candidate.mask, candidate.sector)


def shifted(rng, candidate, k, strips):
    """The candidate moved towards the far end of the strips by a distance in strips, on the layer
    whose H[i][0] is largest"""
    sign = 1 if sum(k.x0) < gm.LAYERS * STRIPS // 2 else -1
    return moved(candidate, k, sign * uniform(rng, *strips) * (1 << 16) / max(row[0] for row in k.H))


def at_edge(candidate, k):
    """The candidate moved up until its first hit to reach it lies on the first strip above the dx
    range, DX_LIMIT strips above x0"""
    dx = gm.offsets(candidate, k)
    present = [i for i in range(gm.LAYERS) if candidate.mask >> i & 1]
    first = min(present, key=lambda i: Fraction(gm.DX_LIMIT - dx[i], k.H[i][0]))
    edge = moved(candidate, k, Fraction((gm.DX_LIMIT - dx[first]) << 16, k.H[first][0]))
    if edge is not None:
        edge.x[first] = k.x0[first] + gm.DX_LIMIT
    return edge


def probe_candidate(rng, geometry, draw):
    """A candidate of the draw and its outlier layers, or None where a moved track leaves the strips"""
    free = [i for i in range(gm.LAYERS) if i not in geometry.special]
    missing = distinct_layers(rng, pick(rng, draw.missing), free)
    present = [i for i in free if i not in missing]
    outliers = distinct_layers(rng, pick(rng, draw.outliers), present)
    candidate = make_candidate(rng, geometry, layers_mask(missing), outliers, False)
    if draw.shift:
        candidate = shifted(rng, candidate, geometry.constants, draw.shift)
    if draw.edge and candidate is not None:
        candidate = at_edge(candidate, geometry.constants)
    return candidate, outliers


def is_probe(candidate, k, rule):
    return all(lone_rule(candidate, k, t2, guard) == rule for t2, guard in PROBE_THRESHOLDS)


def passes_by_sum(candidate, k):
    """Whether the removal in which the track's sum of |w[k]| first passes the limit keeps its own
    |w[k]| within it, at every set's thresholds"""
    for t2, guard in PROBE_THRESHOLDS:
        steps = []
        original = gm.downdate

        def downdate(state, k, hit, d_hit, peaks=None, final=False):
            before = state.residual_sum
            original(state, k, hit, d_hit, peaks, final)
            steps.append((state.residual_sum - before, state.residual_sum))

        with mock.patch.object(gm, "downdate", downdate):
            gm.fit_candidate(candidate, k, t2, guard)
        passing = [own for own, total in steps if total > gm.RESIDUAL_LIMIT]
        if not passing or passing[0] > gm.RESIDUAL_LIMIT:
            return False
    return True


def search_probe(rng, rule, draw):
    """A sector, a candidate that probes the rule at every set's thresholds, and its outlier layers"""
    guard = max(guard for _, guard in PROBE_THRESHOLDS)
    for _ in range(draw.sectors):
        geometry = make_probe_sector(rng, draw)
        k = geometry.constants
        if draw.scan:
            for missing, rejected, causes in removal_orders(k, guard):
                if causes != {rule}:
                    continue
                outliers = sorted(rejected)
                for _ in range(PROBE_LAYOUT_TRIES):
                    candidate = make_candidate(rng, geometry, layers_mask(missing), outliers, False)
                    if is_probe(candidate, k, rule):
                        return geometry, candidate, outliers
        else:
            for _ in range(draw.candidates):
                candidate, outliers = probe_candidate(rng, geometry, draw)
                if candidate is None or not is_probe(candidate, k, rule):
                    continue
                if not draw.by_sum or passes_by_sum(candidate, k):
                    return geometry, candidate, outliers
    raise RuntimeError("no probe for %s in %d sectors" % (rule, draw.sectors))


# |p| of step 2 is 2^17 at most, since |M| is 2^17 at most and |dx| 2^11 on eight layers, and p
# clamps only at +2^17, which needs the parameter's row of M at -2^17 on every layer (within 4 LSB
# in all) and every hit at dx = -2048. A track's removals move p by at most the largest |g[a]|
# among them. In drawn sectors the entries of a row of M spread, and the largest sum of |M| / 8
# over 300 of the probes' sectors, drawn with units from 0.1 to 4 and hit errors from 1.5 to 10
# strips, was 113,817. The draw of the p probe of the previous revision,
# 200 sectors of 50 candidates moved close to the limit of p[0], found none within the dx rule.
# The p probes therefore take an edge sector, whose offset is exactly the mean of the hits: its
# layers lie symmetric about the centre, the other columns of H each sum to zero and every hit
# error is the same. With the offset unit at -1/16 strip its row of M is -2^17. EDGE_SIGMA keeps
# C[0][0], 32 V there, within 18 bits, and the w[k] of the p probe's rejection (721) within the
# residual rule. In the step-2 probe all eight hits lie at dx = -2048 and p[0] comes to 2^17. In
# the downdate probe layer 3's hit lies 300 strips above the others, and its rejection takes
# p[0] there.
EDGE_SIGMA = 3.65


def edge_sector(sector):
    position = [-7, -5, -3, -1, 1, 3, 5, 7]
    curvature = [28, 4, -12, -20, -20, -12, 4, 28]
    side = [1, -1, 1, -1, -1, 1, -1, 1]
    H = [[-1024, 1170 * position[i], 200 * curvature[i], 2048 * side[i], 420 * side[i] * position[i]]
         for i in range(gm.LAYERS)]
    V = [round_half_up(EDGE_SIGMA * EDGE_SIGMA * 256)] * gm.LAYERS
    M, C = quantized_fit(H, V)
    x0 = [SECTOR_STRIPS * sector + SECTOR_STRIPS // 2] * gm.LAYERS
    return Geometry(sector, "probe edge", [], [EDGE_SIGMA] * gm.LAYERS, gm.SectorConstants(x0, V, M, H, C, sector))


# A track's removals move r[i] by at most the largest |hg[i]| among them, since their |w[k]| add
# up to 2^11 or less, so r clamps, in step 2 or in a downdate, only on a hit some 30,000 strips
# off its prediction from the others (|4 dx| is 2^13 at most). A pull test rejects such a hit
# through a w[k] far above 2^11 unless it stops at six hits, and the layers that pin the
# prediction so far out are left with a d near the guard. The r probes take a sector of
# all-stereo layers at 0.1 rad, where layer 7's row of H is -8 times a signed sum of the rows of
# layers 0 and 3 to 6, and layers 7, 1 and 2 take the largest V. With V of 300 on the other
# layers their d come to 25 to 28, just above the guard set's GUARD. The candidates miss layers
# 1 and 2. In the step-2 probe the hits lie at the edges of the dx range or where the missing
# layers' residuals are 0, and r[7] clamps in step 2. In the downdate probe they lie a little
# nearer, and the two removals carry r[7] from 131,038 over the limit.
EXTRAPOLATED_SIGNS = {0: 1, 3: 1, 4: 1, 5: 1, 6: -1}
EXTRAPOLATED_V = [300, gm.S18_MAX, gm.S18_MAX, 300, 300, 300, 300, gm.S18_MAX]


def extrapolated_sector(sector):
    angles = [0.1 * (-1) ** i for i in range(gm.LAYERS)]
    H = layout_rows(angles, LAYER_Z, UNIT)
    H[7] = [checked18(-8 * sum(sign * H[i][j] for i, sign in EXTRAPOLATED_SIGNS.items()), "H")
            for j in range(gm.PARAMS)]
    M, C = quantized_fit(H, EXTRAPOLATED_V)
    x0 = [SECTOR_STRIPS * sector + SECTOR_STRIPS // 2] * gm.LAYERS
    sigma = [math.sqrt(v / 256.0) for v in EXTRAPOLATED_V]
    return Geometry(sector, "probe extrapolated", [], sigma,
                    gm.SectorConstants(x0, list(EXTRAPOLATED_V), M, H, C, sector))


# sector, its layout, each layer's dx (None where missing) and the outlier layers
PROBE_BUILDS = {
    "p": (81, edge_sector, [-2048, -2048, -2048, -1748, -2048, -2048, -2048, -2048], [3]),
    "step-2 p": (93, edge_sector, [-2048] * gm.LAYERS, []),
    "r": (60, extrapolated_sector, [2047, None, None, 806, 20, 1939, -2048, 1888], []),
    "step-2 r": (59, extrapolated_sector, [2047, None, None, 1084, -362, 2047, -2048, 2047], []),
}


def build_probe(rule):
    """The sector, candidate and outlier layers of a built probe; fails where it no longer probes
    its rule"""
    sector, layout, dx, outliers = PROBE_BUILDS[rule]
    geometry = layout(sector)
    k = geometry.constants
    x = [k.x0[i] + value if value is not None else 0 for i, value in enumerate(dx)]
    candidate = gm.Candidate(x, layers_mask([i for i, value in enumerate(dx) if value is None]), sector)
    if not is_probe(candidate, k, rule):
        raise RuntimeError("the built %s probe no longer probes its rule" % rule)
    return geometry, candidate, outliers


def dx_layer_probe(rng, geometry, layer):
    """A candidate of the dx probe's sector whose only hit outside the dx range is on one layer"""
    k = geometry.constants
    for _ in range(PROBE_LAYOUT_TRIES * 100):
        candidate = make_candidate(rng, geometry, 0xFF, [], False)
        edge = at_edge(candidate, k)
        if edge is None:
            continue
        dx = gm.offsets(edge, k)
        outside = [i for i in range(gm.LAYERS) if not -gm.DX_LIMIT <= dx[i] < gm.DX_LIMIT]
        if outside == [layer] and is_probe(edge, k, "dx"):
            return edge
    raise RuntimeError("no dx probe with layer %d alone outside the range" % layer)


@functools.lru_cache(maxsize=None)
def status_probes():
    """(rule, geometry, candidate, outliers) of every rule that a probe can reach, found once
    for all sets"""
    drawn = [(rule,) + search_probe(random.Random(PROBE_SEED + index), rule, draw)
             for index, (rule, draw) in enumerate(PROBE_DRAWS.items())]
    # the engine flags each layer's dx apart, so each layer gets a probe of its own
    geometry = next(probe[1] for probe in drawn if probe[0] == "dx")
    rng = random.Random(PROBE_SEED)
    layers = [("dx", geometry, dx_layer_probe(rng, geometry, layer), []) for layer in range(gm.LAYERS)]
    return drawn + layers + [(rule,) + build_probe(rule) for rule in PROBE_BUILDS]


def clean_followers(rng, geometry, t2, guard):
    """Two clean candidates of a sector with status 0, one for each slot of the engine"""
    followers = []
    for _ in range(PROBE_LAYOUT_TRIES):
        candidate = make_candidate(rng, geometry, 0xFF, [], False)
        track = gm.fit_candidate(candidate, geometry.constants, t2, guard)
        if track.status == gm.STATUS_FITTED:
            followers.append(Entry(candidate, "after probe", [], track))
            if len(followers) == 2:
                return followers
    raise RuntimeError("no clean status-0 candidate in probe sector %d" % geometry.sector)


def add_status_probes(case):
    """Add the probes' sectors, and their candidates after the drawn ones, each followed by two
    clean status-0 candidates of the first probe's sector, a drawn one, so that a status flag
    that a probe sets and that is never cleared fails the next track in either slot"""
    probes = status_probes()
    for geometry in {id(probe[1]): probe[1] for probe in probes}.values():
        add_sector(case, geometry)
    followers = clean_followers(random.Random(PROBE_SEED), probes[0][1], case.t2, case.guard)
    for rule, geometry, candidate, outliers in probes:
        track = gm.fit_candidate(candidate, geometry.constants, case.t2, case.guard)
        case.entries.append(Entry(candidate, "probe " + rule, outliers, track))
        case.entries.extend(followers)


def probe_errors(constants, candidates, t2, guard):
    """Rules with a probe that no candidate of the set probes"""
    found = {lone_rule(c, constants[c.sector], t2, guard) for c in candidates if c.sector in constants}
    return ["no candidate probes %s" % rule for rule in RULES
            if rule not in UNREACHABLE_RULES and rule not in found]


SET_BUILDERS = [set_workload, set_peak, set_one_partition, set_missing, set_guard, set_mixed, set_partition,
                set_pull]


def build_sets():
    return [builder() for builder in SET_BUILDERS]


# statistics

def guard_paths(entry, case):
    """Where a hit is guarded: at or below the guard in step 2, a missing layer removed at or
    below it, at or below it after a downdate, a missing layer that an earlier removal left
    lost, or a hit lost in a downdate (one that left it below a quarter of its d)."""
    candidate = entry.candidate
    if entry.track.status == gm.STATUS_TOO_FEW:
        return set()
    k = case.geometries[candidate.sector].constants
    state = gm.full_fit(gm.offsets(candidate, k), k)
    present = [i for i in range(gm.LAYERS) if candidate.mask >> i & 1]
    at_step2 = {i for i in present if state.d[i] <= case.guard}
    _, trace = traced_fit(candidate, k, case.t2, case.guard)

    paths = set()
    if at_step2:
        paths.add("step 2")
    for step in trace:
        if "missing" in step and step["guarded"]:
            paths.add("missing layer lost" if step["lost"] else "missing removal")
    for step in trace:
        if "hits" not in step:
            continue
        if any(step["d"][i] <= case.guard and not step["lost"][i] and i not in at_step2 for i in step["hits"]):
            paths.add("after a downdate")
        if any(step["lost"][i] for i in step["hits"]):
            paths.add("lost in a downdate")
    return paths


def without_precision_guard(candidate, k, t2, guard):
    """The track as the model gives it with no hit ever marked lost (the arithmetic before the
    precision guard), to count the tracks that the guard changes."""
    return precision_free(gm.fit_candidate, candidate, k, t2, guard)


def count_lines(title, counter):
    lines = [title]
    for key in sorted(counter, key=str):
        lines.append("  %-28s %d" % (key, counter[key]))
    return lines


def set_stats(case):
    per_partition = [0] * 4
    kinds = {}
    rejections = {}
    statuses = {}
    paths = {}
    outliers = 0
    outliers_rejected = 0
    good_rejected = 0
    saturated = 0
    precision_changed = 0
    lone_rules = {}
    clean_chi2 = []
    for entry in case.entries:
        track = entry.track
        k = case.geometries[entry.candidate.sector].constants
        precision_changed += without_precision_guard(entry.candidate, k, case.t2, case.guard) != track
        rule = lone_rule(entry.candidate, k, case.t2, case.guard)
        if rule is not None:
            lone_rules[rule] = lone_rules.get(rule, 0) + 1
        per_partition[gm.partition_of(entry.candidate.sector)] += 1
        kinds[entry.kind] = kinds.get(entry.kind, 0) + 1
        rejections[track.rejected] = rejections.get(track.rejected, 0) + 1
        statuses[track.status] = statuses.get(track.status, 0) + 1
        for path in guard_paths(entry, case):
            paths[path] = paths.get(path, 0) + 1
        outliers += len(entry.outliers)
        removed = sum(1 for i in entry.outliers if not track.hits >> i & 1)
        outliers_rejected += removed
        good_rejected += track.rejected - removed
        saturated += track.chi2 == 65535
        if entry.kind == "clean" and track.status == gm.STATUS_FITTED:
            clean_chi2.append(track.chi2 / 16.0)

    lines = ["set %s: %d candidates, %d sectors, THRESH %d, GUARD %d"
             % (case.name, len(case.entries), len(case.geometries), case.t2, case.guard)]
    lines.append("sectors: " + ", ".join("%d %s %s" % (s, g.kind, g.special) if g.special
                                         else "%d %s" % (s, g.kind)
                                         for s, g in sorted(case.geometries.items())))
    lines.append("candidates per partition: " + " ".join(str(n) for n in per_partition))
    lines += count_lines("candidate kinds:", kinds)
    lines += count_lines("rejected hits per track:", rejections)
    lines += count_lines("status (0 fitted, 1 too few layers, 2 guarded):", statuses)
    lines += count_lines("guard reached:", paths)
    lines += count_lines("status 2 from one downdate rule alone:",
                         {rule: count for rule, count in lone_rules.items() if rule in DOWNDATE_RULES})
    lines += count_lines("status 2 from one rule of steps 1 and 2 alone:",
                         {rule: count for rule, count in lone_rules.items() if rule in FIT_RULES})
    lines.append("outlier hits: %d, rejected: %d; good hits rejected: %d"
                 % (outliers, outliers_rejected, good_rejected))
    lines.append("chi-square fields saturated: %d" % saturated)
    lines.append("tracks that the precision guard changes: %d" % precision_changed)
    if clean_chi2:
        lines.append("clean tracks: mean chi-square %.2f over %d tracks (3 degrees of freedom)"
                     % (sum(clean_chi2) / len(clean_chi2), len(clean_chi2)))
    return lines


# headroom

LIMITS = [
    ("x", (1 << 14) - 1), ("x0", gm.S18_MAX), ("V", gm.S18_MAX), ("M", gm.S18_MAX),
    ("H", gm.S18_MAX), ("C constant", gm.S18_MAX), ("dx", gm.S18_MAX), ("sum", gm.ACC_MAX),
    ("p", gm.S18_MAX), ("r", gm.S18_MAX), ("hm", gm.S18_MAX), ("1-hm", gm.S18_MAX),
    ("d", gm.S18_MAX), ("u", gm.S18_MAX), ("chi2", gm.ACC_MAX), ("g", gm.S18_MAX),
    ("gd", gm.S18_MAX), ("C", gm.S18_MAX), ("hg", gm.S18_MAX), ("hgd", gm.S18_MAX),
    ("w", gm.S18_MAX), ("threshold", gm.THRESHOLD_MAX), ("chi2 field", 65535),
]


def headroom(sets):
    regular = gm.Peaks()
    guarded = gm.Peaks()
    for case in sets:
        for geometry in case.geometries.values():
            k = geometry.constants
            for name, values in (("x0", k.x0), ("V", k.V), ("M", sum(k.M, [])),
                                 ("H", sum(k.H, [])), ("C constant", list(k.C.values()))):
                for value in values:
                    regular.see(name, value)
        for entry in case.entries:
            for i in range(gm.LAYERS):
                if entry.candidate.mask >> i & 1:
                    regular.see("x", entry.candidate.x[i], (1 << 14) - 1)
            peaks = gm.Peaks()
            track = gm.fit_candidate(entry.candidate, case.geometries[entry.candidate.sector].constants,
                                     case.t2, case.guard, peaks)
            target = guarded if track.status == gm.STATUS_GUARDED else regular
            for name, value in peaks.worst.items():
                target.worst[name] = max(target.worst.get(name, 0), value)
                target.saturated[name] = target.saturated.get(name, 0) + peaks.saturated[name]

    lines = ["%-11s %15s | %15s %8s %5s | %15s %8s %5s" % (
        "quantity", "limit", "fitted worst", "headroom", "sat", "guarded worst", "headroom", "sat")]
    for name, limit in LIMITS:
        row = "%-11s %15d" % (name, limit)
        for peaks in (regular, guarded):
            worst = peaks.worst.get(name)
            if worst is None:
                row += " | %15s %8s %5s" % ("-", "-", "-")
            else:
                bits = math.log2(limit / worst) if worst else float("inf")
                row += " | %15d %8.2f %5d" % (worst, bits, peaks.saturated.get(name, 0))
        lines.append(row)
    saturated = [name for name, _ in LIMITS if regular.saturated.get(name)]
    return lines, saturated


def generate(directory=CASES_DIR, verbose=True):
    sets = build_sets()
    for case in sets:
        constants = {sector: g.constants for sector, g in case.geometries.items()}
        candidates = [entry.candidate for entry in case.entries]
        tracks, per_partition = gm.run_block(candidates, constants, case.t2, case.guard)
        for entry, track in zip(case.entries, tracks):
            if track != entry.track:
                raise RuntimeError("refit differs in set %s" % case.name)
        path = os.path.join(directory, case.name)
        case_files.write_set(path, constants, candidates, tracks, per_partition, case.t2, case.guard)
        if case.name == rounding_probes.SET_NAME:
            case_files.write_probes(path, rounding_probes.PROBES,
                                    rounding_probes.probe_tracks(constants, case.t2, case.guard))
        stats = set_stats(case)
        case_files.write_lines(os.path.join(path, "stats.txt"), stats)
        if verbose:
            print("wrote %s: %s" % (path, stats[0]))

    table, saturated = headroom(sets)
    case_files.write_lines(os.path.join(directory, "headroom.txt"),
                           ["headroom in bits, log2(limit / worst magnitude before saturation)"] + table)
    if verbose:
        print("headroom in bits over the generated data:")
        for line in table:
            print("  " + line)
        if saturated:
            print("warning: %s saturate on tracks without a guarded hit" % ", ".join(saturated))
    return sets


if __name__ == "__main__":
    generate()
