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


class PrecisionCase(unittest.TestCase):
    """The candidates that lost their precision in a downdate"""

    FAR_CASES = ["far hit", "far missing layer", "far rejection"]

    # chi2 limit of the specification's verification section, and the top of the chi2 field,
    # as the precision study holds them
    CHI2_ABSOLUTE = precision_study.CHI2_ABSOLUTE
    CHI2_RELATIVE = precision_study.CHI2_RELATIVE
    CHI2_CAP = precision_study.CHI2_CAP

    def deviations(self, name):
        """The track of a case at the reset thresholds, its deviation from the least-squares fit
        of the hits it keeps in each parameter (sd), and its chi2 error against that fit with
        the error's bound"""
        constants, candidate = gen_cases.precision_case(name)
        track = gm.fit_candidate(candidate, constants, gm.THRESH_RESET, gm.GUARD_RESET)
        p, sigma, chi2 = precision_study.least_squares(constants, candidate, track.hits)
        deviations = [(track.p[j] - p[j]) / sigma[j] for j in range(gm.PARAMS)]
        error = abs(min(track.chi2 / 16.0, self.CHI2_CAP) - min(chi2, self.CHI2_CAP))
        bound = self.CHI2_ABSOLUTE + self.CHI2_RELATIVE * min(chi2, self.CHI2_CAP)
        print("\n%s: %s, least squares p %s, sd %s, chi2 %.2f" % (
            name, track, ", ".join("%.1f" % value for value in p), ", ".join("%.1f" % value for value in sigma), chi2))
        return track, p, sigma, deviations, error, bound

    def check_limits(self, name):
        # status 2, or status 0 within the specification's limits of the least-squares fit of
        # the hits that the track keeps
        track, p, sigma, deviations, error, bound = self.deviations(name)
        if track.status == gm.STATUS_GUARDED:
            return
        self.assertEqual(track.status, gm.STATUS_FITTED, track)
        worst = max(abs(value) for value in deviations)
        self.assertLessEqual(
            worst, precision_study.LIMIT_SIGMA,
            "status-0 track of %s, hits %02x, p %s lies %.2f sd off the least-squares fit of its hits "
            "(p %s, sd %s; deviations %s)" % (
                name, track.hits, track.p, worst, [round(value) for value in p], [round(value) for value in sigma],
                ", ".join("%.2f" % value for value in deviations)))
        self.assertLessEqual(error, bound, "status-0 track of %s, hits %02x: chi2 field %d is %.2f off the "
                             "least-squares chi-square, bound %.2f" % (name, track.hits, track.chi2, error, bound))

    def test_track_against_least_squares(self):
        for name in ("sector 32", "sector 70"):
            with self.subTest(case=name):
                self.check_limits(name)

    def test_far_cases_against_least_squares(self):
        for name in self.FAR_CASES:
            with self.subTest(case=name):
                self.check_limits(name)

    def test_chi2_after_far_rejection(self):
        # the chi-square of the seven hits left after the first rejection is above T2, so the
        # loop goes on and rejects layer 3
        constants, candidate = gen_cases.precision_case("far rejection")
        trace = []
        track = gm.fit_candidate(candidate, constants, gm.THRESH_RESET, gm.GUARD_RESET, trace=trace)
        step = [step for step in trace if step.get("rejected") == 1][0]
        hits = sum(1 << i for i in step["hits"])
        _, _, chi2 = precision_study.least_squares(constants, candidate, hits)
        bound = self.CHI2_ABSOLUTE + self.CHI2_RELATIVE * chi2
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
                    with mock.patch.object(gm, "RESIDUAL_RATIO", 0):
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


class DowndateProbes(unittest.TestCase):
    """Candidates whose status 2 comes from one rule of the downdate alone"""

    def test_rules_split(self):
        reached = list(gen_cases.PROBE_DRAWS)
        self.assertEqual(sorted(reached + gen_cases.UNREACHABLE_RULES), sorted(gen_cases.DOWNDATE_RULES))
        self.assertEqual([rule for rule, *_ in gen_cases.downdate_probes()], reached)

    def test_sets_carry_every_probe(self):
        for name in ("guard", "partition"):
            print("\nchecking the downdate probes of %s" % name)
            constants, candidates, _, _, t2, guard = case_files.read_set(os.path.join(gen_cases.CASES_DIR, name))
            self.assertEqual(gen_cases.probe_errors(constants, candidates, t2, guard), [], name)

    def test_probes_against_model_switches(self):
        # the model's own switches give every probe status 0 and otherwise the same track
        for rule, geometry, candidate, _ in gen_cases.downdate_probes():
            if rule.startswith("floor"):
                switch = ("D_FLOOR", 0)
            elif rule == "residual":
                switch = ("RESIDUAL_RATIO", 0)
            else:
                switch = ("CLAMP_GUARD", False)
            for t2, guard in gen_cases.PROBE_THRESHOLDS:
                with self.subTest(rule=rule, guard=guard):
                    track = gm.fit_candidate(candidate, geometry.constants, t2, guard)
                    with mock.patch.object(gm, *switch):
                        without = gm.fit_candidate(candidate, geometry.constants, t2, guard)
                    self.assertEqual(track.status, gm.STATUS_GUARDED)
                    self.assertEqual(without, gm.Track(track.p, track.chi2, track.hits, track.sector,
                                                       gm.STATUS_FITTED, track.rejected))

    def test_probe_check_catches_a_missing_probe(self):
        # the guard set without the p probe's candidate
        constants, candidates, _, _, t2, guard = case_files.read_set(os.path.join(gen_cases.CASES_DIR, "guard"))
        candidate = [candidate for rule, _, candidate, _ in gen_cases.downdate_probes() if rule == "p"][0]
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
