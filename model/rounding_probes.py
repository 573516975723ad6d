#!/usr/bin/env python3
"""Rounding probes of the top testbench

Candidates in the missing set's sectors whose tracks change when the rounding of one
u, gd or hgd element, or of w, is dropped in their partition, which the set itself
rarely shows. model/gen_cases.py fits them with the missing set's constants, THRESH and
GUARD and writes them to tests/cases/missing/probe_cand.hex and probe_expect.hex,
which the top bench's missing run reads. Run this script to check those files
against the model.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import case_files
import gtf_model as gm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SET_NAME = "missing"
CASES = os.path.join(ROOT, "tests", "cases", SET_NAME)

# Packed candidates, in the order that the bench sends them: sectors 2 and 19
# (partition 0), 35 and 47 (1), 66 and 91 (2), 104 and 118 (3).
#
# Probes 2, 7, 13, 14, 16, 18, 21, 29 and 33 replace earlier ones, and 36 to 40 were added, since a
# downdate updates r through w[k] and forms chi2 again from u. The earlier probes in those places
# no longer changed with any dropped rounding, and u and w had open elements in every partition.
# They were drawn as the missing set draws its candidates, in its sectors and with its constants,
# from its kinds without the too-few one and from the clean and outlier kinds, and kept by a
# greedy cover of what drops_that_change() found in 160,000 draws. coverage_errors() checks the
# whole table.
PROBES = [
    0x02bf04bc00004d013d04f8147049414b,
    0x02db04dc14237f41560564c620518146,
    0x13f526bc9bf27289c700009c800009cc,
    0x13bb26e800027189ca27132f327349ef,
    0x13f326f09b526ec9bae22b74626dc9c1,
    0x13bd270800027209c027289c56d649cc,
    0x137b00009b526e89c126f000027109c7,
    0x13f926c89b126e49a526fc6a7da609c4,
    0x13df27309b900009c526f89d4271c9cd,
    0x02ef051013b04f68a1050c13c050c136,
    0x13fb26809b226c49d326e400026f49cc,
    0x23fe47051c147291c0474d1dc4748000,
    0x23ff46ed1ca47451ae46dd1b646b51aa,
    0x2fff5f417d85f357ce5f5d7c25f4d7cd,
    0x2f7fc6317c45f397b15f517c35f497ba,
    0x23df47451d4f5451c547411cb47191c7,
    0x2fff5f2d7cb5f117d55f257ca5ed97d4,
    0x2f7e00017bb5f157c05f197a35efc000,
    0x23ff46d11ba46dd1a946fd1c647351c0,
    0x42df851e13c000213e850a14984fe138,
    0x427ec74a15084da13784f612b84ec000,
    0x42fb851e12d84e61358500e23853a120,
    0x429f8508000000213e851613984de13c,
    0x42fd850e13484d213684b611f000212b,
    0x42ff852e13c84f6140851214b857613c,
    0x42ff84ea12f84ce14c8552136851a137,
    0x5bf7b6fadb8b6f2dc60002dc6b71edb0,
    0x42bf850400084a214c850a13284fe13e,
    0x68fed143453d12f44cd0cb452d12c000,
    0x76f5ecc7b3aecbfb3b7c43b3a0e3bb2d,
    0x686f000344ad0f4000d11344bd12f42e,
    0x68ffd0d3445d0cf441d0d3430d12f437,
    0x68dfd117453bb9f448d0f7452d0ff437,
    0x76fbed1fb30ed1fb42ed38494ed7fb43,
    0x76bfecf35a5ecc3b44ed1bb34ed07b46,
    0x76fdece7b1fed03b3decd7b3eace3b43,
    0x13be26bd74226f89bb26e49b226f59d1,
    0x5b7f0002dcab6cedcbb732dc3b712da0,
    0x42bf850800084da14084f213884f2141,
    0x76fdecf7b3decdfb50ecebb33318fb42,
    0x76ebed6fb37ed09aa5ed170abecefb33,
]


# The roundings that a probe watches: of one element of gd (a parameter) or of hgd (a layer), or
# of w[k], in a downdate, or of one u (a layer) in any chi-square
ELEMENTS = ([("gd", a) for a in range(gm.PARAMS)] + [("hgd", i) for i in range(gm.LAYERS)] + [("w", 0)]
            + [("u", i) for i in range(gm.LAYERS)])

# Roundings whose drop changes the track of some probe, per partition, as the probes were chosen
# (model/rounding_probes.py --coverage prints them). Every probe's track must change for one of
# its partition's, and together they must change for all of these.
#
# hgd reaches the track through d alone, and d depends on the constants and the order of removal,
# not on the hits. In the set's sectors a dropped hgd rounding changes a d that a later step reads
# only for the hgd elements listed here, after a first removal, and for none in partition 0.
COVERED = {
    0: [("gd", 0), ("gd", 1), ("gd", 2), ("gd", 3), ("gd", 4), ("w", 0),
        ("u", 0), ("u", 1), ("u", 2), ("u", 3), ("u", 4), ("u", 5), ("u", 6), ("u", 7)],
    1: [("gd", 0), ("gd", 1), ("gd", 2), ("gd", 3), ("gd", 4), ("hgd", 0), ("hgd", 2), ("w", 0),
        ("u", 0), ("u", 1), ("u", 2), ("u", 3), ("u", 4), ("u", 5), ("u", 6), ("u", 7)],
    2: [("gd", 0), ("gd", 1), ("gd", 2), ("gd", 3), ("gd", 4), ("hgd", 0), ("hgd", 4), ("hgd", 6), ("w", 0),
        ("u", 0), ("u", 1), ("u", 2), ("u", 3), ("u", 4), ("u", 5), ("u", 6), ("u", 7)],
    3: [("gd", 0), ("gd", 1), ("gd", 2), ("gd", 3), ("gd", 4), ("hgd", 4), ("w", 0),
        ("u", 0), ("u", 1), ("u", 2), ("u", 3), ("u", 4), ("u", 5), ("u", 6), ("u", 7)],
}


class _Dropped:
    """gm.rnd with the rounding offset of one element left out (a floor shift), found by the
    function that calls it and the list that it fills; counts the calls that it recognizes."""

    def __init__(self, element):
        self.element = element
        self.original = gm.rnd
        self.seen = {"gd": 0, "hgd": 0, "w": 0, "u": 0, "u of step 2": 0}

    def which(self, frame):
        local = frame.f_locals
        if frame.f_code.co_name == "downdate":
            if "gd" in local and "hg" not in local:
                return "gd", len(local["gd"])
            if "hgd" in local and "w_hit" not in local:
                return ("hgd", len(local["hgd"])) if len(local["hgd"]) < gm.LAYERS else ("w", 0)
        if frame.f_code.co_name == "chi_square":
            if frame.f_back.f_code.co_name == "full_fit":
                self.seen["u of step 2"] += 1
            return "u", local["i"]
        return None

    def __call__(self, x, s):
        element = self.which(sys._getframe(1))
        if element is not None:
            self.seen[element[0]] += 1
            if element == self.element:
                return x >> s
        return self.original(x, s)


def fit_dropped(candidate, k, t2, guard, element):
    """The track with the rounding of one element dropped in every downdate and every chi-square."""
    dropped = _Dropped(element)
    gm.rnd = dropped
    try:
        track = gm.fit_candidate(candidate, k, t2, guard)
    finally:
        gm.rnd = dropped.original
    return track, dropped.seen


def drops_that_change(candidate, k, t2, guard):
    """The elements whose dropped rounding changes the candidate's track"""
    track = gm.fit_candidate(candidate, k, t2, guard)
    changed = []
    for element in ELEMENTS:
        dropped, seen = fit_dropped(candidate, k, t2, guard, element)
        if track.status != gm.STATUS_TOO_FEW and seen["u of step 2"] != gm.LAYERS:
            raise RuntimeError("the rounding harness found %d u of step 2, not %d" % (seen["u of step 2"], gm.LAYERS))
        if seen["gd"] * gm.LAYERS != seen["hgd"] * gm.PARAMS or seen["gd"] != seen["w"] * gm.PARAMS:
            raise RuntimeError("the rounding harness found %d gd, %d hgd and %d w elements"
                               % (seen["gd"], seen["hgd"], seen["w"]))
        if dropped != track:
            changed.append(element)
    return changed


