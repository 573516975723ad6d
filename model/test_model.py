"""Fit model self-tests"""

import filecmp
import importlib.util
import math
import os
import random
import shutil
import subprocess
import sys
import tempfile
import unittest
from fractions import Fraction
from unittest import mock

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

# GTF_MODEL=FILE runs the tests on another copy of the fit model, such as one from before a change
if os.environ.get("GTF_MODEL"):
    _spec = importlib.util.spec_from_file_location("gtf_model", os.environ["GTF_MODEL"])
    sys.modules["gtf_model"] = importlib.util.module_from_spec(_spec)
    _spec.loader.exec_module(sys.modules["gtf_model"])
    print("testing the fit model in %s" % os.environ["GTF_MODEL"])
    # An older model lacks some of the rules' switches, which the precision study records on
    # import. They are added turned off, and that model never reads them.
    for _name in ("PRECISION_RATIO", "D_FLOOR", "CLAMP_GUARD", "RESIDUAL_LIMIT", "DX_LIMIT", "CHI2_FROM_RESIDUALS"):
        if not hasattr(sys.modules["gtf_model"], _name):
            print("the model has no %s; the tests give it one, turned off" % _name)
            setattr(sys.modules["gtf_model"], _name, 0)

import case_files
import check_model
import gen_cases
import gtf_model as gm
import precision_study
import rounding_probes

SET_NAMES = ["workload", "peak", "one_partition", "missing", "guard", "mixed", "partition", "pull"]
_sets = []


def generated_sets():
    if not _sets:
        _sets.extend(gen_cases.build_sets())
    return _sets


def hand_sector():
    """Layers 0-1 see p0, 2-3 p1, 4-5 p2, 6 p3 and 7 p4, all at 1 strip^2."""
    H = [[0] * gm.PARAMS for _ in range(gm.LAYERS)]
    M = [[0] * gm.LAYERS for _ in range(gm.PARAMS)]
    for i, j in enumerate([0, 0, 1, 1, 2, 2, 3, 4]):
        H[i][j] = 1 << 14
        M[j][i] = 1 << 15 if i < 6 else 1 << 16
    C = {pair: 0 for pair in gm.C_PAIRS}
    for j, value in enumerate([128, 128, 128, 256, 256]):
        C[(j, j)] = value
    return gm.SectorConstants([1000] * 8, [256] * 8, M, H, C, 0)


class Arithmetic(unittest.TestCase):

    def test_rnd(self):
        cases = [(5, 0, 5), (3, 1, 2), (-3, 1, -1), (-5, 2, -1), (-6, 2, -1), (-7, 2, -2),
                 (6, 2, 2), (1 << 20, 14, 64), ((1 << 13) - 1, 14, 0), (1 << 13, 14, 1)]
        for x, s, want in cases:
            self.assertEqual(gm.rnd(x, s), want, (x, s))

    def test_sat(self):
        self.assertEqual(gm.sat(131072), 131071)
        self.assertEqual(gm.sat(-131073), -131072)
        self.assertEqual(gm.sat(-5), -5)
        self.assertEqual(gm.usat16(-1), 0)
        self.assertEqual(gm.usat16(70000), 65535)

    def test_reciprocal_exact(self):
        print("\nchecking the reciprocal for all 131071 inputs")
        for v in range(1, 1 << 17):
            mant, n = gm.recip(v)
            a = v << (17 - n)
            self.assertTrue(0 <= n <= 16 and (1 << 17) <= a < (1 << 18), v)
            if a == 1 << 17:
                self.assertEqual(mant, (1 << 18) - 1, v)
            else:
                self.assertTrue(mant * a <= (1 << 35) < (mant + 1) * a, v)
        self.assertEqual(gm.recip(0), gm.recip(1))
        self.assertEqual(gm.recip(-40), gm.recip(1))

    def test_div_rounding(self):
        rng = random.Random(5)
        for _ in range(20000):
            x = rng.randint(gm.S18_MIN, gm.S18_MAX)
            v = rng.randint(1, gm.S18_MAX)
            c = rng.choice([2, 4])
            mant, n = gm.recip(v)
            exact = Fraction(x * mant, 1 << (n + c))
            want = gm.sat((exact + Fraction(1, 2)).__floor__())
            self.assertEqual(gm.div(x, v, c), want, (x, v, c))
            ideal = Fraction(x, v) * (1 << (18 - c))
            if abs(ideal) < gm.S18_MAX:
                self.assertLessEqual(abs(gm.div(x, v, c) - ideal), Fraction(1, 2) + abs(ideal) / (1 << 17))
        self.assertEqual(gm.div(100, 0, 4), gm.div(100, 1, 4))


class PullMetric(unittest.TestCase):

    def test_log_table(self):
        self.assertEqual(len(gm.LOG_TABLE), 64)
        for j, value in enumerate(gm.LOG_TABLE):
            self.assertEqual(value, round(64 * math.log2(1 + j / 64)), j)
        self.assertEqual(gm.LOG_TABLE[-1], 63)
        self.assertEqual(gm.LOG_TABLE, sorted(gm.LOG_TABLE))

    def test_log_value(self):
        # small x pads with zeros below, larger x drops the bits below the sixth
        cases = [(1, 0), (3, 101), (5, 149), (0b10000011111, 641), (131071, 1087), (1 << 17, 1088)]
        for x, want in cases:
            self.assertEqual(gm.log_value(x), want, x)

    def test_span_holds(self):
        print("\nsearching the worst misranked pair")
        ratio, _, _ = check_model.worst_misranked_pair()
        self.assertLess(ratio, check_model.METRIC_SPAN)
        self.assertGreater(ratio, 1.07)
        self.assertLess(check_model.METRIC_SPAN, 1.08)

    def test_close_pulls_ranked(self):
        # pulls squared 92.3 and 104.4, and 128.0 and 141.1, which a coarser metric tied
        self.assertLess(gm.pull_metric(-30, 156), gm.pull_metric(39, 233))
        self.assertLess(gm.pull_metric(-32, 128), gm.pull_metric(51, 295))


