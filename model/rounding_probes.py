#!/usr/bin/env python3
"""Rounding probes of the top testbench

Candidates in the missing set's sectors whose tracks change when the rounding of one
u, gd or hgd element is dropped in their partition, which the set itself rarely
shows. model/gen_cases.py fits them with the missing set's constants, THRESH and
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
PROBES = [
    0x02bf04bc00004d013d04f8147049414b,
    0x02db04dc14237f41560564c620518146,
    0x02df04b0142000013c048013b04cc139,
    0x13bb26e800027189ca27132f327349ef,
    0x13f326f09b526ec9bae22b74626dc9c1,
    0x13bd270800027209c027289c56d649cc,
    0x137b00009b526e89c126f000027109c7,
    0x13fe27489b227149bd272c9c327a7ef2,
    0x13df27309b900009c526f89d4271c9cd,
    0x13df27409b000009bb27149bd27349b4,
    0x13fb26809b226c49d326e400026f49cc,
    0x23fe47051c147291c0474d1dc4748000,
    0x23ff46ed1ca47451ae46dd1b646b51aa,
    0x23ef472d1e4471800047111c946f51a2,
    0x23fb46e11ca46f91c8472800046e51cf,
    0x23df47451d4f5451c547411cb47191c7,
    0x2ffd5f0d7bc5ef57b15f117c000017c9,
    0x2f7e00017bb5f157c05f197a35efc000,
    0x2fff5f1d7be5eb97c65f8d7ba5f117bc,
    0x42df851e13c000213e850a14984fe138,
    0x427ec74a15084da13784f612b84ec000,
    0x42be8507a6984f61648526134852e86f,
    0x429f8508000000213e851613984de13c,
    0x42fd850e13484d213684b611f000212b,
    0x42ff852e13c84f6140851214b857613c,
    0x42ff84ea12f84ce14c8552136851a137,
    0x5bf7b6fadb8b6f2dc60002dc6b71edb0,
    0x5bffb6bedb4b6f6dc0b6a6dbdb6e2db4,
    0x68ded10f44e126744ed12345dd12c000,
    0x689fd101ef00003438d0cf42ed0cf421,
    0x686f000344ad0f4000d11344bd12f42e,
    0x68ffd0d3445d0cf441d0d3430d12f437,
    0x68dfd117453bb9f448d0f7452d0ff437,
    0x76f3ec97b30ecefb3af654000ed07b4c,
    0x76bfecf35a5ecc3b44ed1bb34ed07b46,
    0x76fbecfbb30ecc3b33ece0000ed33b46,
]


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
    args = parser.parse_args()
    errors = verify_probes(args.directory)
    for error in errors:
        print("rounding_probes: %s" % error)
    print("rounding_probes: %d probes in %s, %d mismatches with the model"
          % (len(PROBES), args.directory, len(errors)))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