def coverage(directory=CASES):
    """Per probe the elements whose dropped rounding changes its track, and per partition their union"""
    constants, _, _, _, t2, guard = case_files.read_set(directory)
    per_probe = []
    per_partition = {partition: set() for partition in range(4)}
    for data in PROBES:
        candidate = gm.unpack_candidate(data)
        changed = drops_that_change(candidate, constants[candidate.sector], t2, guard)
        per_probe.append(changed)
        per_partition[gm.partition_of(candidate.sector)].update(changed)
    return per_probe, per_partition


def coverage_errors(directory=CASES):
    """Probes whose track no dropped rounding changes, and listed roundings that no probe of the
    partition catches"""
    errors = []
    per_probe, per_partition = coverage(directory)
    for index, changed in enumerate(per_probe):
        if not changed:
            errors.append("probe %d: no dropped rounding of gd, hgd, w or u changes its track" % index)
    for partition, elements in sorted(COVERED.items()):
        for element in elements:
            if element not in per_partition[partition]:
                errors.append("partition %d: no probe's track changes when the rounding of %s[%d] is dropped"
                              % ((partition,) + element))
    return errors


def probe_tracks(constants, t2, guard):
    """Packed tracks of the probes; constants maps sector to SectorConstants."""
    tracks = []
    for index, data in enumerate(PROBES):
        candidate = gm.unpack_candidate(data)
        if candidate.sector not in constants:
            raise ValueError("probe %d is for sector %d, which the %s set does not load"
                             % (index, candidate.sector, SET_NAME))
        tracks.append(gm.pack_track(gm.fit_candidate(candidate, constants[candidate.sector], t2, guard)))
    return tracks