class HandCase(unittest.TestCase):

    def test_one_rejection_with_tie(self):
        k = hand_sector()
        dx = [2, -2, 20, 0, 1, 1, 5, 3]
        candidate = gm.Candidate([1000 + value for value in dx], 0xFF, 12)

        state = gm.full_fit(gm.offsets(candidate, k), k)
        self.assertEqual(state.p, [0, 40, 4, 20, 12])
        self.assertEqual(state.r, [8, -8, 40, -40, 0, 0, 0, 0])
        self.assertEqual(state.d, [128] * 6 + [0, 0])
        self.assertEqual(state.chi2, 212992)

        # layers 2 and 3 tie on the metric, so the lower one goes
        hit, reason = gm.pull_test(state, 144, 16)
        self.assertEqual((hit, reason), (2, "reject"))
        self.assertEqual(state.status, gm.STATUS_GUARDED)

        track = gm.fit_candidate(candidate, k, 144, 16)
        self.assertEqual(track, gm.Track([0, 0, 4, 20, 12], 128, 0xFB, 12, gm.STATUS_GUARDED, 1))

    def test_missing_layer_at_guard(self):
        k = hand_sector()
        dx = [2, -2, 1, -1, 1, 1, 0, 3]
        candidate = gm.Candidate([1000 + value for value in dx], 0xBF, 3)
        state = gm.full_fit(gm.offsets(candidate, k), k)
        gm.remove_missing(state, candidate, k, 16)

        # d[6] = 0 is taken as 17, so C33 grows by g^2 / 17 (3855)
        self.assertEqual(state.status, gm.STATUS_GUARDED)
        self.assertEqual(state.C[(3, 3)], 4111)
        self.assertEqual(state.p, [0, 0, 4, 0, 12])
        self.assertEqual(state.hits(), [0, 1, 2, 3, 4, 5, 7])

    def test_too_few_layers(self):
        k = hand_sector()
        candidate = gm.Candidate([1000] * 8, 0x1F, 77)
        track = gm.fit_candidate(candidate, k)
        self.assertEqual(track, gm.Track([0] * 5, 0, 0x1F, 77, gm.STATUS_TOO_FEW, 0))

    def test_log_metric_case(self):
        case = check_model.log_metric_case()
        self.assertEqual(case["model"], case["A"])
        self.assertEqual(case["float"], case["A"])
        self.assertEqual(case["log metric"], case["B"])


class Packing(unittest.TestCase):

    def test_candidate_round_trip(self):
        rng = random.Random(1)
        for _ in range(500):
            candidate = gm.Candidate([rng.randrange(1 << 14) for _ in range(8)],
                                     rng.randrange(256), rng.randrange(128))
            data = gm.pack_candidate(candidate)
            self.assertEqual(data >> 127, 0)
            self.assertEqual(gm.unpack_candidate(data), candidate)
        data = gm.pack_candidate(gm.Candidate([0] * 7 + [0x3FFF], 0x80, 0x7F))
        self.assertEqual(data, (0x3FFF << 98) | (0x80 << 112) | (0x7F << 120))

    def test_track_round_trip(self):
        rng = random.Random(2)
        for _ in range(500):
            track = gm.Track([rng.randint(gm.S18_MIN, gm.S18_MAX) for _ in range(5)], rng.randrange(65536),
                             rng.randrange(256), rng.randrange(128), rng.randrange(3), rng.randrange(3))
            data = gm.pack_track(track)
            self.assertEqual(data >> 125, 0)
            self.assertEqual(gm.unpack_track(data), track)
        track = gm.Track([-1, 0, 0, 0, 1], 0xFFFF, 0xA5, 0x7F, 2, 2)
        data = gm.pack_track(track)
        self.assertEqual(data & gm.MASK18, gm.MASK18)
        self.assertEqual((data >> 72) & gm.MASK18, 1)
        self.assertEqual((data >> 90) & 0xFFFF, 0xFFFF)
        self.assertEqual((data >> 106) & 0xFF, 0xA5)
        self.assertEqual((data >> 114) & 0x7F, 0x7F)
        self.assertEqual((data >> 121) & 3, 2)
        self.assertEqual((data >> 123) & 3, 2)

    def test_constant_round_trip(self):
        rng = random.Random(3)
        for _ in range(100):
            values = [rng.randint(gm.S18_MIN, gm.S18_MAX) for _ in range(112)]
            constants = gm.constants_from_values(values)
            self.assertEqual(constants.values(), values)
            words = gm.pack_constant_words(constants)
            self.assertEqual(len(words), 16)
            self.assertTrue(all(word >> 126 == 0 for word in words))
            self.assertEqual(gm.unpack_constant_words(words).values(), values)

    def test_constant_layout(self):
        constants = hand_sector()
        values = constants.values()
        self.assertEqual(values[8], 256)
        self.assertEqual(values[16 + 10 * 6 + 3], 1 << 16)
        self.assertEqual(values[16 + 10 * 6 + 5 + 3], 1 << 14)
        self.assertEqual(values[96 + 12], 256)
        words = gm.pack_constant_words(constants)
        self.assertEqual((words[1] >> 18) & gm.MASK18, 256)
        self.assertEqual(gm.constant_address(127, 15), 0x7FF)

    def test_routing(self):
        self.assertEqual([gm.partition_of(s) for s in (0, 31, 32, 63, 64, 95, 96, 127)],
                         [0, 0, 1, 1, 2, 2, 3, 3])
        k = hand_sector()
        candidates = [gm.Candidate([1000] * 8, 0xFF, sector) for sector in (96, 0, 33, 1, 97, 64)]
        constants = {c.sector: k for c in candidates}
        tracks, per_partition = gm.run_block(candidates, constants)
        self.assertEqual([t.sector for t in tracks], [96, 0, 33, 1, 97, 64])
        self.assertEqual([[t.sector for t in part] for part in per_partition],
                         [[0, 1], [33], [64], [96, 97]])


class CaseFiles(unittest.TestCase):

    def test_sets_verify(self):
        for name in SET_NAMES:
            directory = os.path.join(gen_cases.CASES_DIR, name)
            print("\nverifying %s" % directory)
            self.assertEqual(case_files.verify_set(directory), [], name)
            for file_name in sorted(os.listdir(directory)):
                with open(os.path.join(directory, file_name)) as handle:
                    self.assertEqual(handle.readline().rstrip("\n"), case_files.HEADER, file_name)

    def test_reproducible(self):
        with tempfile.TemporaryDirectory() as directory:
            print("\nregenerating the case sets in %s" % directory)
            gen_cases.generate(directory, verbose=False)
            names = sorted(os.listdir(directory))
            self.assertEqual(names, sorted(os.listdir(gen_cases.CASES_DIR)))
            for name in names:
                here = os.path.join(directory, name)
                there = os.path.join(gen_cases.CASES_DIR, name)
                files = sorted(os.listdir(here)) if os.path.isdir(here) else [None]
                for file_name in files:
                    a = os.path.join(here, file_name) if file_name else here
                    b = os.path.join(there, file_name) if file_name else there
                    self.assertTrue(filecmp.cmp(a, b, shallow=False), b)

    def test_rounding_probes_match_model(self):
        directory = os.path.join(gen_cases.CASES_DIR, rounding_probes.SET_NAME)
        print("\nchecking the rounding probes in %s" % directory)
        self.assertEqual(rounding_probes.verify_probes(directory), [])
        candidates, tracks = case_files.read_probes(directory)
        self.assertEqual((len(candidates), len(tracks)), (41, 41))
        result = subprocess.run([sys.executable, os.path.join(HERE, "rounding_probes.py"), directory],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_rounding_probes_catch_dropped_roundings(self):
        # each probe's track changes when one rounding of gd, hgd, w or u is dropped, and each
        # partition's probes catch every rounding that they caught when they were chosen
        directory = os.path.join(gen_cases.CASES_DIR, rounding_probes.SET_NAME)
        self.assertEqual(rounding_probes.coverage_errors(directory), [])

    def test_rounding_harness_catches_a_blind_probe(self):
        # a probe that no dropped rounding changes (a too-few-layer candidate) is reported
        directory = os.path.join(gen_cases.CASES_DIR, rounding_probes.SET_NAME)
        blind = gm.pack_candidate(gm.Candidate([0] * 8, 0x1F, gm.unpack_candidate(rounding_probes.PROBES[0]).sector))
        with mock.patch.object(rounding_probes, "PROBES", [blind] + rounding_probes.PROBES[1:]):
            errors = rounding_probes.coverage_errors(directory)
        self.assertIn("probe 0: no dropped rounding of gd, hgd, w or u changes its track", errors)

    def test_probe_check_catches_corrupt_files(self):
        for file_name, line in ((case_files.PROBE_EXPECT, 20), (case_files.PROBE_CAND, 7)):
            with tempfile.TemporaryDirectory() as directory:
                copy = os.path.join(directory, rounding_probes.SET_NAME)
                shutil.copytree(os.path.join(gen_cases.CASES_DIR, rounding_probes.SET_NAME), copy)
                path = os.path.join(copy, file_name)
                with open(path) as handle:
                    lines = handle.readlines()
                # flip the lowest bit of one probe, after the two comment lines
                lines[line] = "%032x\n" % (int(lines[line], 16) ^ 1)
                with open(path, "w") as handle:
                    handle.writelines(lines)
                errors = rounding_probes.verify_probes(copy)
                self.assertTrue(any(file_name in error for error in errors), errors)
                result = subprocess.run([sys.executable, os.path.join(HERE, "rounding_probes.py"), copy],
                                        capture_output=True, text=True)
                self.assertEqual(result.returncode, 1, result.stdout + result.stderr)

    def test_checker_catches_corrupt_track(self):
        with tempfile.TemporaryDirectory() as directory:
            copy = os.path.join(directory, "mixed")
            shutil.copytree(os.path.join(gen_cases.CASES_DIR, "mixed"), copy)
            path = os.path.join(copy, "expect_p1.hex")
            with open(path) as handle:
                lines = handle.readlines()
            lines[5] = "%032x\n" % (int(lines[5], 16) ^ (1 << 20))
            with open(path, "w") as handle:
                handle.writelines(lines)
            errors = case_files.verify_set(copy)
            self.assertTrue(any("expect_p1.hex" in error for error in errors), errors)

    def test_checker_catches_corrupt_constant(self):
        with tempfile.TemporaryDirectory() as directory:
            copy = os.path.join(directory, "peak")
            shutil.copytree(os.path.join(gen_cases.CASES_DIR, "peak"), copy)
            path = os.path.join(copy, "const_data.hex")
            with open(path) as handle:
                lines = handle.readlines()
            # flip bit 16 of M[0][0] in word 2 of the first sector
            lines[3] = "%032x\n" % (int(lines[3], 16) ^ (1 << 52))
            with open(path, "w") as handle:
                handle.writelines(lines)
            self.assertNotEqual(case_files.verify_set(copy), [])

    def test_set_coverage(self):
        sets = {case.name: case for case in generated_sets()}
        self.assertEqual(sorted(sets), sorted(SET_NAMES))
        for case in sets.values():
            self.assertLessEqual(len(case.entries), 402)
            # two drawn sectors a partition at most, besides the precision cases' and the probes' sectors
            partitions = [gm.partition_of(s) for s, geometry in case.geometries.items()
                          if s not in gen_cases.PRECISION_SECTORS and not geometry.kind.startswith("probe")]
            self.assertTrue(all(partitions.count(k) <= 2 for k in range(4)), case.name)
        # the partition bench loads a set into one partition by the sectors' low five bits
        for name in ("partition", "pull"):
            locals_used = [s % 32 for s in sets[name].geometries]
            self.assertEqual(len(locals_used), len(set(locals_used)), name)
        self.assertTrue(all(e.track.rejected == 0 for e in sets["workload"].entries))
        self.assertTrue(all(e.track.rejected == 2 for e in sets["peak"].entries))
        self.assertTrue(all(gm.partition_of(s) == 0 for s in sets["one_partition"].geometries))
        first = sets["partition"].entries[0]
        self.assertEqual((first.track.rejected, first.track.status, gm.popcount(first.candidate.mask)),
                         (2, gm.STATUS_FITTED, 8))
        paths = set()
        for entry in sets["guard"].entries:
            paths |= gen_cases.guard_paths(entry, sets["guard"])
        self.assertEqual(paths, {"step 2", "missing removal", "after a downdate", "lost in a downdate",
                                 "missing layer lost"})
        layers = {gm.popcount(e.candidate.mask) for e in sets["missing"].entries}
        self.assertTrue({5, 6, 7} <= layers, layers)
        pull = sets["pull"]
        self.assertEqual(pull.t2, gen_cases.PULL_T2)
        self.assertTrue(all(gm.partition_of(s) == 0 for s in pull.geometries))

    def test_pull_probes_cover_every_log_error(self):
        pull = [case for case in generated_sets() if case.name == "pull"][0]
        for target in gen_cases.pull_targets():
            changed = [entry for entry in pull.entries
                       if gen_cases.fit_with_log_error(entry.candidate, pull.geometries[entry.candidate.sector].constants,
                                                       pull.t2, pull.guard, target) != entry.track]
            self.assertTrue(changed, target)

    def test_log_error_harness_is_neutral(self):
        # an error for a leading-one position that no |r| reaches changes nothing
        pull = [case for case in generated_sets() if case.name == "pull"][0]
        entry = pull.entries[0]
        k = pull.geometries[entry.candidate.sector].constants
        self.assertEqual(gen_cases.fit_with_log_error(entry.candidate, k, pull.t2, pull.guard, (0, "r", 17, 16)),
                         entry.track)


# Cases of the design review (*Review of the far-residual revision*) that the model before that
# revision fitted with status 0 beyond a limit: sector, mask, strips, THRESH and GUARD
REVIEW_CASES = {
    # clean track 10,500 strips from x0, p[0] clamped in step 2
    "A1": (0, 0xFF, [10588, 10489, 10583, 10483, 10592, 10495, 10590, 10488], 144, 16),
    # clean track 9,550 strips from x0, p[0] clamped in step 2, two good hits rejected
    "A2": (43, 0xFF, [15114, 15121, 15119, 15129, 15118, 15143, 15115, 15140], 144, 16),
    # layers 6 and 7 missing, the track 515 strips from x0, removals at w[k] of 2,020 and 1,862
    "D1": (13, 0x3F, [1212, 1218, 1210, 1208, 1209, 1215, 8917, 1329], 1, 0),
    # layers 0 and 7 missing, the track 530 strips from x0, the second removal at w[k] = 2048
    "D2": (20, 0x7E, [2654, 2083, 2104, 2086, 2103, 2087, 2094, 10560], 144, 0),
    # two hits 200 strips off, two good hits rejected, the first at w[k] = 2048
    "E": (72, 0xFF, [9278, 9292, 9086, 9287, 9271, 9281, 9260, 9077], 0, 0),
    # track 12,700 strips from x0 with one outlier
    "F": (127, 0xFF, [3634, 3641, 3602, 3649, 3632, 3663, 3675, 3667], 144, 0),
    # track 14,600 strips from x0, two rejections
    "G2": (2, 0xFF, [14967, 14887, 14967, 14898, 14966, 14896, 14967, 14900], 0, 0),
    # far hit kept under THRESH 1600, against the chi2 bound
    "G1": (52, 0xFF, [6720, 6719, 6712, 6724, 6707, 6721, 6701, 6714], 1600, 0),
    # hit errors below half a strip, so chi2 is not judged
    "B": (68, 0xFF, [8763, 8770, 8761, 8766, 8760, 8755, 8758, 8774], 144, 0),
    "C": (5, 0xFF, [694, 692, 695, 698, 698, 698, 701, 705], 144, 0),
}
# their sectors' constants in the order of the interface specification's constants table
REVIEW_VALUES = {
    "A1": [
        63, 64, 58, 58, 67, 70, 65,
        63, 3092, 3576, 3483, 2589, 2770, 2972,
        3825, 3009, 23626, -25865, 53413, -15152, 43168,
        5261, -11443, 10196, 0, 0, 15668, -15786,
        -17028, 53118, -55000, 5211, -8777, 3437, 5049,
        -8195, 23963, -10577, -17345, -2370, -9573, 5261,
        -5073, -3302, 0, 0, 34928, -13390, -19177,
        -73000, 18098, 5211, -3068, -5321, -5049, 2865,
        31825, 2929, -40279, 5429, -24171, 5261, 1045,
        -6463, 0, 0, 35821, 23641, 12531, 55995,
        41842, 5211, 6112, -1703, 5049, 5707, 22682,
        17952, 13117, 6584, 16641, 5261, 8633, 2957,
        0, 0, 16560, 21245, 14681, -30551, -31256,
        5211, 11388, 10257, -5049, -10634, 3999, 122,
        -135, 130, 726, 1883, 90, 770, 295,
        4220, -351, 3229, 8613, -1378, 6651, 0,
    ],
    "A2": [
        5570, 5562, 5574, 5571, 5568, 5567, 5562,
        5562, 1904, 3017, 4092, 3956, 2164, 3459,
        4042, 3062, 17897, -52852, 40026, 7208, -49625,
        4774, -5743, 5902, 16413, -4416, 38933, -48109,
        29338, -11658, 83898, 4774, -4482, 2085, -16413,
        3447, 19654, -8368, -27292, 4352, -23908, 4774,
        -2423, -2127, 16413, -1864, 29271, -11960, -35479,
        -8112, -10261, 4774, -184, -3857, -16413, 141,
        47932, 18092, -52414, 11320, -1477, 4774, 468,
        -3802, 16413, 360, 26958, 12075, -29024, -7511,
        -36804, 4774, 2872, -1424, -16413, -2208, 26973,
        43129, 39680, 9831, 75009, 4774, 4744, 2801,
        16413, 3649, 17295, 47993, 35165, -5429, -36833,
        4774, 5925, 6532, -16413, -4557, 5005, 171,
        -803, -106, 1792, 6738, 733, 523, 44,
        7610, 147, 4582, 419, 183, 14032, 43,
    ],
    "B": [
        8767, 8772, 8766, 8772, 8766, 8769, 8765,
        8773, 52, 60, 25, 50, 45, 27,
        39, 45, 24065, -90862, 90465, -50781, 27321,
        3038, -4266, 5815, 0, 0, 21437, 24887,
        12890, 80760, -130797, 3010, -2775, 1194, 5558,
        -4071, 92553, -110405, -84584, -2987, 108797, 3038,
        -1648, -1080, 0, 0, 47560, -24087, -61653,
        11988, 41201, 3038, -266, -2258, 0, 0,
        50595, -5810, -63788, 16958, 30127, 3038, 447,
        -2200, 0, 0, 55528, 64465, 33388, -87787,
        -61060, 3010, 1416, -1367, -5558, -2077, 28631,
        103423, 53399, 7371, -86451, 3038, 3073, 1916,
        0, 0, 34091, 39578, 20498, 24641, 69737,
        3010, 4051, 5109, 5558, 5943, 155, -31,
        -50, 3, 47, 326, 53, 63, -236,
        267, -69, -137, 182, -109, 488, 68,
    ],
    "C": [
        704, 704, 704, 704, 704, 704, 704,
        704, 22, 22, 22, 22, 22, 22,
        22, 22, 52864, -80835, 119642, -25218, 81439,
        2351, -3606, 4996, 0, 0, 27399, -54659,
        -46587, 85130, -111783, 2339, -2563, 1319, 3371,
        -4603, 65537, -44828, -40191, -18101, -10206, 2351,
        -1545, -1122, 0, 0, 79362, -43960, -59867,
        -106702, 10592, 2339, -513, -2333, -3371, 921,
        68813, 7355, -66686, -3653, -22526, 2351, 515,
        -2345, 0, 0, 76534, 76041, 20016, 88623,
        64963, 2339, 1538, -1116, 3371, 2762, 62697,
        75762, 40107, 18137, 44455, 2351, 2576, 1325,
        0, 0, 24571, 65342, 33295, -38069, -57412,
        2339, 3588, 4971, -3371, -6445, 150, 2,
        -11, -10, 32, 150, 18, 43, 20,
        150, 8, 89, 150, -19, 150, 5,
    ],
    "D1": [
        1731, 1734, 1724, 1724, 1724, 1730, 1722,
        1731, 1035, 887, 1690, 1018, 2039, 1677,
        1004, 2347, 9244, -39403, 24333, 16070, -10750,
        10897, -7530, 11278, 6143, -16075, 14794, -43542,
        33524, -33000, 34317, 10897, -4627, 761, -6143,
        9877, 10211, -10760, -29541, 18514, -14397, 10897,
        -3173, -2618, 6143, -6774, 17242, -8195, -35820,
        -23362, -11034, 10897, -740, -5455, -6143, 1580,
        10035, 6608, -19676, 18067, -3137, 10897, 1203,
        -5187, 6143, 2567, 11006, 15853, -22205, -15048,
        -16647, 10897, 2914, -3087, -6143, -6222, 19777,
        43555, 24883, 34745, 28284, 10897, 4548, 545,
        6143, 9708, 6226, 35884, 24501, -15986, -6636,
        10897, 7890, 12934, -6143, -16844, 385, 126,
        -99, 42, 0, 2093, 197, 115, -79,
        1871, -201, 685, 1217, 39, 705, 13,
    ],
    "D2": [
        2630, 2620, 2625, 2620, 2625, 2619, 2618,
        2618, 1708, 1244, 1515, 2011, 1821, 1387,
        1593, 2072, 4496, -22959, 10391, 9085, -13556,
        14755, -11572, 27657, 10410, -15398, 10494, -28775,
        9401, -18452, 27614, 14755, -8136, 8011, -10410,
        10826, 12164, -8847, -12206, 14057, -10993, 14755,
        -3589, -7461, 10410, -4775, 9243, -3879, -8609,
        -9822, -2569, 14755, -576, -11101, -10410, 767,
        10787, 4876, -8953, 12953, 476, 14755, 1769,
        -10290, 10410, 2353, 12614, 8164, -10848, -13749,
        -13046, 14755, 3654, -7323, -10410, -4862, 8938,
        26931, 10768, 15479, 24072, 14755, 8571, 10117,
        10410, 11404, 4036, 24489, 10056, -9549, -11999,
        14755, 11053, 24253, -10410, -14708, 270, 9,
        -72, 14, 7, 1074, 60, 77, -2,
        320, -19, 159, 511, 15, 679, 20,
    ],
    "E": [
        9279, 9284, 9277, 9286, 9280, 9284, 9274,
        9280, 1958, 3365, 1916, 2643, 2292, 2088,
        3533, 1945, 14645, -18984, 14619, 62375, -70529,
        4112, -16696, 18394, 1389, -2902, 36414, -14871,
        12440, -113298, 126914, 4112, -12926, 7757, -1389,
        2247, 41894, -3032, -16867, 102084, -62089, 4112,
        -5242, -5544, 1389, -911, 40025, -6989, -12504,
        -112973, -1358, 4112, -1032, -8060, -1389, 179,
        43154, 6835, -11561, 112716, 8724, 4112, 1685,
        -7891, 1389, 293, 38463, 2275, -14909, -107280,
        -62653, 4112, 6609, -4000, -1389, -1149, 30868,
        15181, 13809, 109342, 123893, 4112, 12680, 7156,
        1389, 2204, 15660, 19585, 14973, -52965, -62903,
        4112, 16462, 17657, -1389, -2861, 5513, -56,
        -259, -700, 3685, 762, 52, 2316, 173,
        880, 378, 2626, 47814, 440, 32975, 72,
    ],
    "F": [
        16323, 16317, 16319, 16318, 16315, 16323, 16320,
        16321, 877, 417, 734, 381, 627, 691,
        812, 856, 9547, -73444, 11028, 14161, -7806,
        6817, -3883, 28900, 5820, -19254, 18812, -81943,
        13987, -29934, 24623, 6817, -2312, 3015, -5820,
        11467, 23059, -25929, -11839, 23809, -12747, 6817,
        -1464, -5514, 5820, -7257, 32017, -26742, -14842,
        -29122, -3201, 6817, -814, -9451, -5820, 4036,
        29073, 32609, -11356, 30985, -640, 6817, 779,
        -9601, 5820, 3861, 18648, 43339, -9084, -16712,
        -13999, 6817, 1867, -1937, -5820, -9259, 17076,
        66764, 12168, 23291, 21193, 6817, 2821, 9969,
        5820, 13991, 9278, 65346, 9940, -16478, -7423,
        6817, 3745, 26097, -5820, -18569, 486, 134,
        -60, 110, -20, 4083, -23, 100, 55,
        167, -25, 101, 642, 15, 227, 127,
    ],
    "G1": [
        6725, 6714, 6722, 6722, 6723, 6714, 6721,
        6717, 121, 204, 104, 79, 86, 92,
        135, 160, 21481, -106725, 64916, 19214, -23614,
        3146, -2439, 4898, 3659, -6520, 33352, -77082,
        58766, -28906, 52937, 3146, -1898, 2140, -3659,
        5075, 38574, -61789, -64095, 32434, -39209, 3146,
        -1114, -638, 3659, -2980, 72335, -101137, -68380,
        -61918, 9782, 3146, -496, -1810, -3659, 1326,
        62570, 46542, -68929, 53006, 103, 3146, 307,
        -1989, 3659, 820, 45722, 64873, -49051, -39121,
        -44392, 3146, 1192, -427, -3659, -3188, 48027,
        121972, 68108, 42072, 62719, 3146, 1586, 861,
        3659, 4241, 19243, 113346, 58665, -16780, -18327,
        3146, 2321, 4239, -3659, -6205, 408, 8,
        -8, -7, 84, 1963, 189, 200, 19,
        889, 3, 294, 301, 4, 366, 52,
    ],
    "G2": [
        323, 314, 318, 314, 319, 323, 322,
        318, 1912, 1983, 1045, 1518, 1961, 1216,
        1710, 1439, 9708, -42818, 56620, -30264, 43579,
        9979, -7479, 10620, 0, 0, 7048, -23648,
        -19273, 89787, -53485, 9931, -5499, 3566, 3242,
        -8985, 23477, -23396, -33941, -13755, -18297, 9979,
        -2506, -3135, 0, 0, 18888, -15778, -19868,
        -112464, 12602, 9931, -1177, -4467, -3242, 1923,
        12349, 6823, -25930, 2058, -13938, 9979, 1336,
        -4381, 0, 0, 18229, 40766, 18213, 94169,
        41871, 9931, 3703, -1035, 3242, 6050, 11753,
        25318, 5360, 5423, 11769, 9979, 4889, 1747,
        0, 0, 6389, 32896, 18808, -34777, -24216,
        9931, 7977, 12861, -3242, -13034, 557, -63,
        -131, -219, 135, 2405, -174, 1067, 79,
        2549, -405, 1890, 11576, -1833, 3140, 2,
    ],
}


class PrecisionCase(unittest.TestCase):
    """The candidates that lost their precision in a fit"""

    FAR_CASES = ["far hit", "far missing layer", "far rejection"]

    def check_limits(self, name, constants, candidate, t2=gm.THRESH_RESET, guard=gm.GUARD_RESET):
        # status 2, or status 0 within the specification's limits of the least-squares fit of
        # the hits that the track keeps
        track = gm.fit_candidate(candidate, constants, t2, guard)
        print("\n%s at THRESH %d, GUARD %d: %s" % (name, t2, guard, track))
        if track.status == gm.STATUS_GUARDED:
            return
        self.assertEqual(track.status, gm.STATUS_FITTED, track)
        p, sigma, chi2 = precision_study.least_squares(constants, candidate, track.hits)
        deviations = [(track.p[j] - p[j]) / sigma[j] for j in range(gm.PARAMS)]
        worst = max(abs(value) for value in deviations)
        error = abs(min(track.chi2 / 16.0, precision_study.CHI2_CAP) - min(chi2, precision_study.CHI2_CAP))
        bound = precision_study.chi2_bound(chi2)
        judged = min(constants.V) >= precision_study.CHI2_V_MIN
        print("least squares p %s, sd %s, chi2 %.2f; worst %.2f sd, chi2 %.2f off, bound %.2f%s" % (
            ", ".join("%.1f" % value for value in p), ", ".join("%.1f" % value for value in sigma), chi2,
            worst, error, bound, "" if judged else " (not judged, V below %d)" % precision_study.CHI2_V_MIN))
        self.assertLessEqual(
            worst, precision_study.LIMIT_SIGMA,
            "status-0 track of %s, hits %02x, p %s lies %.2f sd off the least-squares fit of its hits "
            "(p %s, sd %s; deviations %s)" % (
                name, track.hits, track.p, worst, [round(value) for value in p], [round(value) for value in sigma],
                ", ".join("%.2f" % value for value in deviations)))
        if judged:
            self.assertLessEqual(error, bound, "status-0 track of %s, hits %02x: chi2 field %d is %.2f off the "
                                 "least-squares chi-square, bound %.2f" % (name, track.hits, track.chi2, error, bound))

    def check_case(self, name):
        constants, candidate = gen_cases.precision_case(name)
        self.check_limits(name, constants, candidate)

    def test_track_against_least_squares(self):
        for name in ("sector 32", "sector 70"):
            with self.subTest(case=name):
                self.check_case(name)

    def test_far_cases_against_least_squares(self):
        for name in self.FAR_CASES:
            with self.subTest(case=name):
                self.check_case(name)

    def test_review_cases_against_least_squares(self):
        # at the case's own THRESH and GUARD and at the reset values
        for name, (sector, mask, x, t2, guard) in REVIEW_CASES.items():
            constants = gm.constants_from_values(REVIEW_VALUES[name])
            candidate = gm.Candidate(list(x), mask, sector)
            for thresholds in dict.fromkeys([(t2, guard), (gm.THRESH_RESET, gm.GUARD_RESET)]):
                with self.subTest(case=name, thresh=thresholds[0], guard=thresholds[1]):
                    self.check_limits(name, constants, candidate, *thresholds)

    def test_chi2_judged_from_v_min(self):
        # case C's chi2 lies beyond the bound, which holds only from CHI2_V_MIN
        sector, mask, x, t2, guard = REVIEW_CASES["C"]
        constants = gm.constants_from_values(REVIEW_VALUES["C"])
        self.assertLess(min(constants.V), precision_study.CHI2_V_MIN)
        with mock.patch.object(precision_study, "CHI2_V_MIN", 0):
            with self.assertRaises(AssertionError):
                self.check_limits("C", constants, gm.Candidate(list(x), mask, sector), t2, guard)

    def test_chi2_after_far_rejection(self):
        # the chi-square of the seven hits left after the first rejection is above T2, so the
        # loop goes on and rejects layer 3
        constants, candidate = gen_cases.precision_case("far rejection")
        trace = []
        track = gm.fit_candidate(candidate, constants, gm.THRESH_RESET, gm.GUARD_RESET, trace=trace)
        step = [step for step in trace if step.get("rejected") == 1][0]
        hits = sum(1 << i for i in step["hits"])
        _, _, chi2 = precision_study.least_squares(constants, candidate, hits)
        bound = precision_study.chi2_bound(chi2)
        print("\nfar rejection: chi2 %.2f after the first rejection, least squares %.2f of hits %02x, "
              "bound %.2f; %s" % (step["chi2"] / 1024.0, chi2, hits, bound, track))
        self.assertLessEqual(abs(step["chi2"] / 1024.0 - chi2), bound,
                             "chi2 %.2f after the first rejection, least squares %.2f of hits %02x"
                             % (step["chi2"] / 1024.0, chi2, hits))
        self.assertEqual((track.rejected, track.hits), (2, 0xE7), track)

    def test_far_cases_from_residual_rule(self):
        # each far case has status 2 from the residual rule alone in both sets, and the model's
        # own switch gives it status 0 and otherwise the same track
        for name in self.FAR_CASES:
            _, candidate = gen_cases.precision_case(name)
            for set_name in ("guard", "partition"):
                with self.subTest(case=name, set=set_name):
                    constants, _, _, _, t2, guard = case_files.read_set(os.path.join(gen_cases.CASES_DIR, set_name))
                    k = constants[candidate.sector]
                    track = gm.fit_candidate(candidate, k, t2, guard)
                    self.assertEqual(track.status, gm.STATUS_GUARDED, track)
                    self.assertEqual(gen_cases.lone_rule(candidate, k, t2, guard), "residual")
                    with mock.patch.object(gm, "RESIDUAL_LIMIT", 0):
                        without = gm.fit_candidate(candidate, k, t2, guard)
                    self.assertEqual(without, gm.Track(track.p, track.chi2, track.hits, track.sector,
                                                       gm.STATUS_FITTED, track.rejected))

    def test_sets_carry_the_cases(self):
        # the guard set for the block bench and the partition set for the partition bench
        for name in gen_cases.PRECISION_CASES:
            _, candidate = gen_cases.precision_case(name)
            for set_name in ("guard", "partition"):
                with self.subTest(case=name, set=set_name):
                    constants, candidates, _, _, t2, guard = case_files.read_set(
                        os.path.join(gen_cases.CASES_DIR, set_name))
                    k = constants[candidate.sector]
                    self.assertEqual(k.values(), gen_cases.PRECISION_VALUES[candidate.sector])
                    self.assertIn(candidate, candidates)
                    track = gm.fit_candidate(candidate, k, t2, guard)
                    self.assertEqual(track.status, gm.STATUS_GUARDED)

        # sector 32 changes without the quarter rule, sector 70 at the reset GUARD without the
        # floor and clamp rules (the guard set's GUARD guards its hit before that downdate)
        constants, candidates, _, _, t2, guard = case_files.read_set(os.path.join(gen_cases.CASES_DIR, "partition"))
        _, candidate = gen_cases.precision_case("sector 32")
        self.assertNotEqual(gen_cases.without_precision_guard(candidate, constants[32], t2, guard),
                            gm.fit_candidate(candidate, constants[32], t2, guard))
        _, candidate = gen_cases.precision_case("sector 70")
        with mock.patch.object(gm, "D_FLOOR", 0), mock.patch.object(gm, "CLAMP_GUARD", False):
            self.assertEqual(gm.fit_candidate(candidate, constants[70], t2, guard).status, gm.STATUS_FITTED)


class StatusProbes(unittest.TestCase):
    """Candidates whose status 2 comes from one rule alone"""

    SWITCHES = {"floor missing": ("D_FLOOR", 0), "floor rejection": ("D_FLOOR", 0), "residual": ("RESIDUAL_LIMIT", 0),
                "dx": ("DX_LIMIT", 0)}

    def test_rules_split(self):
        reached = list(gen_cases.PROBE_DRAWS) + list(gen_cases.PROBE_BUILDS)
        self.assertEqual(sorted(reached + gen_cases.UNREACHABLE_RULES), sorted(gen_cases.RULES))
        # the drawn probes, one dx probe for each layer alone, then the built probes
        expected = list(gen_cases.PROBE_DRAWS) + ["dx"] * gm.LAYERS + list(gen_cases.PROBE_BUILDS)
        self.assertEqual([rule for rule, *_ in gen_cases.status_probes()], expected)

    def test_dx_probes_of_each_layer(self):
        # each layer's probe has that layer's hit alone outside the dx range
        probes = [entry for entry in gen_cases.status_probes() if entry[0] == "dx"][1:]
        for layer, (_, geometry, candidate, _) in enumerate(probes):
            dx = gm.offsets(candidate, geometry.constants)
            outside = [i for i in range(gm.LAYERS) if not -gm.DX_LIMIT <= dx[i] < gm.DX_LIMIT]
            self.assertEqual(outside, [layer], dx)

    def test_sets_carry_every_probe(self):
        for name in ("guard", "partition"):
            print("\nchecking the status probes of %s" % name)
            constants, candidates, _, _, t2, guard = case_files.read_set(os.path.join(gen_cases.CASES_DIR, name))
            self.assertEqual(gen_cases.probe_errors(constants, candidates, t2, guard), [], name)

    def test_probes_against_model_switches(self):
        # the model's own switches give every probe status 0 and otherwise the same track
        for rule, geometry, candidate, _ in gen_cases.status_probes():
            switch = self.SWITCHES.get(rule, ("CLAMP_GUARD", False))
            for t2, guard in gen_cases.PROBE_THRESHOLDS:
                with self.subTest(rule=rule, guard=guard):
                    track = gm.fit_candidate(candidate, geometry.constants, t2, guard)
                    with mock.patch.object(gm, *switch):
                        without = gm.fit_candidate(candidate, geometry.constants, t2, guard)
                    self.assertEqual(track.status, gm.STATUS_GUARDED)
                    self.assertEqual(without, gm.Track(track.p, track.chi2, track.hits, track.sector,
                                                       gm.STATUS_FITTED, track.rejected))

    def probe(self, rule):
        # the drawn probe of a rule (the dx rule has a probe of each layer after it)
        found = [entry for entry in gen_cases.status_probes() if entry[0] == rule]
        self.assertEqual(len(found), gm.LAYERS + 1 if rule == "dx" else 1, rule)
        return found[0]

    def test_residual_probe_passes_by_sum(self):
        # the removal that takes the sum of |w[k]| over the limit is within it alone, unlike the
        # far-hit case's single removal
        _, geometry, candidate, _ = self.probe("residual")
        self.assertTrue(gen_cases.passes_by_sum(candidate, geometry.constants))
        constants, candidate = gen_cases.precision_case("far hit")
        self.assertFalse(gen_cases.passes_by_sum(candidate, constants))

    def test_dx_probe_at_edge(self):
        # one hit on the first strip above the dx range, the others within it
        _, geometry, candidate, _ = self.probe("dx")
        dx = gm.offsets(candidate, geometry.constants)
        self.assertEqual(max(dx), gm.DX_LIMIT, dx)
        self.assertTrue(all(value >= -gm.DX_LIMIT for value in dx), dx)

    def test_built_probe_check_catches_a_moved_hit(self):
        # the step-2 p probe with its hits one strip nearer x0 clamps nothing
        sector, layout, dx, outliers = gen_cases.PROBE_BUILDS["step-2 p"]
        moved = (sector, layout, [value + 1 for value in dx], outliers)
        with mock.patch.dict(gen_cases.PROBE_BUILDS, {"step-2 p": moved}):
            with self.assertRaises(RuntimeError):
                gen_cases.build_probe("step-2 p")

    def test_harness_catches_an_unexplained_status(self):
        # status 2 from step 2 without a cause, and a sum of |w[k]| that the harness does not find
        _, geometry, candidate, _ = self.probe("dx")
        k = geometry.constants
        original_fit = gm.full_fit

        def guarded_fit(dx, k, peaks=None):
            state = original_fit(dx, k, peaks)
            state.status = gm.STATUS_GUARDED
            return state

        inside = gm.Candidate([k.x0[i] if candidate.mask >> i & 1 else 0 for i in range(gm.LAYERS)],
                              candidate.mask, candidate.sector)
        with mock.patch.object(gm, "full_fit", guarded_fit):
            with self.assertRaisesRegex(RuntimeError, "steps 1 and 2: causes"):
                gen_cases.lone_rule(inside, k, gm.THRESH_RESET, gm.GUARD_RESET)

        _, geometry, candidate, _ = self.probe("residual")
        original_downdate = gm.downdate

        def counted_twice(state, k, hit, d_hit, peaks=None, final=False):
            before = state.residual_sum
            original_downdate(state, k, hit, d_hit, peaks, final)
            state.residual_sum += state.residual_sum - before

        with mock.patch.object(gm, "downdate", counted_twice):
            with self.assertRaisesRegex(RuntimeError, "sum of"):
                gen_cases.lone_rule(candidate, geometry.constants, gm.THRESH_RESET, gm.GUARD_RESET)

    def test_probe_check_catches_a_missing_probe(self):
        # the guard set without the p probe's candidate
        constants, candidates, _, _, t2, guard = case_files.read_set(os.path.join(gen_cases.CASES_DIR, "guard"))
        candidate = [candidate for rule, _, candidate, _ in gen_cases.status_probes() if rule == "p"][0]
        kept = [c for c in candidates if c != candidate]
        self.assertEqual(len(kept), len(candidates) - 1)
        self.assertEqual(gen_cases.probe_errors(constants, kept, t2, guard), ["no candidate probes p"])


class FloatCheck(unittest.TestCase):

    def test_float_comparison(self):
        print("\ncomparing the generated sets with a float64 fit")
        report = check_model.compare_sets(generated_sets())
        self.assertEqual(report.failures, [])
        self.assertGreater(report.rows["downdates 0"]["states"], 500)

    def test_float_check_catches_wrong_choice(self):
        original = gm.pull_test

        def smallest_pull(state, t2, guard, peaks=None):
            hit, reason = original(state, t2, guard, peaks)
            if hit is None:
                return hit, reason
            above = [i for i in state.hits()
                     if state.d[i] > guard and not getattr(state, "lost", [False] * gm.LAYERS)[i]
                     and 256 * state.r[i] ** 2 > t2 * state.d[i]]
            return min(above, key=lambda i: Fraction(state.r[i] ** 2, state.d[i])), reason

        peak = [case for case in generated_sets() if case.name == "peak"]
        with mock.patch.object(gm, "pull_test", smallest_pull):
            report = check_model.compare_sets(peak)
        self.assertTrue(any("exact pull picks" in failure for failure in report.failures))


if __name__ == "__main__":
    unittest.main()