def verify_probes(directory=CASES):
    """Compare the probe files of a set folder with the model; returns a list of mismatches."""
    errors = []
    try:
        constants, _, _, _, t2, guard = case_files.read_set(directory)
        candidates, tracks = case_files.read_probes(directory)
    except (OSError, ValueError) as error:
        return [str(error)]
    if len(candidates) != len(PROBES):
        errors.append("%s holds %d probes, the model %d" % (case_files.PROBE_CAND, len(candidates), len(PROBES)))
    for index, (got, want) in enumerate(zip(candidates, PROBES)):
        if got != want:
            errors.append("%s probe %d: file %032x, model %032x" % (case_files.PROBE_CAND, index, got, want))
    try:
        model = probe_tracks(constants, t2, guard)
    except ValueError as error:
        return errors + [str(error)]
    if len(tracks) != len(model):
        errors.append("%s holds %d tracks, the model gives %d" % (case_files.PROBE_EXPECT, len(tracks), len(model)))
    for index, (got, want) in enumerate(zip(tracks, model)):
        if got != want:
            errors.append("%s probe %d: file %032x, model %032x" % (case_files.PROBE_EXPECT, index, got, want))
    return errors


def main():
    parser = argparse.ArgumentParser(description="Check the rounding probes of a case set folder against "
                                     "the model; make cases writes them")
    parser.add_argument("directory", nargs="?", default=CASES, help="set folder (default %(default)s)")
    parser.add_argument("--coverage", action="store_true",
                        help="also check that each probe's track changes when one rounding of gd, hgd, w or u "
                        "is dropped, and that each partition's probes catch every rounding of COVERED")
    args = parser.parse_args()
    errors = verify_probes(args.directory)
    if args.coverage and not errors:
        per_probe, per_partition = coverage(args.directory)
        for index, changed in enumerate(per_probe):
            print("rounding_probes: probe %d: %s" % (index, " ".join("%s[%d]" % e for e in changed) or "none"))
        for partition in range(4):
            print("rounding_probes: partition %d catches %s" % (
                partition, " ".join("%s[%d]" % e for e in ELEMENTS if e in per_partition[partition])))
        errors = coverage_errors(args.directory)
    for error in errors:
        print("rounding_probes: %s" % error)
    print("rounding_probes: %d probes in %s, %d mismatches with the model"
          % (len(PROBES), args.directory, len(errors)))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
